set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set inverter [$db findMaster sky130_fd_sc_hd__clkinv_16]
set tap_inverter [$db findMaster sky130_fd_sc_hd__clkinv_4]

# MACRO KEEP-OUTS
# Each macro with its halo and 2 um more, so that a trunk cell moved out of
# one lands on the rows of the channel beside it.
set keepouts {}
set field_bottom ""
set field_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round(($::env(MACRO_HALO) + 2) * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set field_bottom [expr {$field_bottom eq "" ? [$box yMin] : min($field_bottom, [$box yMin])}]
  set field_top [expr {$field_top eq "" ? [$box yMax] : max($field_top, [$box yMax])}]
}

proc clear_of_macros {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [lsort -real -index 0 [list \
      [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    lassign [lindex $moves 0] distance x y
  }
  return [list $x $y]
}

# TRUNK CELLS AND TAPS
# A trunk cell drives a net of its own name with a _net suffix. Verilog keeps
# nets and instances in one name space, and a SPEF net that shares its
# driver's name was not applied, which left the trunks without their wires.
# A sink is a list of its pin and the pin's x and y.
proc trunk_cell {name master x y input} {
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { $term connect $output }
  }
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $output
  return $output
}

proc clock_sinks {net exclude} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || [$term getInst] in $exclude} continue
    lassign [$term getAvgXY] found x y
    lappend sinks [list $term $x $y]
  }
  return $sinks
}

proc is_macro {sink} { [[[lindex $sink 0] getInst] getMaster] isBlock }

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Parts of equal count along x (index 1) or y (index 2)
proc split_sinks {sinks parts index} {
  set sorted [lsort -integer -index $index $sinks]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $sorted] / $parts}]
    set last [expr {($part + 1) * [llength $sorted] / $parts - 1}]
    if {$last >= $first} { lappend result [lrange $sorted $first $last] }
  }
  return $result
}

# Parts of sinks along x (index 1) or y (index 2) split wherever a gap
# between neighbours exceeds the given distance in um
proc gap_sinks {sinks gap index} {
  set sorted [lsort -integer -index $index $sinks]
  set result {}
  set part {}
  set last ""
  foreach sink $sorted {
    set position [lindex $sink $index]
    if {$last ne "" && $position - $last > $gap * $::dbu} {
      lappend result $part
      set part {}
    }
    lappend part $sink
    set last $position
  }
  if {[llength $part]} { lappend result $part }
  return $result
}

# The field's registers as tap groups: three of equal count along x on each
# side, or, with CLOCK_FIELD_TAP_SINKS above 0, one column for each run of
# registers without a gap of 100 um along x (the banks' write registers sit
# beside their macros, up to 1.5 mm apart within a third), each split along
# y into parts of about that many registers.
proc field_cells {half} {
  set size [expr {[info exists ::env(CLOCK_FIELD_TAP_SINKS)] ? $::env(CLOCK_FIELD_TAP_SINKS) : 0}]
  if {$size <= 0} { return [split_sinks $half 3 1] }
  set columns [gap_sinks $half 100 1]

  # Small columns join their nearer neighbour along x. A tap with one or two
  # registers gets no tree level below it, and in run B14 the lone
  # write_data[31] register of channel 0's bank 3 was clocked 0.7 ns ahead of
  # the rest (core_clk skew 0.875 ns at ss).
  while {[llength $columns] > 1} {
    set small -1
    for {set index 0} {$index < [llength $columns]} {incr index} {
      if {2 * [llength [lindex $columns $index]] >= $size} continue
      if {$small < 0 || [llength [lindex $columns $index]] < [llength [lindex $columns $small]]} { set small $index }
    }
    if {$small < 0} break
    set column [lindex $columns $small]
    set left_gap Inf
    set right_gap Inf
    if {$small > 0} { set left_gap [expr {[lindex $column 0 1] - [lindex $columns [expr {$small - 1}] end 1]}] }
    if {$small < [llength $columns] - 1} { set right_gap [expr {[lindex $columns [expr {$small + 1}] 0 1] - [lindex $column end 1]}] }
    set other [expr {$left_gap <= $right_gap ? $small - 1 : $small + 1}]
    set first [expr {min($small, $other)}]
    set merged [concat [lindex $columns $first] [lindex $columns [expr {$first + 1}]]]
    set columns [lreplace $columns $first [expr {$first + 1}] $merged]
  }

  set cells {}
  foreach column $columns {
    lappend cells {*}[split_sinks $column [expr {max(1, round([llength $column] / double($size)))}] 2]
  }
  return $cells
}

