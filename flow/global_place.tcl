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

# GLOBAL PLACEMENT
# The result is legalized at once, so that the checks CI runs on this stage
# see cells on their rows and out of the keep-outs.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_io
detailed_placement
estimate_parasitics -placement
report_design_area

write_db $build/3_1_place_gp.odb

