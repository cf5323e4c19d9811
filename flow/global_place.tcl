source flow/setup.tcl
load_design 2_pdn
load_constraints

# conb_1 beside some cells breaks npc.2, so it gets a site of air each side
# at every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports leaves out
# inputs under case analysis, and insert_buffer fails on them here, so the
# test pins get theirs in the database. Their loads include the dont_touch
# clock cells, which are released for the edit.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend clock_cells $inst
    $inst setDoNotTouch 0
  }
}
foreach port {test_mode scan_en} {
  set net [$block findNet $port]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set buffer [odb::dbInst_create $block $buffer_master ${port}_buffer]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
}
foreach inst $clock_cells { $inst setDoNotTouch 1 }
connect_supplies

# CHANNEL BLOCKAGES
# The channels between the SRAMs carry the write and read buses of the field
# and have little routing room of their own. Left open, the placer filled them
# with logic that global routing could then not leave. Soft blockages keep
# global placement out of every gap between two macros of a row and out of
# the channel between the rows; repair buffers may still go there.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels {}
foreach a $sram_boxes {
  lassign $a ax0 ay0 ax1 ay1
  set nearest {}
  foreach b $sram_boxes {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 > $ax1 && $by0 < $ay1 && $by1 > $ay0 && ($nearest eq "" || $bx0 < [lindex $nearest 0])} {
      set nearest $b
    }
  }
  if {$nearest ne ""} {
    lassign $nearest bx0 by0 bx1 by1
    lappend channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
  }
}

# The row channel spans the field, so that it also covers the crossings with
# the column channels.
set lower_top {}
set upper_bottom {}
set field_x0 {}
set field_x1 {}
set lowest [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
foreach box $sram_boxes {
  lassign $box x0 y0 x1 y1
  lappend field_x0 $x0
  lappend field_x1 $x1
  if {$y0 == $lowest} { lappend lower_top $y1 } else { lappend upper_bottom $y0 }
}
if {[llength $upper_bottom]} {
  lappend channels [list [tcl::mathfunc::min {*}$field_x0] [tcl::mathfunc::max {*}$lower_top] \
    [tcl::mathfunc::max {*}$field_x1] [tcl::mathfunc::min {*}$upper_bottom]]
}
foreach channel $channels {
  set blockage [odb::dbBlockage_create $block {*}$channel]
  $blockage setSoft
}
puts "soft blockages over [llength $channels] channels between SRAMs"

# LINK DOMAIN IN THE NORTH BAND
# The link_clk registers (readers, merger, the banks' read addresses and the
# bridges' link sides) belong beside the read ports and the csi pins, but in
# run B3 about 300 of them came to rest in the south band, pulled by the
# crossings to the writers, 3.8 mm of clock wire from the link_clk pin. After
# global placement, those registers and the logic that feeds them are
# brought from the south band into a strip of LINK_STRIP um at the foot of the
# north band, each at its own x and in its old vertical order, and legalized
# there. A placement fence was
# tried first, and global placement diverged on it (GPL-0305), having
# counted the fixed cells outside the fence as inside it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set link_mux [$block findInst u_clock_control.u_link_test_mux.u_cell]
set pending [list [[$link_mux findITerm X] getNet]]
set link_registers {}
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[$inst isDoNotTouch] || [regexp {clkbuf|clkinv|dlclkp} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } else {
      lappend link_registers $inst
    }
  }
}
set members {}
set pending $link_registers
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $members [$inst getName]]} continue
  dict set members [$inst getName] $inst
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term isClocked] || [$term getNet] eq "NULL"} continue
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[[$source getMaster] isBlock] || [$source isDoNotTouch] || [[$source getMaster] isSequential]} continue
    lappend pending $source
  }
}
set field_top [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
set field_bottom [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
set band_bottom [expr {$field_top + round(($::env(MACRO_HALO) + 5) * $dbu)}]
set strip [expr {round($::env(LINK_STRIP) * $dbu)}]
puts "link domain: [llength $link_registers] registers and [expr {[dict size $members] - [llength $link_registers]}] cells of their logic"

# GLOBAL PLACEMENT
# The result is legalized at once, so that the checks CI runs on this stage
# see cells on their rows and out of the keep-outs.
# Routability-driven placement, where set, inflates cells in the places that
# the router's estimate finds crowded.
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY) -skip_io

# The cells of each 50 um column are spread evenly over the strip's height
# in their old order, since in the south band they crowd at the writers.
set column_width [expr {round(50 * $dbu)}]
set columns {}
dict for {name inst} $members {
  lassign [$inst getLocation] x y
  if {$y >= $field_bottom} continue
  dict lappend columns [expr {$x / $column_width}] [list $y $inst]
}
set lifted 0
dict for {column cells} $columns {
  set count [llength $cells]
  set rank 0
  foreach cell [lsort -integer -index 0 $cells] {
    set inst [lindex $cell 1]
    $inst setLocation [lindex [$inst getLocation] 0] [expr {$band_bottom + ($rank * $strip) / $count}]
    incr rank
    incr lifted
  }
}
puts "link domain: $lifted cells lifted into the north band"
detailed_placement
estimate_parasitics -placement
report_design_area

write_db $build/3_1_place_gp.odb

