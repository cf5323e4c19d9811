# CELL BOOKKEEPING OF THE ECO
# Sourced by the ECO's edit passes (flow/eco.tcl) and its routing pass
# (flow/eco_route.tcl): the pass's input database and the list of cells that
# earlier passes changed, the cells' states before the pass, new cells, and
# the legalization of new and changed cells with every other cell locked.
lassign $::env(ECO_STAGES) input output
set pass $::env(ECO_PASS)
load_design $input
set block [ord::get_db_block]
set db [ord::get_db]

set changed_file $build/${output}.changed
set changed {}
if {[file exists $build/${input}.changed]} {
  set handle [open $build/${input}.changed]
  set changed [split [string trim [read $handle]] "\n"]
  close $handle
}

# Each cell's master and connections, so that a cell that a pass resized,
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

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  error "[$net getName] has no driving cell"
}
set moved {}

proc add_cell {name master_name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# PLACEMENT OF NEW AND CHANGED CELLS
# Every cell that the pass left as it was is locked, so that legalizing moves
# only new and changed cells and no routed pin moves. Pin swaps are left out
# of the repairs, since they change a cell's nets and not its master.
proc place_changes {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {$name ni $::moved && [dict exists $::before $name] && [dict get $::before $name] eq [cell_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend ::changed $name
    }
  }
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  connect_supplies
  set handle [open $::changed_file w]
  puts $handle [join [lsort -unique $::changed] "\n"]
  close $handle
  puts "eco $::pass: [llength [lsort -unique $::changed]] cells changed so far"
}

