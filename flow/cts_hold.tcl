source flow/backend_setup.tcl

# HOLD REPAIR
# One corner and one mode a session, from the database and to the database
# that HOLD_STAGES names. With the slow and the fast corner loaded together,
# the forwarded arr_clk took the slow corner's latency at the fast corner too,
# and the array outputs read a hold miss of 4.2 ns that is not there. The
# functional pass frees scan_en as the setup pass does; a scan shift pass
# reads that mode as it stands, so that the scan ports' own paths are
# repaired against scan_clk.
lassign $::env(HOLD_STAGES) input output
load_design $input
if {$::env(SIGNOFF_MODE) eq "scan_shift"} {
  set ::clock_tree_built 1
  load_constraints
} else {
  load_built_constraints
}
estimate_parasitics -placement

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The clock gates' enables need hold buffers too, and a buffer cannot be
# put in front of a dont_touch pin, so the RTL's clock cells are released for
# the repair, which only adds buffers, and their masters are held after.
report_worst_slack -min -digits 3
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend clock_cells [list $inst [[$inst getMaster] getName]]
    $inst setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 10
foreach entry $clock_cells {
  lassign $entry inst master
  if {[[$inst getMaster] getName] ne $master} { error "[$inst getName] was resized to [[$inst getMaster] getName]" }
  $inst setDoNotTouch 1
}
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement

write_db $build/$output.odb

# REPORTS
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${output}_hold_paths.txt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_design_area
