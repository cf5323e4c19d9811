source flow/setup.tcl
load_design 3_1_place_gp
load_constraints
estimate_parasitics -placement

# conb_1 beside some cells breaks npc.2, so it gets a site of air each side
# at every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PORT BUFFERS AT THEIR PINS
# Global placement pulls each port's buffer towards its loads, and most came
# to rest 300 to 1,200 um from their pins. The port nets were then the longest
# unbuffered nets of the block, with the worst slew and antenna ratios after
# routing. Each buffer is moved beside its pin, and the buffer drives the long
# net, which repair then splits.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set pins [$bterm getBPins]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength $pins]} continue
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![regexp {^(input|output)[0-9]+$|^(test_mode|scan_en)_buffer$} [$inst getName]]} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "port buffers moved to their pins: $moved"

# FLAG GROUPS BESIDE THEIR PINS
# Each group-occupancy register of a sequencer takes the OR of 16 flag pins,
# which arrive 6.0 ns into the cycle. Global placement left the first gate of
# each OR by its pins and the rest of the cone by the register and the
# encoder, so that one small gate drove the group's wire across the band: in
# run B4 sign-off read -6.56 ns on these paths. The gates that feed only the
# register are moved beside the middle of the group's port buffers,
# FLAG_GROUP_RISE um above them. Runs B5 to B12 put the register there too,
# and its output then crossed the band ahead of the encoder's pick loop
# (B12: 1.53 ns clock-to-Q on 482 fF and 1.14 ns of wire buffers on the worst
# path), so the register now goes to the middle of its own loads, beside the
# encoder, and the wire falls in the flags' input path. That path has about
# 3.4 ns at ss for the OR and up to 1.5 mm of wire (doc/plan.rst, Floorplan).
proc flag_groups {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rise [expr {round($::env(FLAG_GROUP_RISE) * $dbu)}]
  set groups 0
  set moved 0
  foreach reg [$block getInsts] {
    if {![regexp {u_sequencer\.input_occupancy\\?\[[0-9]+\\?\]_reg$} [$reg getName]]} continue
    set cone [list $reg]
    set seen {}
    set xs {}
    set ys {}
    set pending {}
    foreach term [$reg getITerms] {
      if {[$term isInputSignal] && ![$term isClocked] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
    }
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $seen [$source getName]]} continue
      dict set seen [$source getName] 1
      if {[regexp {^input[0-9]+$} [$source getName]]} {
        lassign [$source getLocation] x y
        lappend xs $x
        lappend ys $y
        continue
      }
      # Only gates whose one load lies in the cone.
      if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock] || [$source isDoNotTouch]} continue
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
      lappend cone $source
      foreach term [$source getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
      }
    }
    if {[llength $xs] < 8} {
      puts "flag groups: [$reg getName] reaches [llength $xs] flag buffers, left in place"
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {[tcl::mathfunc::max {*}$ys] + $rise}]
    foreach inst [lrange $cone 1 end] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }

    # The register at the middle of the cells that its output drives
    set load_xs {}
    set load_ys {}
    foreach term [$reg getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {[$load getInst] eq $reg} continue
        lassign [[$load getInst] getLocation] load_x load_y
        lappend load_xs $load_x
        lappend load_ys $load_y
      }
    }
    if {[llength $load_xs]} {
      $reg setLocation [expr {round([tcl::mathop::+ {*}$load_xs] / double([llength $load_xs]))}] \
        [expr {round([tcl::mathop::+ {*}$load_ys] / double([llength $load_ys]))}]
      $reg setPlacementStatus PLACED
      incr moved
    }
    incr groups
  }
  puts "flag groups: $groups OR cones beside their pins and registers beside their loads, $moved cells moved"
}
flag_groups $block

# GRAY FIRST STAGES BESIDE THEIR SOURCES
# Each channel's read beat count crosses about 1.2 mm from its reader in the
# north band to its writer in the south band, and the 2 ns bound of a Gray
# bus leaves too little for that wire. The first stage of each bit goes one
# row above the register that launches it. The second stage keeps a whole
# core_clk cycle for the way south.
set gray_moved 0
foreach inst [$block getInsts] {
  if {![string match "u_channel*.u_fifo.u_writer.u_beat_sync.stage*" [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set source [[$net getFirstOutput] getInst]
  if {![[$source getMaster] isSequential]} continue
  lassign [$source getLocation] x y
  $inst setLocation $x [expr {$y + [[$source getMaster] getHeight]}]
  incr gray_moved
}
puts "Gray first stages: $gray_moved beside their sources"

# SRAM INPUT BUFFERS
# Each SRAM signal input gets a buffer just outside the halo, in line with
# its pin, so that the wire into the pin is a few microns long. The macro's
# run-time LEF gives each input a small gate area, and in run B3 two long
# met4 wires into SRAM pins kept their antenna misses through every round of
# diodes. The buffers are dont_touch, so that no repair takes them out.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set margin [expr {round(($::env(MACRO_HALO) + 3) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set sram_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[regexp {^clk} [[$term getMTerm] getName]]} continue
    lassign [$term getAvgXY] found pin_x pin_y
    set distances [list \
      [list [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $margin}] $pin_y] \
      [list [expr {[$macro_box xMax] - $pin_x}] [expr {[$macro_box xMax] + $margin}] $pin_y] \
      [list [expr {$pin_y - [$macro_box yMin]}] $pin_x [expr {[$macro_box yMin] - $margin}]] \
      [list [expr {[$macro_box yMax] - $pin_y}] $pin_x [expr {[$macro_box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $distances] 0] distance x y
    set name [regsub -all {[^A-Za-z0-9_.]} "[$macro getName]_[[$term getMTerm] getName]" _]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    $term disconnect
    $term connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr sram_buffers
  }
}
puts "SRAM input buffers: $sram_buffers"
connect_supplies
detailed_placement
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_electrical
report_design_area

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The buffering move strung 48 buf_1 cells in series on one sequencer path and
# then failed on it, so repair keeps to sizing, pin swaps, unbuffering and
# cloning. repair_design has buffered the long nets already.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -sequence "unbuffer,sizeup,swap,clone"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_design_area

# Repair buffers need their supplies too.
connect_supplies

write_db $build/3_place.odb

# REPORTS
# Worst paths of every clock in full to the build folder, and a summary with
# start, end, slack, depth and the share of cell delay for the RTL owners.
set timing $reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/3_place_setup_paths.txt
report_tns -digits 3 > $timing
report_wns -digits 3 >> $timing

set summary [open $reports/3_place_summary.txt w]
puts $summary [format "%-10s %9s %10s %9s  %s" clock wns_ns tns_ns failing "worst path"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} continue
  set tns 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  set worst [lindex $ends 0]
  set points [get_property $worst points]
  set cells 0
  set cell_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_name [get_cells -of_objects $pin]] eq [get_name [get_cells -of_objects [lindex $previous 0]]]} {
      incr cells
      set cell_delay [expr {$cell_delay + $arrival - [lindex $previous 1]}]
    }
    set previous [list $pin $arrival]
  }
  set path_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts $summary [format "%-10s %9.3f %10.3f %9d  %s -> %s, %d cells, %.2f of %.2f ns in cells" \
    $clock [get_property $worst slack] $tns $failing \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    $cells $cell_delay $path_delay]
}
close $summary
puts [read [open $reports/3_place_summary.txt]]
