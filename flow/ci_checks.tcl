source flow/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
load_design $stage

set mode $::env(SIGNOFF_MODE)
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $::mode: $message"
}

# CONSTRAINTS
# Every query in the SDC must match something: the object commands are
# wrapped so that an empty answer stops the read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {load_constraints} message]} {
  fail "SDC: $message"
  puts "CI CHECKS FAIL"
  exit 1
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::ci_$command ::$command
}
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# Scan pins of flops that no chain reaches yet are left out and counted: the
# chains are stitched after placement.
set report $reports/ci_check_setup_$mode.txt
set channel [open $report w]
close $channel
foreach check {-unconstrained_endpoints -no_clock -loops -generated_clocks} {
  check_setup -verbose $check >> $report
}
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set category ""
set floating 0
array set found {}
foreach line $lines {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)$} $line -> category]} continue
  set name [string trim $line]
  if {$name eq "" || $category eq ""} continue
  if {[regexp {/(SCD|SCE)$} $name] && [get_nets -quiet -of_objects [get_pins $name]] in {"" NULL}} {
    incr floating
    continue
  }
  # A forwarded clock leaves through its port and has no output delay.
  if {$name in $clock_sources} continue
  lappend found($category) $name
}
foreach category [array names found] {
  fail "[llength $found($category)] $category, first [lrange $found($category) 0 4]"
}
puts "note: $floating scan pins wait for chain stitching"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid 5
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "[$inst getName] off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
  foreach other $macros {
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} { fail "[llength $macros] macros, 8 expected" }

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$term getMTerm] getSigType]} {
      lappend open "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $open]} { fail "[llength $open] supply pins off their net, first [lrange $open 0 2]" }
# Cells of a global placement sit off their rows, so there the grid alone is
# checked and the cells' supply pins by the loop above.
set grid_options [expr {$stage eq "3_place" ? {} : {-floorplanning}}]
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} { fail "power grid $net: $message" }
}

if {$failures} {
  puts "CI CHECKS FAIL: $failures in $mode"
  exit 1
}
puts "CI CHECKS PASS: $mode"