# The tree builder puts its root buffer at the driver of a tap net, so each
# tap stands at the centroid of its sinks.
proc tap {name master sinks input} {
  lassign [centroid $sinks] x y
  set net [trunk_cell $name $master $x $y $input]
  foreach sink $sinks {
    set term [lindex $sink 0]
    set inst [$term getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term disconnect
    $term connect $net
    $inst setDoNotTouch $kept
  }
  lappend ::taps [$net getName]
}

# WIRE LENGTH
# Rectilinear spanning tree over points {name x y}
proc point_tree {points} {
  set joined [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0
  while {[llength $left]} {
    set best ""
    set index 0
    foreach point $left {
      foreach other $joined {
        set distance [expr {abs([lindex $point 1] - [lindex $other 1]) + abs([lindex $point 2] - [lindex $other 2])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    lappend joined [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    set length [expr {$length + $best}]
  }
  return [expr {$length / double($::dbu)}]
}

proc report_trunk {clock nets} {
  set total 0
  foreach net $nets {
    set points {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      lappend points [list {} $x $y]
    }
    set length [point_tree $points]
    set total [expr {$total + $length}]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    puts [format "%s trunk: %-30s %-8s at (%7.1f, %7.1f), %3d loads, %7.1f um" $clock [$net getName] \
      [string range [[$driver getMaster] getName] 17 end] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
      [expr {[llength [$net getITerms]] - 1}] $length]
  }
  puts [format "%s trunk: %d cells, %.0f um of wire" $clock [llength $nets] $total]
}

# CORE_CLK TRUNK
# Four inverter levels from the OR3: a root inverter beside it, spine
# inverters beside the root for each half of the south band and for the SRAM
# field, column inverters along the band's spines, and small tap inverters
# for about 100 registers each. The taps of a spine share its nets level by
# level, so the trunk is balanced by construction and the tree builder adds
# the same two levels below every tap. The field spine climbs the write
# channel between the middle macro columns to the channel between the rows.
# The SRAM clock pins get taps of their own, because the tree builder gives
# a tap that mixes macros and registers one more level.
set core_root [$block findInst u_clock_control.u_core_root.u_cell]
set forward [$block findInst u_clock_control.u_arr_clk_buffer.u_cell]
set core_net [[$core_root findITerm X] getNet]
set sinks [clock_sinks $core_net [list $forward]]
lassign [$core_root getLocation] root_x root_y
set ::trunk_nets {}
set ::taps {}
set root_net [trunk_cell core_clk_root $inverter [expr {$root_x + 8 * $dbu}] $root_y $core_net]

set band {}
set field {}
set macros {}
foreach sink $sinks {
  if {[is_macro $sink]} {
    lappend macros $sink
  } elseif {[lindex $sink 2] < $field_bottom} {
    lappend band $sink
  } else {
    lappend field $sink
  }
}

# South band
set spine_y [lindex [centroid $band] 1]
foreach side {west east} offset {-10 10} {
  set half {}
  foreach sink $band {
    if {($side eq "west") == ([lindex $sink 1] < $root_x)} { lappend half $sink }
  }
  set spine [trunk_cell core_clk_spine_$side $inverter [expr {$root_x + $offset * $dbu}] [expr {$root_y - 5 * $dbu}] $root_net]
  set column_index 0
  foreach column [split_sinks $half 4 1] {
    set column_x [lindex [centroid $column] 0]
    set column_net [trunk_cell core_clk_${side}_column_$column_index $inverter $column_x $spine_y $spine]
    set cell_index 0
    foreach strip [split_sinks $column 3 1] {
      foreach cell [split_sinks $strip 4 2] {
        tap core_clk_tap_${side}_${column_index}_$cell_index $tap_inverter $cell $column_net
        incr cell_index
      }
    }
    incr column_index
  }
}

# SRAM field, from the gap between macro columns nearest the root
set edges {}
foreach box $keepouts {
  if {[lindex $box 1] < $field_bottom} { lappend edges [list [lindex $box 0] [lindex $box 2]] }
}
set edges [lsort -integer -index 0 $edges]
set crossing_x ""
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set gap_x [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  if {$crossing_x eq "" || abs($gap_x - $root_x) < abs($crossing_x - $root_x)} { set crossing_x $gap_x }
}
set crossing_y [expr {($field_bottom + $field_top) / 2}]
set field_spine [trunk_cell core_clk_spine_field $inverter $root_x [expr {$root_y + 5 * $dbu}] $root_net]
# Taps of about CLOCK_FIELD_TAP_SINKS registers get fewer tree levels below
# them than the band's taps of about 100: on run B6's placement the field's
# registers came at 3.84 to 4.03 ns at ss and the band's at 4.03 to 4.34 ns
# (skew 0.494 ns). A pair of inverters beside the root, a clkinv_4 driving a
# clkinv_16, delays the whole field branch by about 0.23 ns (field 4.07 to
# 4.25 ns, skew 0.310 ns); a clkinv_2 first gave 0.38 ns and a clkinv_1
# 0.74 ns.
if {[info exists ::env(CLOCK_FIELD_TAP_SINKS)] && $::env(CLOCK_FIELD_TAP_SINKS) > 0} {
  set field_delay [trunk_cell core_clk_delay_field [$db findMaster sky130_fd_sc_hd__clkinv_4] \
    $root_x [expr {$root_y + 10 * $dbu}] $field_spine]
  set field_spine [trunk_cell core_clk_spine_field_delayed $inverter $root_x [expr {$root_y + 15 * $dbu}] $field_delay]
}
foreach side {west east} offset {-5 5} {
  set half {}
  set write_clocks {}
  foreach sink $field {
    if {($side eq "west") == ([lindex $sink 1] < $crossing_x)} { lappend half $sink }
  }
  foreach sink $macros {
    if {($side eq "west") == ([lindex $sink 1] < $crossing_x)} { lappend write_clocks $sink }
  }
  set field_net [trunk_cell core_clk_field_$side $inverter [expr {$crossing_x + $offset * $dbu}] $crossing_y $field_spine]
  set cell_index 0
  foreach cell [field_cells $half] {
    tap core_clk_tap_field_${side}_$cell_index $tap_inverter $cell $field_net
    incr cell_index
  }
  set cell_index 0
  foreach cell [split_sinks $write_clocks 2 1] {
    tap core_clk_tap_macro_${side}_$cell_index $tap_inverter $cell $field_net
    incr cell_index
  }
}
set core_trunk $::trunk_nets
set core_taps $::taps

# LINK_CLK TRUNK
# Two inverter levels from the root buffer at the pin: one group inverter
# beside it for each half of the north band, of the channel between the
# macro rows and of the south band, and each drives a long wire to its tap
# inverters of about 40 registers. The SRAM read clocks hang on the north and
# middle groups of their side.
set link_buffer [$block findInst link_root_buffer]
set link_net [[$link_buffer findITerm X] getNet]
set sinks [clock_sinks $link_net {}]
lassign [$link_buffer getLocation] link_x link_y
set link_x [expr {$link_x + 12 * $dbu}]
set regions {north {} middle {} south {}}
set macros {north {} middle {}}
foreach sink $sinks {
  set y [lindex $sink 2]
  set region [expr {$y >= $field_top - 50 * $dbu ? "north" : ($y >= $field_bottom ? "middle" : "south")}]
  if {[is_macro $sink]} {
    dict lappend macros $region $sink
  } else {
    dict lappend regions $region $sink
  }
}

# Groups and their taps
set groups {}
foreach region {north middle south} {
  set members [dict get $regions $region]
  if {![llength $members]} continue
  set center_x [lindex [centroid $members] 0]
  foreach side {west east} {
    set group {}
    foreach sink $members {
      if {($side eq "west") == ([lindex $sink 1] < $center_x)} { lappend group $sink }
    }
    set cells [split_sinks $group [expr {max(1, round([llength $group] / 40.0))}] 1]
    set read_clocks {}
    if {[dict exists $macros $region]} {
      foreach sink [dict get $macros $region] {
        if {($side eq "west") == ([lindex $sink 1] < $center_x)} { lappend read_clocks $sink }
      }
    }
    if {[llength $read_clocks]} { lappend cells $read_clocks }
    set points [list [list {} $link_x $link_y]]
    foreach cell $cells { lappend points [list {} {*}[centroid $cell]] }
    lappend groups [list ${region}_$side $cells [point_tree $points]]
  }
}

# The groups' wires differ by more than 2 mm, and a clkinv_16 on the short
# ones made their registers 0.4 ns early at ss. Each group inverter is
# sized to its wire against the longest: clkinv_16 from 70% of the longest
# length, clkinv_8 from 35%, clkinv_4 below.
set longest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 2}]]
set ::trunk_nets {}
set ::taps {}
set group_index 0
foreach group $groups {
  lassign $group name cells length
  set ratio [expr {$length / $longest}]
  set size [expr {$ratio >= 0.7 ? 16 : ($ratio >= 0.35 ? 8 : 4)}]
  set group_net [trunk_cell link_clk_$name [$db findMaster sky130_fd_sc_hd__clkinv_$size] \
    $link_x [expr {$link_y + ($group_index - 3) * 3 * $dbu}] $link_net]
  set cell_index 0
  foreach cell $cells {
    tap link_clk_tap_${name}_$cell_index $tap_inverter $cell $group_net
    incr cell_index
  }
  incr group_index
}
set link_trunk $::trunk_nets
set link_taps $::taps
