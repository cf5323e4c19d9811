set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF_RUN)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_RUN)

# DESIGN
proc load_design {stage} {
  if {$stage eq "synth"} {
    read_verilog $::build/1_synth.v
    link_design $::design
  } else {
    read_db $::build/$stage.odb
  }
  set_dont_use $::env(DONT_USE_CELLS)

  # PARASITIC ESTIMATES
  # Per-layer values close to the kit's nominal extraction rules. Signals are
  # estimated on met2 and met3, clocks on met3.
  set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
  set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
  set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
  set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
  set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
  set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
  set_layer_rc -via mcon -resistance 9.249146e-3
  set_layer_rc -via via -resistance 4.5e-3
  set_layer_rc -via via2 -resistance 3.368786e-3
  set_layer_rc -via via3 -resistance 0.376635e-3
  set_layer_rc -via via4 -resistance 0.00580e-3
  set_wire_rc -signal -resistance 5.25e-04 -capacitance 1.756e-04
  set_wire_rc -clock -layer met3

  # ROUTING LAYERS
  # Signals stay on met1 to met4, so met5 is left to the power grid. The
  # netlist has no tracks yet, and the floorplan sets them itself.
  if {$stage ne "synth"} {
    set_routing_layers -signal met1-met4 -clock met3-met4
  }
}

# CONSTRAINTS
# Read with every warning about a name that matches nothing made an error, so
# a stale constraint stops the flow.
proc load_constraints {} {
  set ::env(SIGNOFF_MODE) [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func_high"}]
  read_sdc $::env(SDC_FILE)
}


# ELECTRICAL REPAIR
# The flow's own fanout limit makes repair_design build trees on the 640-load
# enables of the skid and input registers, where its slew repair alone strung
# 13 buf_16 in series (5.1 ns at placement). It is not a sign-off limit.
# repair_design leaves a net under case analysis alone, and test_mode, held
# in every mode, drives the clock gates' test enables and the test
# multiplexers across the whole core. Its case value is lifted for the repair
# only, and the RTL's dont_touch clock cells are released so that their
# test enables can be buffered. They keep their masters.
proc repair_electrical {} {
  set value [expr {$::env(SIGNOFF_MODE) eq "scan_shift" ? 1 : 0}]
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept [list $inst [$inst getMaster]]
      $inst setDoNotTouch 0
    }
  }
  unset_case_analysis [get_ports test_mode]
  set_max_fanout $::env(MAX_FANOUT) [current_design]
  repair_design
  set_case_analysis $value [get_ports test_mode]
  foreach entry $kept {
    lassign $entry inst master
    if {[$inst getMaster] ne $master} {
      puts "repair_electrical: [$inst getName] kept as [$master getName]"
      $inst swapMaster $master
    }
    $inst setDoNotTouch 1
  }
}

# SUPPLIES
# Tie every supply pin to its net, the dont_touch clock cells too, which
# global_connect would skip.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept { $inst setDoNotTouch 1 }
}
