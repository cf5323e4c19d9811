source flow/setup.tcl
load_design synth

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# DIE AND CORE
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set core_x0 $::env(CORE_MARGIN_X)
set core_y0 $::env(CORE_MARGIN_Y)
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
set_routing_layers -signal met1-met4 -clock met3-met4

# SRAM FIELD
# Two rows of four. Channel 0 takes the west column pair and channel 1 the east
# pair. Within a pair the west column is R0 and the east column MY, so both
# read ports (right edge of an R0 macro) face the channel inside the pair and
# the write ports face outwards. Bank b sits in column b mod 2 of its pair and
# in row b div 2, so the two banks of one read beat share a row.
set sram $::env(SRAM_NAME)
set macro_width 683.1
set macro_height 416.54
set channel $::env(SRAM_CHANNEL)
set site_width 0.46
set field_width [expr {4 * $macro_width + 3 * $channel}]
set field_x0 [expr {$core_x0 + round(($core_width - $field_width) / 2 / $site_width) * $site_width}]

# Top edges land 0.8 um above a multiple of 6.9 um, a position at which this
# macro's pins have routed where other offsets overflowed. Rows move up to the
# next such place, so the band and the channel below each row keep their full
# height.
proc snapped_bottom {target_bottom} {
  set pitch $::env(MACRO_GRID_PITCH)
  set offset $::env(MACRO_GRID_OFFSET)
  set top [expr {ceil(($target_bottom + $::macro_height - $offset) / $pitch - 1e-6) * $pitch + $offset}]
  return [expr {round(($top - $::macro_height) * 1000) / 1000.0}]
}
set row_bottom(0) [snapped_bottom [expr {$core_y0 + $::env(SOUTH_BAND)}]]
set row_bottom(1) [snapped_bottom [expr {$row_bottom(0) + $macro_height + $channel}]]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set name [$inst getName]
  if {![regexp {u_channel([01])\..*bank[^0-9]*([0-3])} $name -> half bank]} {
    error "SRAM $name is not under u_channel0 or u_channel1 with a bank index"
  }
  if {[info exists taken($half,$bank)]} { error "SRAM $name and $taken($half,$bank) share channel $half bank $bank" }
  set taken($half,$bank) $name
  set column [expr {2 * $half + $bank % 2}]
  set row [expr {$bank / 2}]
  set x [expr {$field_x0 + $column * ($macro_width + $channel)}]
  set orientation [expr {$column % 2 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $row_bottom($row)] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-60s column %d row %d %s at (%.3f, %.3f)" $name $column $row $orientation $x $row_bottom($row)]
  incr placed
}
if {$placed != 8} { error "expected 8 SRAMs of $sram, found $placed" }

# Keep cells off the macro edges and pins.
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# PINS
# Edges follow the data flow: flags from the array below, the CSI-2 port
# above, clocks and test on the west and the ring on the east.
proc bits {bus count} {
  set names {}
  for {set i 0} {$i < $count} {incr i} { lappend names "$bus\[$i\]" }
  return $names
}

proc spread {names edge from to} {
  set step [expr {($to - $from) / double([llength $names])}]
  set i 0
  foreach name $names {
    set position [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      south { place_pin -pin_name $name -layer met2 -location [list $position 0] -pin_size {0.28 2.0} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer met2 -location [list $position $::die_height] -pin_size {0.28 2.0} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer met3 -location [list 0 $position] -pin_size {2.0 0.30} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer met3 -location [list $::die_width $position] -pin_size {2.0 0.30} -force_to_die_boundary }
    }
    incr i
  }
}

# South: each channel's flags under its own half, ON and OFF of one column
# side by side so that both vectors of a group land together. The row
# request, stall and segment valid of both channels flank arr_clk at the
# centre, below the clock root.
set center [expr {$die_width / 2}]
foreach half {0 1} {
  set flags {}
  for {set column 0} {$column < 320} {incr column} {
    lappend flags "arr${half}_flags\[$column\]" "arr${half}_flags\[[expr {320 + $column}]\]"
  }
  set control [concat arr${half}_seg_valid arr${half}_row_req arr${half}_stall [bits arr${half}_row_addr 9]]
  if {$half == 0} {
    spread $flags south [expr {$core_x0 + 5}] [expr {$center - 80}]
    spread $control south [expr {$center - 75}] [expr {$center - 5}]
  } else {
    spread $control south [expr {$center + 5}] [expr {$center + 75}]
    spread $flags south [expr {$center + 80}] [expr {$core_x1 - 5}]
  }
}
spread arr_clk south [expr {$center - 1}] [expr {$center + 1}]

