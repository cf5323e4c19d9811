source flow/backend_setup.tcl

# ANTENNA PASS OF THE ECO
# The ECO's route lays the changed nets anew, and some of them then break the
# antenna rule where the routed stage's wires did not (run B8: 210 nets after
# the diodes of the routing pass). Each gate pin that still breaks it gets a
# diode beside it, fitted into its row like any new cell, and only the
# diodes' nets and the nets of the cells shifted or abutting them are routed
# again, for at most ECO_ANTENNA_ROUNDS rounds. The first round also routes
# the nets on any markers that the ECO's route left.
source flow/eco_cells.tcl

proc antenna_victims {report} {
  check_antennas -report_file $report
  set handle [open $report]
  set victims {}
  set net_name ""
  set pin_name ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match "*(VIOLATED)*" $line] && $pin_name ne ""} { dict set victims $pin_name $net_name }
  }
  close $handle
  return $victims
}

# Signal nets of a cell; clock nets only where a diode stands on them
proc reroute_nets {inst with_clocks} {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {!$with_clocks && [$net getSigType] eq "CLOCK"} continue
    lappend nets $net
  }
  return $nets
}

# Nets on the markers that the ECO's route left, which the first round
# routes again with the diodes' nets
proc marker_nets {report} {
  if {![file exists $report]} { error "no marker report $report" }
  set handle [open $report]
  set nets {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { error "marker report names net $name, not in the design" }
      dict set nets [$net getName] $net
    }
  }
  close $handle
  return $nets
}

set diode_count 0
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set victims [antenna_victims $reports/${output}_antenna_$round.txt]
  set markers {}
  if {$round == 1} { set markers [marker_nets $reports/${input}_drc.rpt] }
  puts "eco antenna: round $round, [dict size $victims] gate pins break the rule, [dict size $markers] nets on router markers"
  if {[dict size $victims] == 0 && [dict size $markers] == 0} break

  # DIODES
  global_route -start_incremental
  set moved {}
  set diodes {}
  dict for {pin_name net_name} $victims {
    set slash [string last / $pin_name]
    set gate [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$gate eq "NULL" || $net eq "NULL"} { error "antenna report names $pin_name on $net_name, not in the design" }
    set diode [add_cell eco_antenna_diode_$diode_count sky130_fd_sc_hd__diode_2 [$gate getLocation]]
    [$diode findITerm DIODE] connect $net
    lappend diodes $diode
    incr diode_count
  }
  place_changes
  global_route -end_incremental -congestion_report_file $reports/${output}_congestion_$round.rpt

  # NETS TO ROUTE
  # The diodes, the cells shifted to fit them, and the cells that abut a
  # diode in its row, since the router chooses access points row by row.
  set rows {}
  foreach diode $diodes {
    set box [$diode getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set cells $diodes
  foreach name $moved { lappend cells [$block findInst $name] }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach span [dict get $rows [$box yMin]] {
      lassign $span x0 x1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1} { lappend cells $inst }
    }
  }
  set route_nets $markers
  foreach inst [lsort -unique $cells] {
    foreach net [reroute_nets $inst [expr {$inst in $diodes}]] { dict set route_nets [$net getName] $net }
  }
  set taken 0
  dict for {name net} $route_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  puts "eco antenna: round $round, [llength $diodes] diodes, [llength $moved] cells shifted, [dict size $route_nets] nets to route, wires taken off $taken"

  # DETAILED ROUTE
  # The router can stop on a pin without access point on a net whose wires
  # it kept (run B10's first round: a capture_pointer register's RESET_B).
  # That cell's nets are then taken off too and the route starts again, at
  # most ECO_ROUTE_ATTEMPTS times.
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${output}_drc_$round.rpt -droute_end_iter $::env(ECO_ROUTE_ROUND_ITERATIONS) -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error "detailed route: $message" }
    if {[incr attempts] >= $::env(ECO_ROUTE_ATTEMPTS)} { error "detailed route: [lindex $pins 1] without access point after $attempts attempts" }
    set taken 0
    foreach {match pin_name} $pins {
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
      if {$inst eq "NULL"} { error "detailed route names $pin_name, not in the design" }
      set pin_net [[$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]] getNet]
      foreach net [lsort -unique [list $pin_net {*}[reroute_nets $inst 0]]] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    puts "eco antenna: round $round stopped at [expr {[llength $pins] / 2}] pins without access point, wires taken off $taken more nets"
  }
  set violations [detailed_route_num_drvs]
  puts "eco antenna: round $round, $violations violations"
  if {$violations != 0} break

  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
}

antenna_victims $reports/${output}_antenna.txt
write_db $build/$output.odb
