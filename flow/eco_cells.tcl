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

# Cell of a pin that the router names, with its brackets escaped or not
proc pin_cell {pin_name} {
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "detailed route names $pin_name, not in the design" }
  return $inst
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

# ROOM FOR NEW AND RESIZED CELLS
# The detailed placer puts a cell that no longer fits where it stands into the
# nearest free gap, which in a crowded area can be tens of um away (run B8:
# median 21.8 um, up to 79 um in channel 0's FIFO reader). Here each such cell
# is first fitted into its own row or a near one by shifting the unlocked cells
# of a free stretch of row between locked cells, by the least total movement
# (the Abacus row placement). A cell with no stretch within
# ECO_ROOM_DISPLACEMENT um is left to the detailed placer. Cells shifted here
# are added to the moved cells, so that their nets are routed again.
proc row_model {} {
  set ::row_pitch 2720
  set ::row_segments {}
  set ::row_first ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set ::row_pitch [expr {[$box yMax] - $y}]
    dict lappend ::row_segments $y [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    if {$::row_first eq "" || $y < $::row_first} { set ::row_first $y }
  }
  set ::row_cells {}
  set ::row_blocked {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" && [$box yMax] - [$box yMin] == $::row_pitch} {
      dict set ::row_cells [$box yMin] [$inst getName] $inst
      continue
    }
    set first [expr {int(floor(double([$box yMin] - $::row_first) / $::row_pitch))}]
    set last [expr {int(ceil(double([$box yMax] - $::row_first) / $::row_pitch)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend ::row_blocked [expr {$::row_first + $index * $::row_pitch}] [list [$box xMin] [$box xMax]]
    }
  }
}

# Padded width and left offset of a cell, in the units of the database
proc padded {inst site} {
  set width [[$inst getMaster] getWidth]
  if {[[$inst getMaster] getName] in $::padded_masters} { return [list [expr {$width + 2 * $site}] $site] }
  return [list $width 0]
}

# Free stretches of a row between locked cells
proc stretches {y} {
  set free {}
  if {![dict exists $::row_segments $y]} { return $free }
  set blocked [expr {[dict exists $::row_blocked $y] ? [lsort -integer -index 0 [dict get $::row_blocked $y]] : {}}]
  foreach segment [dict get $::row_segments $y] {
    lassign $segment low high orient site
    set start $low
    foreach box $blocked {
      lassign $box x0 x1
      if {$x1 <= $start || $x0 >= $high} continue
      if {$x0 > $start} { lappend free [list $start $x0 $orient $site $low] }
      set start [expr {max($start, $x1)}]
    }
    if {$start < $high} { lappend free [list $start $high $orient $site $low] }
  }
  return $free
}

# Abacus placement of one stretch: items of {desired width}, in order of
# desired position; returns each item's position, or nothing if they do not fit.
proc abacus {items low high site origin} {
  set total 0
  foreach item $items { incr total [lindex $item 1] }
  if {$total > $high - $low} { return {} }
  set clusters {}
  foreach item $items {
    lassign $item desired width
    if {[llength $clusters] && [lindex $clusters end 4] + [lindex $clusters end 3] > $desired} {
      lassign [lindex $clusters end] count weight q w x
      set clusters [lreplace $clusters end end [list [expr {$count + 1}] [expr {$weight + 1}] [expr {$q + $desired - $w}] [expr {$w + $width}] $x]]
    } else {
      lappend clusters [list 1 1 $desired $width $desired]
    }
    while 1 {
      lassign [lindex $clusters end] count weight q w x
      set x [expr {$origin + round((double($q) / $weight - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high - $w)}]
      set clusters [lreplace $clusters end end [list $count $weight $q $w $x]]
      if {[llength $clusters] < 2} break
      lassign [lindex $clusters end-1] count0 weight0 q0 w0 x0
      if {$x0 + $w0 <= $x} break
      set clusters [lreplace $clusters end-1 end [list [expr {$count0 + $count}] [expr {$weight0 + $weight}] [expr {$q0 + $q - $weight * $w0}] [expr {$w0 + $w}] $x0]]
    }
  }
  set positions {}
  foreach cluster $clusters {
    lassign $cluster count weight q w x
    set index [llength $positions]
    for {set member 0} {$member < $count} {incr member} {
      lappend positions $x
      incr x [lindex $items [expr {$index + $member}] 1]
    }
  }
  return $positions
}

proc make_room {cells} {
  row_model
  set fitted 0
  set shifted 0
  set left {}
  foreach limit_um [list $::env(ECO_ROOM_DISPLACEMENT) [expr {3 * $::env(ECO_ROOM_DISPLACEMENT)}]] {
  set limit [expr {round($limit_um * [$::block getDbUnitsPerMicron])}]
  set left {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] != $::row_pitch || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x_wanted y_wanted
    set name [$inst getName]
    set own_row [$box yMin]
    if {[dict exists $::row_cells $own_row $name]} { dict unset ::row_cells $own_row $name }
    set nearest [expr {$::row_first + round(double($y_wanted - $::row_first) / $::row_pitch) * $::row_pitch}]
    set best ""
    set rows_away [expr {$limit / $::row_pitch}]
    for {set step -$rows_away} {$step <= $rows_away} {incr step} {
      set y [expr {$nearest + $step * $::row_pitch}]
      set dy [expr {abs($y - $y_wanted)}]
      if {$dy > $limit} continue
      foreach stretch [stretches $y] {
        lassign $stretch low high orient site origin
        lassign [padded $inst $site] width offset
        if {$high <= $x_wanted - $limit || $low >= $x_wanted + $width + $limit} continue
        set items [list [list [expr {$x_wanted - $offset}] $width $inst $offset]]
        if {[dict exists $::row_cells $y]} {
          dict for {other_name other} [dict get $::row_cells $y] {
            lassign [$other getLocation] x_other
            if {$x_other < $low || $x_other >= $high} continue
            lassign [padded $other $site] other_width other_offset
            lappend items [list [expr {$x_other - $other_offset}] $other_width $other $other_offset]
          }
        }
        set items [lsort -integer -index 0 $items]
        set positions [abacus $items $low $high $site $origin]
        if {![llength $positions]} continue
        set cost $dy
        set worst $dy
        foreach item $items position $positions {
          set move [expr {abs($position - [lindex $item 0])}]
          incr cost $move
          if {[lindex $item 2] eq $inst} { set move [expr {$move + $dy}] }
          set worst [expr {max($worst, $move)}]
        }
        if {$worst > $limit} continue
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $orient $items $positions] }
      }
    }
    if {$best eq ""} {
      if {[dict exists $::row_segments $own_row]} { dict set ::row_cells $own_row $name $inst }
      lappend left $inst
      continue
    }
    lassign $best cost y orient items positions
    foreach item $items position $positions {
      lassign $item desired width cell offset
      if {$cell eq $inst} {
        set fits [expr {$orient eq "R0" ? {R0 MY} : {MX R180}}]
        if {[$inst getOrient] ni $fits} { $inst setOrient $orient }
        $inst setLocation [expr {$position + $offset}] $y
        dict set ::row_cells $y $name $inst
        continue
      }
      if {$position != $desired} {
        lassign [$cell getLocation] x_old y_old
        $cell setLocation [expr {$position + $offset}] $y_old
        lappend ::moved [$cell getName]
        incr shifted
      }
    }
    incr fitted
  }
  set cells $left
  }
  puts "eco $::pass: $fitted cells fitted in rows, $shifted shifts of neighbours, [llength $left] left to the detailed placer"
  return $left
}

# PLACEMENT OF NEW AND CHANGED CELLS
# Every cell that the pass left as it was, and every cell fitted above, is
# locked, so that the detailed placer moves only the cells left to it and no
# other routed pin moves. Pin swaps are left out of the repairs, since they
# change a cell's nets and not its master.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
proc place_changes {} {
  set to_place {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {$name ni $::moved && [dict exists $::before $name] && [dict get $::before $name] eq [cell_state $inst]} continue
    lappend ::changed $name
    lappend to_place $inst
  }
  set left [make_room $to_place]
  lappend ::changed {*}$::moved
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $left} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::padded_masters -left 1 -right 1
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  connect_supplies
  set handle [open $::changed_file w]
  puts $handle [join [lsort -unique $::changed] "\n"]
  close $handle
  puts "eco $::pass: [llength [lsort -unique $::changed]] cells changed so far"
}

