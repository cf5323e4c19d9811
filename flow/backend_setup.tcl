# CORNERS
# The back end loads the corners that CORNERS names, slow and fast unless told
# otherwise, with the SRAM on its typical view in each. Corners must exist
# before any library is read, and setup.tcl reads the slow library as it is
# sourced, so its reads are held back here and every library is read again
# by corner.
rename read_liberty read_liberty_by_corner
proc read_liberty {args} {}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_by_corner read_liberty

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get [list slow $::env(LIB_SLOW) typical $::env(LIB_TYPICAL) fast $::env(LIB_FAST)] $corner]
  read_liberty -corner $corner $::env(SRAM_LIB_RUN)
}

# CONSTRAINTS AFTER THE TREE
# Clocks are propagated and the port budgets count from the registers' mean
# arrival. scan_en is left free, so that the shift paths, which run on the
# same trees in scan shift, are timed and repaired for hold together with the
# functional paths.
proc load_built_constraints {} {
  set ::clock_tree_built 1
  load_constraints
  unset_case_analysis [get_ports scan_en]
}
