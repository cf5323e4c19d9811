source flow/backend_setup.tcl
load_design 4_1_cts

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CONSTRAINTS ON THE TREE
# Read in a session of their own: read again over the ideal clocks in the
# tree's session, the SDC crashed OpenSTA on a port that the tree builder
# had reconnected.
load_built_constraints
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/4_2_cts_latency_before_repair.txt
report_clock_skew -digits 3 >> $reports/4_2_cts_latency_before_repair.txt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

# SETUP REPAIR
# The slow corner alone, with the placement stage's moves. With both corners
# loaded a generated clock's latency mixes them, and repair chased misses of
# 1.8 ns where the slow corner read 0.16 ns.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -sequence "unbuffer,sizeup,swap,clone"
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement

write_db $build/4_2_cts_setup.odb

# REPORTS
report_clock_latency -digits 3 > $reports/4_2_cts_latency.txt
report_clock_skew -digits 3 >> $reports/4_2_cts_latency.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/4_2_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/4_2_cts_hold_paths.txt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_design_area
