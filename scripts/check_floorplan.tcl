set design frostfish_evr
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]
set limits_file signoff/$design.limits.toml
set pin_order_file flow/north_pin_order.txt
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

foreach path [list $floorplan_db $placed_db $limits_file $pin_order_file] {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

# TARGETS
# The floorplan figures come from the flow's settings, the layer limits from
# the locked sign-off limits.
proc setting {name} {
  set channel [open flow/settings.mk]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name \\?= (\\S+)" $text -> value]} { error "flow/settings.mk has no $name" }
  return $value
}
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp -line {^top_layer = "(\w+)"} $limits -> top_layer] ||
    ![regexp -line {^top_supply_layer = "(\w+)"} $limits -> top_supply_layer]} {
  puts "FAIL $limits_file has no routing layers"
  exit 1
}
set start_utilization 46.0
set utilization_window 2.0
set placed_utilization_max 62.0
set halo [setting MACRO_HALO]
set channel_width [setting SRAM_CHANNEL]
set grid_pitch [setting MACRO_GRID_PITCH]
set grid_offset [setting MACRO_GRID_OFFSET]
set max_chain [setting MAX_SCAN_CHAIN]
set max_chains 16

proc area_of {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
  }
  set core [$block getCoreArea]
  return [list $cells $macros [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# FLOORPLAN UTILIZATION
# Taps and scan flops included, as the core was sized.
lassign [area_of [open_block $floorplan_db]] cells macros core_area
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
check {abs($utilization - $start_utilization) <= $utilization_window} \
  [format "floorplan utilization %.1f%%, within %.1f of %.0f%%" $utilization $utilization_window $start_utilization]

set block [open_block $placed_db]
set tech [$block getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

lassign [area_of $block] cells macros core_area
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
check {$utilization <= $placed_utilization_max} [format "placed utilization %.1f%%, at most %.0f%%" $utilization $placed_utilization_max]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
check {$ratio >= 1.8 && $ratio <= 2.2} [format "core %.1f x %.1f um, aspect %.2f, long edges south and north" [um [$core dx]] [um [$core dy]] $ratio]

# MACROS
# Eight SRAMs in two rows of four, channel 0 west and channel 1 east, R0 and
# MY alternating by column, channels between them, inside the core, on the grid.
set macro_list {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_list $inst }
}
check {[llength $macro_list] == 8} "[llength $macro_list] macros, 8 expected"
set columns {}
set rows {}
foreach inst $macro_list {
  lappend columns [[$inst getBBox] xMin]
  lappend rows [[$inst getBBox] yMin]
}
set columns [lsort -integer -unique $columns]
set rows [lsort -integer -unique $rows]
check {[llength $columns] == 4 && [llength $rows] == 2} "macros stand in [llength $columns] columns and [llength $rows] rows"
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macro_list {
  set name [$inst getName]
  set box [$inst getBBox]
  set column [lsearch $columns [$box xMin]]
  set expected [expr {$column % 2 ? "MY" : "R0"}]
  check {[[$inst getMaster] getName] eq $sram} "$name is $sram"
  check {[$inst getOrient] eq $expected} "$name in column $column is [$inst getOrient], $expected expected"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  if {![regexp {u_channel([01])\.} $name -> half]} {
    fail "$name is under neither channel"
  } else {
    set west [expr {[$box xMax] <= $center}]
    check {$west == ($half == 0)} "$name of channel $half lies in the [expr {$west ? "west" : "east"}] half"
  }
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name inside the core"
  check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"
  set above [expr {fmod([um [$box yMax]] - $grid_offset + 1e-6, $grid_pitch)}]
  check {$above < 0.01 || $above > $grid_pitch - 0.01} [format "%s top edge at %.3f um, %.1f above a multiple of %.1f" $name [um [$box yMax]] $grid_offset $grid_pitch]
}
set close_pairs 0
foreach a $macro_list {
  foreach b $macro_list {
    if {[$a getName] >= [$b getName]} continue
    set one [$a getBBox]
    set two [$b getBBox]
    set gap [um [expr {max([$two xMin] - [$one xMax], [$one xMin] - [$two xMax], [$two yMin] - [$one yMax], [$one yMin] - [$two yMax])}]]
    if {$gap < $channel_width - 0.01} {
      fail [format "%s and %s are %.2f um apart, %s um expected" [$a getName] [$b getName] $gap $channel_width]
      incr close_pairs
    }
  }
}
check {$close_pairs == 0} "macros at least $channel_width um apart"

# KEEP-OUTS
# Every macro has a placement blockage over its halo, and no cell sits in it.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macro_list {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo_dbu && [$area yMin] <= [$box yMin] - $halo_dbu &&
        [$area xMax] >= [$box xMax] + $halo_dbu && [$area yMax] >= [$box yMax] + $halo_dbu} { set covered 1 }
  }
  check {$covered} "[$inst getName] has a $halo um keep-out"
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macro_list {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_dbu && [$cell xMin] < [$box xMax] + $halo_dbu &&
        [$cell yMax] > [$box yMin] - $halo_dbu && [$cell yMin] < [$box yMax] + $halo_dbu} {
      lappend intruders [$inst getName]
    }
  }
}
check {[llength $intruders] == 0} "no cell inside a macro keep-out, [llength $intruders] found [lrange $intruders 0 2]"

