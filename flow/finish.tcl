source flow/backend_setup.tcl
load_design 5_route

# FILL
# Plain fill cells only: decap cells placed after routing can break spacing
# to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies

# DATABASE AND VIEWS
# Written before any extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
