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
  # Values per corner, fitted by flow/fit_layer_rc.tcl on run B12's routed
  # database against the kit's max, nom and min extraction (doc/plan.rst,
  # Parasitic estimates). Layer capacitance is fitted to the global router's
  # own lengths, which join every pin to its gcell centre. A stage without
  # corners, the front end, takes the slow values. li1 and met5 carry no
  # signal wire and keep their earlier values; via4 takes the cut resistance
  # that extraction uses.
  set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
  set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
  set_layer_rc -via via4 -resistance 0.38e-3
  set estimates {
    slow {
      met1 {1.7741e-04 1.6654e-03} met2 {1.7148e-04 1.6669e-03}
      met3 {1.8111e-04 2.3173e-04} met4 {2.0098e-04 2.3276e-04}
      mcon 9.3843e-03 via 4.8740e-03 via2 3.6298e-03 via3 3.2537e-03
      signal {1.5219e-03 1.9929e-04} clock {6.5095e-04 1.8984e-04}
    }
    typical {
      met1 {1.7002e-04 1.2382e-03} met2 {1.5098e-04 1.2393e-03}
      met3 {1.7479e-04 1.7052e-04} met4 {1.8159e-04 1.7129e-04}
      mcon 9.3627e-03 via 4.7781e-03 via2 3.5730e-03 via3 3.2932e-03
      signal {1.1887e-03 1.8723e-04} clock {5.4939e-04 1.7833e-04}
    }
    fast {
      met1 {1.5150e-04 9.3710e-04} met2 {1.3534e-04 9.3795e-04}
      met3 {1.5675e-04 1.2670e-04} met4 {1.6400e-04 1.2728e-04}
      mcon 9.3474e-03 via 4.7105e-03 via2 3.5327e-03 via3 3.3208e-03
      signal {9.5375e-04 1.6732e-04} clock {4.7717e-04 1.6073e-04}
    }
  }
  foreach corner [expr {[info exists ::corners] ? $::corners : "slow"}] {
    set scope [expr {[info exists ::corners] ? [list -corner $corner] : {}}]
    set values [dict get $estimates $corner]
    foreach layer {met1 met2 met3 met4} {
      lassign [dict get $values $layer] capacitance resistance
      set_layer_rc {*}$scope -layer $layer -capacitance $capacitance -resistance $resistance
    }
    foreach via {mcon via via2 via3} {
      set_layer_rc {*}$scope -via $via -resistance [dict get $values $via]
    }
    foreach class {signal clock} {
      lassign [dict get $values $class] resistance capacitance
      set_wire_rc {*}$scope -$class -resistance $resistance -capacitance $capacitance
    }
  }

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
