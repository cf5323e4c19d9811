source flow/backend_setup.tcl
load_design 4_cts
load_built_constraints

# conb_1 and and2_0 beside some cells break npc.2 (run B4: two markers where
# an o21ai_0 abutted an and2_0), so both keep a site free on each side in
# every legalization from here on.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# GLOBAL ROUTE
# The tree's double-spacing rule is taken off the clock nets: under
# congestion the router dropped it net by net anyway, and repeated its
# overflow passes after each.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
# Capacity held back on met1 to met4, one value a layer. The lower layers
# keep more back for the cells' pins and the rails, so that the detailed
# router meets fewer shorts there.
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GRT_ALLOW_CONGESTION lets a route with overflow through, so that the later
# stages can be run and inspected; such a database is never signed off.
set congestion_options [expr {$::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_iterations $::env(GRT_ITERATIONS) {*}$congestion_options \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/5_1_electrical_before_repair.txt

# DIODES ON THE FIRST ROUTES
# One round of jumpers and diodes on the first routes, at a 30% ratio margin,
# as in run B5, whose final route from scratch then routed 3,496 diodes
# without overflow. A round on the final, repaired routes was tried three
# ways and none finished (see the end of the stage), so the diodes stay on
# the first routes; the final route lays some nets otherwise (in B5, 1,552
# nets broke the rule again at a 50% margin), and the nets that still break
# it after detailed routing are reported by sign-off.
# repair_antennas does not read the padding of conb_1 and and2_0 (on B5's
# tree two of 6,318 diodes abutted a padded cell, DPL-0033). The padding
# keeps an o21ai_0 from abutting them (npc.2); a diode_2 has no poly and no
# npc layer, so the placement is checked here without it, and the
# legalization after the repair below keeps it for every cell.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
connect_supplies
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 0 -right 0
check_placement -verbose
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# REPAIR
# Slew, capacitance and setup at the slow corner are repaired on placement
# parasitics. On the global routes' parasitics each
# repaired net was routed again at once, and in run B4 the repair after the
# diodes had not ended after 40 minutes. The final route below gives the
# repaired netlist its routes.
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -sequence "unbuffer,sizeup,swap,buffer,clone"
detailed_placement
check_placement -verbose
connect_supplies

# FINAL GLOBAL ROUTE
# The repaired netlist is routed once more from scratch, which routes the
# nets of the trunks and the tree first. In run B3 the incremental routes
# after each repair took a trunk net that had taken a diode to three times its
# first length.
global_route -congestion_iterations $::env(GRT_ITERATIONS) {*}$congestion_options \
  -congestion_report_file $reports/5_1_congestion_final.rpt
estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/5_1_electrical_final_before_repair.txt

# REPAIR ON THE FINAL ROUTES
# Run B4 repaired only on placement parasitics before this route, which laid
# flag nets long: sign-off then read -6.56 ns
# and 2,850 slew misses on them, and the reset pin's wire into its test
# multiplexer alone took 3.4 ns. Slew and capacitance are repaired here on the
# final routes' own parasitics; the repair routes each net that it changes
# again, and the legalized cells are routed again incrementally (22 minutes
# in run B5, 311 buffers). Setup repair is not made on these routes: in run
# B5 it took the worst path from -1.778 to -1.106 ns, and the route after it
# failed every way tried. Incrementally, opened before the repair, it stopped
# at the first move with GRT-0228 (an edge usage of 65535); opened around
# legalization only, it ended with GRT-0232 after 27 minutes; and a route
# from scratch after the slew repair alone ended with GRT-0116 (congestion).
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_options \
  -congestion_report_file $reports/5_1_congestion_repair_design.rpt
check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3

# NO DIODES ON THE FINAL ROUTES
# A round on the final routes was tried three ways, and none finished:
# - after the repair above, as in run B5: repair_antennas's own reroute of
#   the diodes' nets ran in the router's maze stage on one thread, over an
#   hour for B5's 4,871 diodes and for the release run's 10,506;
# - before the repair (the release run's first try): the repair then stopped
#   at once with EST-0104 (inconsistent parasitics state), 19 pins being off
#   their routes after the diodes' placement;
# - before the repair, with the netlist and its 10,682 diodes routed again
#   from scratch: GRT-0116 (congestion).

# TRUNK GUIDES
# The trunks' long runs are moved to met3 and met4 (flow/trunk_guides.tcl)
# once no later global route can undo it.
source flow/trunk_guides.tcl
trunk_guides

estimate_parasitics -global_routing
write_db $build/5_1_grt.odb

report_check_types -max_slew -max_capacitance -violators > $reports/5_1_electrical.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/5_1_setup_paths.txt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_design_area
