source flow/backend_setup.tcl
load_design 5_1_grt

# DETAILED ROUTE
# The routing layers are those that load_design sets, met1 to met4.
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1

# ANTENNAS
check_antennas -report_file $reports/5_route_antenna.txt

write_db $build/5_route.odb