# PINS
# Each port on its own edge and on met2 or met3, the array pins under their
# own half, link_clk at the height of the north band, and the north pins in
# the order file's order from west to east.
proc side_of {box die} {
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc wanted_side {name} {
  switch -regexp -- $name {
    {^arr} { return south }
    {^(csi_|link_rst_n$)} { return north }
    {^(ring_in_|ring_out_|ring_rst_n$)} { return east }
    default { return west }
  }
}
set misplaced {}
set north {}
set upper_row_top [expr {[lindex $rows end] + [[[lindex $macro_list 0] getMaster] getHeight]}]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {[llength $pins] != 1} { lappend misplaced "$name has [llength $pins] pins"; continue }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set side [side_of $shape $die]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {$side ne [wanted_side $name]} { lappend misplaced "$name on the $side edge" }
  if {$layer ni {met2 met3}} { lappend misplaced "$name on $layer" }
  if {[regexp {^arr0_} $name] && $x > $center} { lappend misplaced "$name under the east half" }
  if {[regexp {^arr1_} $name] && $x < $center} { lappend misplaced "$name under the west half" }
  if {$name eq "link_clk" && $y < $upper_row_top} { lappend misplaced "link_clk below the north band" }
  if {$side eq "north"} { lappend north [list $x $name] }
}
check {[llength $misplaced] == 0} "every pin on its edge and layer: [lrange $misplaced 0 4]"
set channel [open $pin_order_file]
set order {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend order $line }
}
close $channel
set placed_order {}
foreach entry [lsort -integer -index 0 $north] { lappend placed_order [lindex $entry 1] }
check {$placed_order eq $order} "north pins follow $pin_order_file"

# SUPPLY PINS
# Supply pins on the top supply layer, on the west and east edges only.
set supply_faults {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        set side [side_of $shape $die]
        set layer [[$shape getTechLayer] getName]
        if {$side ni {west east} || $layer ne $top_supply_layer} { lappend supply_faults "[$net getName] $layer $side" }
      }
    }
  }
}
check {[llength $supply_faults] == 0} "supply pins on $top_supply_layer at the west and east edges: [lrange $supply_faults 0 3]"

# ROUTING LAYERS
# The flow's layer setting is stored with the block.
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check {$top eq $top_layer} "signals route up to $top, $top_layer allowed"
set clock_top [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
check {[[$tech findLayer $clock_top] getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]} "clocks route up to $clock_top"

# SCAN
# Every flop is a scan flop except the synchronizers and the clock control's
# own flops. A second synchronizer stage is named after the synchronizer's
# output, so it is known by the first stage that drives it, through the
# repeaters of a long wire between them.
proc driver_of {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { return "NULL" }
  return [[$term getNet] getFirstOutput]
}
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match "*dlclkp*" [$master getName]]} continue
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    continue
  }
  if {[regexp {\.stage\\?\[|^u_clock_control\.} [$inst getName]]} continue
  set driver [driver_of $inst D]
  while {$driver ne "NULL" && [regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [$driver getInst] A]
  }
  if {$driver ne "NULL" && [regexp {\.stage\\?\[} [[$driver getInst] getName]]} continue
  lappend plain [$inst getName]
}
check {[llength $plain] == 0} "$scan_flops scan flops, and no other plain flop: [lrange $plain 0 4]"

# Chains: from each scan_out back through buffers and the scan inputs of its
# flops. A scan_out that still reaches its tie cell has no chain yet.
proc chain_driver {term} {
  set driver [[$term getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$inst findITerm A] eq "NULL"} { return $inst }
    set driver [driver_of $inst A]
  }
  return "NULL"
}
# After the tree a register's clock net is a leaf of it. The domain is the
# net above the tree's buffers and inverters.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set chains 0
set stitched 0
foreach term [$block getBTerms] {
  if {![string match "scan_out*" [$term getName]]} continue
  incr chains
  set inst [chain_driver $term]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
  incr stitched
  set length 0
  set clocks {}
  while {$inst ne "NULL" && [[$inst getMaster] isSequential] && $length <= $max_chain} {
    incr length
    set clock_net [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock_net ne "NULL" && [$clock_net getName] ni $clocks} { lappend clocks [$clock_net getName] }
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} break
    set next [[$scan_in getNet] getFirstOutput]
    while {$next ne "NULL" && ![[[$next getInst] getMaster] isSequential] && [[$next getInst] findITerm A] ne "NULL"} {
      set next [driver_of [$next getInst] A]
    }
    set inst [expr {$next eq "NULL" ? "NULL" : [$next getInst]}]
  }
  check {$length <= $max_chain} "chain at [$term getName] holds $length flops, at most $max_chain"
  check {[llength $clocks] <= 1} "chain at [$term getName] stays in one clock domain: $clocks"
}
check {$chains <= $max_chains} "$chains scan outputs, at most $max_chains"
if {$stitched == 0} {
  puts "note: no chain is stitched yet, so chain length and clocks were not judged"
}

if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures failed"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
