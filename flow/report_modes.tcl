set mode $::env(SIGNOFF_MODE)
set stage $::env(CHECK_STAGE)
source flow/backend_setup.tcl
load_design $stage
# FLOW_VIEW reads the constraints as the repair stages do, with scan_en
# free and the scan ports' cross-clock paths left out.
if {[info exists ::env(FLOW_VIEW)] && $::env(FLOW_VIEW)} {
  load_built_constraints
  set view flow
} else {
  set ::clock_tree_built 1
  load_constraints
  set view sdc
}
source flow/parasitics.tcl

# SLACK BY CLOCK
# Setup and hold of every endpoint, summed by capturing clock, in one mode at
# one corner.
set corner [lindex $corners 0]
set summary [open $reports/timing_${stage}_${mode}_${corner}_$view.txt w]
puts $summary [format "%-10s %9s %10s %8s %9s %8s" clock setup_wns setup_tns failing hold_wns failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set line [list $clock]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $ends]} {
      lappend line - - -
      continue
    }
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend line [get_property [lindex $ends 0] slack] $total $failing
  }
  lassign $line name setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
  puts $summary [format "%-10s %9s %10s %8s %9s %8s" $name \
    [expr {$setup_wns eq "-" ? "-" : [format %.3f $setup_wns]}] [expr {$setup_tns eq "-" ? "-" : [format %.2f $setup_tns]}] $setup_failing \
    [expr {$hold_wns eq "-" ? "-" : [format %.3f $hold_wns]}] $hold_failing]
}
close $summary
puts "$mode $corner"
puts [read [open $reports/timing_${stage}_${mode}_${corner}_$view.txt]]
