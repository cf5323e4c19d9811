source flow/backend_setup.tcl
load_design 3_scan
load_constraints

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK PIN BUFFERS
# Each clock port drives one clkbuf_16 on its pin, so that the wire to the
# tree is driven by a cell and not by the port, and the port has its own
# buffer like every other switching input.
foreach port {fast_clk ref_clk link_clk ring_clk scan_clk} {
  set net [$block findNet $port]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set buffered [odb::dbNet_create $block ${port}_pin]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $buffered
    $inst setDoNotTouch $kept
  }
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] ${port}_pin_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation [expr {[$box xMax] + 5000}] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# The arr_clk buffer drives the forwarded clock's pin and stands beside it,
# or its wire to the pin slows the edge that the array ports count from.
set forward [$block findInst u_clock_control.u_arr_clk_buffer.u_cell]
set box [[lindex [[$block findBTerm arr_clk] getBPins] 0] getBBox]
$forward setLocation [expr {[$box xMin] - [[$forward getMaster] getWidth] / 2}] [expr {[$box yMax] + 5000}]
$forward setPlacementStatus PLACED
connect_supplies
detailed_placement

# CLOCK TREES
# One tree per clock net, from the core_clk OR3, the test muxes and the
# source pins. The SRAMs' clk0 pins hang on the core_clk tree and their clk1
# pins on the link_clk tree. The RTL's clock cells are dont_touch against
# repair, and the tree builder must reconnect their clock inputs, so they are
# released meanwhile.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend clock_cells $inst
    $inst setDoNotTouch 0
  }
}
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# FORWARDED CLOCK
# The tree builder hangs the arr_clk buffer on the SRAMs' tree, which it
# delays to match the registers, and arr_clk then came out 2 ns after them.
# The buffer is moved to the input of the nearest register leaf buffer, so
# that it stands in for a leaf and arr_clk leaves with the registers' own
# arrival, as the array ports need.
set forward_box [$forward getBBox]
set nearest ""
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*_core_clk_regs" [$inst getName]]} continue
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$forward_box xMin]) + abs([$box yMin] - [$forward_box yMin])}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
set old_net [[$forward findITerm A] getNet]
set tap [[$nearest findITerm A] getNet]
[$forward findITerm A] disconnect
[$forward findITerm A] connect $tap
puts "arr_clk buffer moved from [$old_net getName] to [$tap getName] beside [$nearest getName], [expr {$nearest_distance / 1000.0}] um away"

foreach inst $clock_cells { $inst setDoNotTouch 1 }
connect_supplies
detailed_placement

report_cts -out_file $reports/4_1_cts.txt
write_db $build/4_1_cts.odb
