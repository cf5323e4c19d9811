source flow/backend_setup.tcl
load_design 5_1_grt

# The diodes of the antenna rounds are legalized in this session, and conb_1
# or and2_0 beside some cells breaks npc.2.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# DETAILED ROUTE
# The routing layers are those that load_design sets, met1 to met4.
set route_options [list -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1]
detailed_route -output_drc $reports/5_route_drc.rpt {*}$route_options
write_db $build/5_route_first.odb

# ANTENNAS
# Nets that the router made longer than their global route can break the
# antenna rule again. They get diodes and a new route, at most
# ROUTE_ANTENNA_ROUNDS times. Each round routes every net again from its guide
# (run B4: 38,290 violations after the first pass, 2 left after 113 minutes), so the
# global route stage puts the diodes of the final routes in beforehand.
set round 0
while {[check_antennas] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  connect_supplies
  detailed_route -output_drc $reports/5_route_drc_$round.rpt {*}$route_options
}
check_antennas -report_file $reports/5_route_antenna.txt

write_db $build/5_route.odb
