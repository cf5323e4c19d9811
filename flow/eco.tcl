source flow/backend_setup.tcl

# ECO ON THE ROUTED DATABASE
# A repair pass reads the routed database with the extraction of the first
# routed stage, repairs one corner and one mode, and places the new cells in
# free sites with every other cell locked. Wires are left alone until the
# routing pass, which takes the wires off every net that a new or resized
# cell touches and routes those nets again on the guides that each pass's
# incremental global route left. Each pass appends the cells that
# it added or resized to a list beside its database.
lassign $::env(ECO_STAGES) input output
set pass $::env(ECO_PASS)
load_design $input
set block [ord::get_db_block]

set changed_file $build/${output}.changed
set changed {}
if {[file exists $build/${input}.changed]} {
  set handle [open $build/${input}.changed]
  set changed [split [string trim [read $handle]] "\n"]
  close $handle
}

if {$pass eq "route"} {
  # ROUTING OF THE CHANGED NETS
  set nets {}
  foreach name $changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
  }
  set rerouted 0
  dict for {name net} $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
  puts "eco: [llength $changed] cells changed, $rerouted nets to route again"

  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
  set route_options [list -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1]

  # The router can stop with DRT-1231 on a pin of a net that no pass
  # touched, whose routed connection it no longer accepts and whose access
  # points its neighbours' wires now cover. That net loses its wire too, and
  # the route starts again, at most ECO_ROUTE_ATTEMPTS times.
  proc route_nets {label} {
    set ::route_report $::reports/${label}.rpt
    for {set attempt 1} {1} {incr attempt} {
      set log $::reports/${label}_$attempt.log
      if {![catch {tee -file $log route_once} message]} return
      set handle [open $log]
      set text [read $handle]
      close $handle
      if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
        error "$label, attempt $attempt: $message"
      }
      set slash [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] eq "NULL"} { error "$label: $pin has no access point and [$net getName] no wire" }
      odb::dbWire_destroy [$net getWire]
      puts "$label, attempt $attempt: $pin had no access point, [$net getName] is routed again"
    }
  }
  proc route_once {} {
    detailed_route -output_drc $::route_report {*}$::route_options
  }
  route_nets ${output}_drc
  set round 0
  while {[check_antennas] && $round < 3} {
    incr round
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    connect_supplies
    route_nets ${output}_drc_$round
  }
  check_antennas -report_file $reports/${output}_antenna.txt
  write_db $build/$output.odb
  exit
}

# CONSTRAINTS AND PARASITICS
# Functional passes free scan_en as the tree's repair does; a scan shift pass
# reads that mode as it stands. The extraction is that of the routed input
# stage (flow/parasitics.tcl), so nets split by an earlier pass keep their
# old wire's values and new nets are estimated.
if {$::env(SIGNOFF_MODE) eq "scan_shift"} {
  set ::clock_tree_built 1
  load_constraints
} else {
  load_built_constraints
}
set stage $::env(ECO_EXTRACTED)
source flow/parasitics.tcl

# Each cell's master and connections, so that a cell that the pass resized,
# added or reconnected is found afterwards.
proc cell_state {inst} {
  set state [[$inst getMaster] getName]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# The RTL's clock cells are released for hold buffers on their enables, and
# must keep their masters.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend clock_cells [list $inst [[$inst getMaster] getName]]
    $inst setDoNotTouch 0
  }
}

report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
if {$pass eq "setup"} {
  repair_electrical
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -sequence "sizeup,buffer,clone" -skip_pin_swap
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 5

foreach entry $clock_cells {
  lassign $entry inst master
  if {[[$inst getMaster] getName] ne $master} { error "[$inst getName] was resized to [[$inst getMaster] getName]" }
  $inst setDoNotTouch 1
}

# PLACEMENT OF THE NEW CELLS
# Every cell that the pass left as it was is locked, so that legalizing moves
# only new and changed cells and no routed pin moves. Pin swaps are left out
# of the repair, since they change a cell's nets and not its master.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $name
  }
}
set removed [expr {[dict size $before] + [llength $changed] - [llength $locked] - [llength [$block getInsts]]}]
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

set handle [open $changed_file w]
puts $handle [join [lsort -unique $changed] "\n"]
close $handle
puts "eco $pass: [llength [lsort -unique $changed]] cells changed so far, $removed removed"
write_db $build/$output.odb

report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/${output}_electrical.txt