# North: the controller's pin order, west to east, centred on the merger.
set north {}
foreach line [split [read [open $::env(PIN_ORDER_NORTH)]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  lappend north $line
}
set north_pitch 10.0
set north_span [expr {$north_pitch * [llength $north]}]
spread $north north [expr {$center - $north_span / 2}] [expr {$center + $north_span / 2}]

# West: the source clocks, reset and test pins at the top of the south band,
# level with the core_clk root; link_clk at the height of the north band; scan
# ports over the south band, where most of the flops sit.
set band_top [expr {$core_y0 + $::env(SOUTH_BAND)}]
set north_band_middle [expr {($row_bottom(1) + $macro_height + $core_y1) / 2}]
spread {fast_clk ref_clk scan_clk ring_clk rst_n test_mode scan_en} west [expr {$band_top - 80}] [expr {$band_top - 10}]
spread link_clk west [expr {$north_band_middle - 1}] [expr {$north_band_middle + 1}]
set scan {}
foreach input [bits scan_in 16] output [bits scan_out 16] { lappend scan $input $output }
spread $scan west [expr {$core_y0 + 20}] [expr {$band_top - 100}]

# East: the ring, level with the ring node at the top of the south band.
set ring [concat ring_rst_n ring_in_valid [bits ring_in_data 8] ring_out_valid [bits ring_out_data 8]]
spread $ring east [expr {$band_top - 200}] [expr {$band_top - 10}]

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# ROWS AND TAPS
# Rows are cut around the macros and their halos. A row shorter than 14 um
# could hold no tap, so it is dropped.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
place_tapcells -master $::env(TAP_CELL) -distance 14

# CLOCK CELLS
# The gates, OR3, test muxes and arr_clk buffer that the RTL instantiates are
# the clock structure itself and keep their size and place in the netlist.
foreach inst [$block getInsts] {
  if {[string match "u_clock_control.*u_cell" [$inst getName]]} { $inst setDoNotTouch 1 }
}

# SCAN REPLACEMENT
# Flops become mux-D scan flops now, so that the floorplan's utilization and
# the placement see their real area. Chains are stitched after placement.
# Synchronizer stages stay plain, and so do the clock control's own flops:
# scan_replace skips what is dont_touch. Stages are found by the stage array
# of evr_sync and evr_reset_sync. A last stage that synthesis named after the
# synchronizer's output is found as the flop that a first stage feeds.
proc sequential_loads {inst} {
  set loads {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      set other [$load getInst]
      if {[$load isInputSignal] && [[$other getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend loads $other
      }
    }
  }
  return $loads
}

set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match "*dlclkp*" [$master getName]]} continue
  set name [$inst getName]
  if {[regexp {\.stage\\?\[} $name] || [string match "u_clock_control.*" $name]} {
    lappend unscanned $inst
  }
}
foreach inst $unscanned {
  if {![regexp {\.stage\\?\[} [$inst getName]]} continue
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {\.stage\\?\[} [[$driver getInst] getName]]} continue
  foreach load [sequential_loads $inst] {
    if {$load ni $unscanned} { lappend unscanned $load }
  }
}
foreach inst $unscanned { $inst setDoNotTouch 1 }
set_dft_config -max_length $::env(MAX_SCAN_CHAIN) -clock_mixing no_mix
scan_replace
foreach inst $unscanned { $inst setDoNotTouch 0 }

set list [open $reports/unscanned_flops.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unscanned] {
  puts $list "[$inst getName] [[$inst getMaster] getName]"
}
close $list
puts "flops kept out of scan: [llength $unscanned]"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {$core_width * $core_height}]
set report [open $reports/floorplan.txt w]
foreach {label value} [list \
  die_um "[format %.2f $die_width] x [format %.2f $die_height]" \
  core_um "[format %.2f $core_width] x [format %.2f $core_height]" \
  core_area_um2 [format %.0f $core_area] \
  cells_with_taps $cells \
  cell_area_um2 [format %.0f $cell_area] \
  macro_area_um2 [format %.0f $macro_area] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  sram_rows_um "$row_bottom(0) $row_bottom(1)" \
  field_x0_um [format %.2f $field_x0]] {
  puts $report "$label $value"
  puts "$label $value"
}
close $report

write_db $build/2_floorplan.odb
