source flow/backend_setup.tcl

# ANTENNA PASS OF THE ECO
# The ECO's route lays the changed nets anew, and some of them then break the
# antenna rule where the routed stage's wires did not (run B8: 210 nets after
# the diodes of the routing pass). Each gate pin that still breaks it gets a
# diode in free sites beside it, and only the diodes' nets are routed again,
# for at most ECO_ANTENNA_ROUNDS rounds. The first round also routes the nets
# on any markers that the ECO's route left.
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

# FREE SITES FOR DIODES
# A diode goes into the nearest free sites within ECO_DIODE_DISTANCE um of its
# gate, in the gate's row or a near one, and no other cell moves. Fitting the
# diodes by shifting their neighbours (run B10's first round: 352 diodes, 385
# shifts, 1,282 nets taken off) left the router over 5,000 violations in
# each third of its first iteration, and pins without access point on nets
# that it had kept.
proc free_site {inst width} {
  set limit [expr {round($::env(ECO_DIODE_DISTANCE) * [$::block getDbUnitsPerMicron])}]
  lassign [$inst getLocation] x_wanted y_wanted
  set nearest [expr {$::row_first + round(double($y_wanted - $::row_first) / $::row_pitch) * $::row_pitch}]
  set rows_away [expr {$limit / $::row_pitch}]
  set best ""
  for {set step -$rows_away} {$step <= $rows_away} {incr step} {
    set y [expr {$nearest + $step * $::row_pitch}]
    set dy [expr {abs($y - $y_wanted)}]
    if {$dy > $limit} continue
    set taken {}
    if {[dict exists $::row_cells $y]} {
      dict for {name other} [dict get $::row_cells $y] {
        set box [$other getBBox]
        if {[$box xMax] < $x_wanted - 2 * $limit - $width || [$box xMin] > $x_wanted + 2 * $limit + $width} continue
        lassign [padded $other 460] other_width other_offset
        lappend taken [list [expr {[$box xMin] - $other_offset}] [expr {[$box xMin] - $other_offset + $other_width}]]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    foreach stretch [stretches $y] {
      lassign $stretch low high orient site origin
      # Gaps between the cells of this stretch
      set start $low
      set gaps {}
      foreach span $taken {
        lassign $span x0 x1
        if {$x1 <= $start || $x0 >= $high} continue
        if {$x0 > $start} { lappend gaps [list $start $x0] }
        set start [expr {max($start, $x1)}]
      }
      if {$start < $high} { lappend gaps [list $start $high] }
      foreach gap $gaps {
        lassign $gap g0 g1
        set g0 [expr {$origin + int(ceil(double($g0 - $origin) / $site)) * $site}]
        if {$g1 - $g0 < $width} continue
        set x [expr {min(max($x_wanted, $g0), $g1 - $width)}]
        set x [expr {$origin + int(floor(double($x - $origin) / $site)) * $site}]
        if {$x < $g0} { set x $g0 }
        set cost [expr {abs($x - $x_wanted) + $dy}]
        if {$cost > 2 * $limit} continue
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
      }
    }
  }
  return $best
}

# A round whose route stops or leaves violations is undone: the pass keeps the
# database that the round started from.
set diode_count 0
set kept_round 0
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set victims [antenna_victims $reports/${output}_antenna_$round.txt]
  set markers {}
  if {$round == 1} { set markers [marker_nets $reports/${input}_drc.rpt] }
  puts "eco antenna: round $round, [dict size $victims] gate pins break the rule, [dict size $markers] nets on router markers"
  if {[dict size $victims] == 0 && [dict size $markers] == 0} break
  write_db $build/${output}_start.odb

  # DIODES
  global_route -start_incremental
  row_model
  set diodes {}
  set unplaced 0
  set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
  dict for {pin_name net_name} $victims {
    set slash [string last / $pin_name]
    set gate [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$gate eq "NULL" || $net eq "NULL"} { error "antenna report names $pin_name on $net_name, not in the design" }
    set spot [free_site $gate [$diode_master getWidth]]
    if {$spot eq ""} {
      incr unplaced
      continue
    }
    lassign $spot cost x y orient
    set diode [add_cell eco_antenna_diode_$diode_count sky130_fd_sc_hd__diode_2 [list $x $y]]
    $diode setOrient $orient
    $diode setLocation $x $y
    dict set row_cells $y [$diode getName] $diode
    [$diode findITerm DIODE] connect $net
    lappend diodes $diode
    lappend changed [$diode getName]
    incr diode_count
  }
  check_placement -verbose
  connect_supplies
  global_route -end_incremental -congestion_report_file $reports/${output}_congestion_$round.rpt

  # NETS TO ROUTE
  # Only the diodes' nets, and those on the markers that the last route left
  set route_nets $markers
  foreach diode $diodes {
    set net [[$diode findITerm DIODE] getNet]
    dict set route_nets [$net getName] $net
  }
  set taken 0
  dict for {name net} $route_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  puts "eco antenna: round $round, [llength $diodes] diodes, $unplaced pins without free sites, [dict size $route_nets] nets to route, wires taken off $taken"

  # DETAILED ROUTE
  # The router can stop on a pin without access point on a net whose wires
  # it kept (run B10's first round: a capture_pointer register's RESET_B).
  # That cell's nets are then taken off too and the route starts again, at
  # most ECO_ROUTE_ATTEMPTS times.
  set attempts 0
  set stopped ""
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${output}_drc_$round.rpt -droute_end_iter $::env(ECO_ANTENNA_ITERATIONS) -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error "detailed route: $message" }
    if {[incr attempts] >= $::env(ECO_ROUTE_ATTEMPTS)} {
      set stopped "[lindex $pins 1] without access point after $attempts attempts"
      break
    }
    set taken 0
    foreach {match pin_name} $pins {
      set inst [pin_cell $pin_name]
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
  if {$stopped eq ""} {
    set violations [detailed_route_num_drvs]
    puts "eco antenna: round $round, $violations violations"
    if {$violations != 0} { set stopped "$violations violations" }
  }
  if {$stopped ne ""} {
    puts "eco antenna: round $round undone ($stopped), the database of round $kept_round is kept"
    file copy -force $build/${output}_start.odb $build/$output.odb
    file copy -force $reports/${output}_antenna_$round.txt $reports/${output}_antenna.txt
    set handle [open $changed_file w]
    puts $handle [join [lsort -unique [lrange $changed 0 end-[llength $diodes]]] "\n"]
    close $handle
    exit
  }
  set kept_round $round
}

antenna_victims $reports/${output}_antenna.txt
set handle [open $changed_file w]
puts $handle [join [lsort -unique $changed] "\n"]
close $handle
write_db $build/$output.odb
