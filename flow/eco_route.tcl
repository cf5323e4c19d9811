source flow/backend_setup.tcl

# ECO ROUTE
# The routing pass of the ECO: diodes beside the gate pins that break the
# antenna rule on the routed wires, the new and changed cells legalized with
# every other cell locked, global routes for the nets that changed, and a
# detailed route of those nets and of their neighbours' nets around the wires
# of all others, which stay as they were.
#
# Run B7 routed every signal net again instead: 58,892 violations after the
# first iteration, 6 after the thirty-fourth (210 minutes on 14 threads), and
# still 6 in the thirty-fifth, against B6's route that reached none in 87
# minutes. Its first form, a route of the changed nets alone, stopped in its
# fifth iteration on a pin of a net that no pass had touched
# (DRT-1231, capture_pointer[35]_reg/RESET_B, no access point). Here the nets
# of every cell in a changed cell's row within ECO_ROUTE_HALO um of it are
# routed again too, and a route that stops on a pin without access point
# starts again with that cell's nets and its neighbours' nets added, at most
# ECO_ROUTE_ATTEMPTS times.
source flow/eco_cells.tcl

set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
global_route -start_incremental

# DIODES
# Each gate pin that breaks the antenna rule on the routed wires gets a diode
# beside it (run B7: 699 pins, 344 of them flag registers' D pins on met3).
# The touch passes' route leaves them to the antenna pass (ECO_ROUTE_DIODES 0).
check_antennas -report_file $reports/${output}_antenna_before.txt
set handle [open $reports/${output}_antenna_before.txt]
set net_name ""
set pin_name ""
set victims {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} continue
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
  if {[string match "*(VIOLATED)*" $line] && $pin_name ne ""} { dict set victims $pin_name $net_name }
}
close $handle
# Diodes of an earlier route keep their names.
set count 0
while {[$block findInst eco_diode_$count] ne "NULL"} { incr count }
set first_diode $count
dict for {pin_name net_name} [expr {$::env(ECO_ROUTE_DIODES) ? $victims : {}}] {
  set slash [string last / $pin_name]
  set gate [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [$block findNet $net_name]
  if {$gate eq "NULL" || $net eq "NULL"} { error "antenna report names $pin_name on $net_name, not in the design" }
  set diode [add_cell eco_diode_$count sky130_fd_sc_hd__diode_2 [$gate getLocation]]
  [$diode findITerm DIODE] connect $net
  incr count
}
puts "eco route: [dict size $victims] gate pins break the antenna rule, [expr {$count - $first_diode}] diodes"
place_changes
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

# NETS TO ROUTE
# Cells are binned on a grid of ECO_ROUTE_BIN um, so that the cells near a
# changed cell are found without a search of the whole block.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(ECO_ROUTE_HALO) * $dbu)}]
set bin_size [expr {10 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
    for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
      dict lappend bins "$bx $by" $inst
    }
  }
}

# The neighbours of a cell are the cells of its row within the halo: the
# router chooses a cell's access points with its neighbours in the row.
proc neighbours {inst} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $::halo}]
  set x1 [expr {[$box xMax] + $::halo}]
  set y0 [expr {[$box yMin] + 1}]
  set y1 [expr {[$box yMax] - 1}]
  set found {}
  for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
    for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
      if {![dict exists $::bins "$bx $by"]} continue
      foreach other [dict get $::bins "$bx $by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        lappend found $other
      }
    }
  }
  return $found
}

# Signal nets of a cell; clock nets only where the cell itself changed
set route_nets {}
proc add_nets {inst with_clocks} {
  set added {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {!$with_clocks && [$net getSigType] eq "CLOCK"} continue
    if {[dict exists $::route_nets [$net getName]]} continue
    dict set ::route_nets [$net getName] $net
    lappend added $net
  }
  return $added
}
proc add_cell_and_neighbours {inst} {
  set added [add_nets $inst 1]
  foreach other [neighbours $inst] { lappend added {*}[add_nets $other 0] }
  return $added
}

proc take_wires_off {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# ECO_ROUTE_SCOPE = all takes the wires off every net and routes the whole
# block again on the new global routes.
set changed_cells 0
set nets {}
foreach name [lsort -unique $changed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  incr changed_cells
  lappend nets {*}[add_cell_and_neighbours $inst]
}
if {$::env(ECO_ROUTE_SCOPE) eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $route_nets [$net getName]]} continue
    dict set route_nets [$net getName] $net
    lappend nets $net
  }
} elseif {$::env(ECO_ROUTE_SCOPE) ne "changed"} {
  error "ECO_ROUTE_SCOPE is $::env(ECO_ROUTE_SCOPE), not changed or all"
}
set taken [take_wires_off $nets]
puts "eco route: $changed_cells changed cells, [dict size $route_nets] nets to route, wires taken off $taken"

# DETAILED ROUTE
# The router runs in rounds of ECO_ROUTE_ROUND_ITERATIONS iterations, each
# from the wires of the last, and each round's database is kept as
# ${output}_round.odb, so that a route that stalls still leaves its best wires. In run B7 the last
# six violations of a whole route stayed through five iterations of ten
# minutes each. A round that stops on a pin without access point writes
# nothing; the pin's cell and its neighbours join the route and the round
# starts again, at most ECO_ROUTE_ATTEMPTS times in all.
set attempts 0
set violations -1
for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS) && $violations != 0} {incr round} {
  set route_options [list -output_drc $reports/${output}_drc.rpt -drc_report_iter_step 1 -droute_end_iter $::env(ECO_ROUTE_ROUND_ITERATIONS) -verbose 1]
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_options} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error "detailed route: $message" }
    if {[incr attempts] >= $::env(ECO_ROUTE_ATTEMPTS)} { error "detailed route: [lindex $pins 1] without access point after $attempts attempts" }
    set taken 0
    foreach {match pin_name} $pins {
      set inst [pin_cell $pin_name]
      incr taken [take_wires_off [add_cell_and_neighbours $inst]]
    }
    puts "eco route: round $round stopped at [expr {[llength $pins] / 2}] pins without access point, wires taken off $taken more nets"
  }
  set violations [detailed_route_num_drvs]
  write_db $build/${output}_round.odb
  puts "eco route: round $round, $violations violations"
}
if {$violations != 0} { puts "eco route: $violations violations left after [expr {$round - 1}] rounds" }

check_antennas -report_file $reports/${output}_antenna.txt
write_db $build/$output.odb
