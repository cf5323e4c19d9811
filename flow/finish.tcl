source flow/backend_setup.tcl
load_design 5_8_eco_antenna

# FILL
# Plain fill cells only: decap cells placed after routing can break spacing
# to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
connect_supplies

# NET NAMES
# Verilog keeps nets and instances in one name space, and each clock trunk
# cell drives a net of its own name, which Yosys then refused to read. Such
# a net takes a _net suffix before any view is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename ${name}_net
  incr renamed
}
puts "nets renamed apart from their instances: $renamed"

# DATABASE AND VIEWS
# Written before any extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
