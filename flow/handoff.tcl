set stage $::env(HANDOFF_STAGE)
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
if {![file exists $::env(BUILD_DIR)/$stage.odb]} {
  puts "ERROR missing $::env(BUILD_DIR)/$stage.odb"
  exit 1
}
if {$view eq "timing" && [llength $::env(CORNERS)] != 1} {
  error "one corner a session, not '$::env(CORNERS)'"
}

source flow/backend_setup.tcl
load_design $stage
file mkdir $handoff

if {$view eq "layout"} {
  # ABSTRACT
  # Every layer that the block uses is covered whole, met5 included, so the
  # top routes nothing across the block and meets it only at its pins.
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

  # NETLISTS AND DEF
  write_verilog $handoff/$design.v
  write_verilog -include_pwr_gnd $handoff/${design}_pwr.v
  write_def $handoff/$design.def

  # PARASITICS
  # A routed stage hands off the flow's own extraction, which the timing
  # sessions read after this one. An earlier stage has only the estimate
  # from placement. An extraction that finds no wires writes no SPEF and
  # only says so, so a routed stage without one stops here.
  source flow/parasitics.tcl
  if {[file exists $spef]} {
    file copy -force $spef $handoff/$design.spef
  } elseif {[regexp {^[56]_} $stage]} {
    error "no extraction of $stage"
  } else {
    estimate_parasitics -placement -spef_file $handoff/$design.spef
  }
  exit
}

if {$view ne "timing"} {
  error "unknown view '$view'"
}
set mode $::env(SIGNOFF_MODE)

# CONSTRAINTS
# Driving cells and port delays are held back while the SDC is read. A
# driving cell on a clock pin would count its delay into every arc, on top of
# the driver that the top level adds. The model replaces the port delays with
# its own arrivals, and those given with a reference pin crashed the timer
# (ORD-2018) once core_clk was deleted below.
set held {set_driving_cell set_input_delay set_output_delay}
foreach command $held {
  rename $command ${command}_held
  proc $command {args} {}
}
set ::clock_tree_built 1
load_constraints
foreach command $held {
  rename $command {}
  rename ${command}_held $command
}

# CLOCKS AT THE PINS
# A Liberty arc relates only to a pin of the cell, and core_clk and arr_clk
# are defined inside the block. Both are deleted, so the mode's source clock
# reaches the registers through the multiplexer. The clock gates of the other
# two sources are cut, as core_clk blocked them. A clock stop on the
# multiplexer's output is not enough: it still let them reach arr_clk.
delete_generated_clock [get_clocks {arr_clk core_clk}]
foreach {clock gate} {fast_clk u_gate_fast ref_clk u_gate_ref scan_clk u_gate_scan} {
  if {$clock ne [dict get {func_high fast_clk func_low ref_clk scan_shift scan_clk} $mode]} {
    set_disable_timing [get_cells u_clock_control.$gate.u_cell]
  }
}

source flow/parasitics.tcl

# TIMING MODEL
set corner $::env(CORNERS)
write_timing_model -library_name $design -cell_name $design $handoff/${design}_${mode}_$corner.lib
