source flow/backend_setup.tcl

# ECO ON THE ROUTED DATABASE
# An edit pass reads the routed database with its extraction at one corner,
# makes its edits and repairs in one mode, and places the new cells in free
# sites with every other cell locked. Wires are left alone until the routing
# pass (flow/eco_route.tcl). Each pass appends the cells that it added or
# changed to a list beside its database.
source flow/eco_cells.tcl

# A pass that reads the database that it was extracted from starts a new
# list of changed cells: the touch passes on the ECO's routed database hand
# only their own cells to the route after them.
if {$input eq $::env(ECO_EXTRACTED)} { set changed {} }

# CONSTRAINTS AND PARASITICS
# Functional passes free scan_en as the tree's repair does; a scan shift pass
# reads that mode as it stands. Every pass reads the routed stage's extraction
# at its corner (flow/extract.tcl), so nets split by an earlier pass keep their
# old wire's values and new nets have none until they are routed.
if {$::env(SIGNOFF_MODE) eq "scan_shift"} {
  set ::clock_tree_built 1
  load_constraints
} else {
  load_built_constraints
}
set stage $::env(ECO_EXTRACTED)
foreach corner $corners {
  if {![file exists $build/${stage}_$corner.spef]} { error "no extraction of $stage at $corner" }
}
source flow/parasitics.tcl

# The RTL's clock cells are released for hold buffers on their enables, and
# must keep their masters.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend clock_cells [list $inst [[$inst getMaster] getName]]
    $inst setDoNotTouch 0
  }
}

report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental

if {$pass eq "shift"} {
  # CORE RESET DISTRIBUTION
  # The electrical repair strung the core reset's buffers in series, eleven
  # deep from the reset multiplexer, and left the multiplexer 1 mm north of
  # its loads (run B6: rst_n to the banks' reset pins in 11.9 ns in scan
  # shift, against the 10 ns bound). The multiplexer and its inverter go to
  # the centre of the buffers, and each buffer is fed from a branch driver of
  # its own group along x, the branch drivers from a west and an east trunk.
  set root [$block findNet core_rst_n_sync]
  if {$root eq "NULL"} { error "core_rst_n_sync not found" }
  set root_driver [driver $root]
  # Buffers that the repair put between the multiplexer and the inverter go
  # with them.
  set multiplexer [driver [[$root_driver findITerm A] getNet]]
  set feeders {}
  while {[regexp {__(buf|clkbuf)_\d+$} [[$multiplexer getMaster] getName]]} {
    lappend feeders $multiplexer
    set multiplexer [driver [[$multiplexer findITerm A] getNet]]
  }

  set buffers {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
      lappend buffers $inst
      lappend frontier [[$inst findITerm X] getNet]
    }
  }
  puts "reset tree: [llength $buffers] buffers below [$root_driver getName]"

  set middle [centre $buffers]
  $multiplexer setLocation {*}$middle
  $root_driver setLocation [expr {[lindex $middle 0] + 20000}] [lindex $middle 1]
  lappend moved [$multiplexer getName] [$root_driver getName]
  set step 0
  foreach feeder [lreverse $feeders] {
    $feeder setLocation [expr {[lindex $middle 0] + [incr step 5000]}] [lindex $middle 1]
    lappend moved [$feeder getName]
  }
  puts "reset tree: multiplexer [$multiplexer getName], [llength $feeders] buffers to the inverter"

  # The multiplexer's other loads follow it, or its output runs back to them
  # (run B8: a buffer 1 mm north at 2.7 ns slew, the multiplexer at 235 fF).
  set offset 0
  foreach term [$multiplexer getITerms] {
    if {[$term isOutputSignal]} { set multiplexer_net [$term getNet] }
  }
  foreach term [$multiplexer_net getITerms] {
    set load [$term getInst]
    if {![$term isInputSignal] || $load eq $root_driver || $load in $feeders} continue
    $load setLocation [lindex $middle 0] [expr {[lindex $middle 1] - [incr offset 5440]}]
    lappend moved [$load getName]
  }

  set buffers [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $buffers]
  set group_size $::env(RESET_BRANCH_LOADS)
  set trunks {}
  foreach side {west east} {
    set trunk_net [odb::dbNet_create $block reset_trunk_$side]
    dict set trunks $side $trunk_net
  }
  set groups [expr {int(ceil([llength $buffers] / double($group_size)))}]
  set side_members {west {} east {}}
  for {set index 0} {$index < $groups} {incr index} {
    set members [lrange $buffers [expr {$index * $group_size}] [expr {($index + 1) * $group_size - 1}]]
    set side [expr {$index < $groups / 2 ? "west" : "east"}]
    set branch_net [odb::dbNet_create $block reset_branch_${index}_net]
    set branch [add_cell reset_branch_$index sky130_fd_sc_hd__buf_16 [centre $members]]
    [$branch findITerm A] connect [dict get $trunks $side]
    [$branch findITerm X] connect $branch_net
    foreach inst $members {
      set term [$inst findITerm A]
      $term disconnect
      $term connect $branch_net
    }
    dict lappend side_members $side $branch
  }
  dict for {side members} $side_members {
    set trunk [add_cell reset_trunk_${side}_buffer sky130_fd_sc_hd__buf_16 [centre $members]]
    [$trunk findITerm A] connect $root
    [$trunk findITerm X] connect [dict get $trunks $side]
  }
  puts "reset tree: $groups branch drivers of at most $group_size buffers, two trunks"

  # SCAN CLOCK INTO THE RING DOMAIN
  # In scan shift the ring domain's registers take scan_clk through a short
  # branch and the link domain's through a long one to the link pin's
  # corner, so their port registers lay 2.5 ns apart at ss in run B6 (1.289
  # ns from the mean against 1.2). A clock delay cell ahead of the ring test
  # multiplexer's scan input brings them together. The functional ring_clk
  # does not pass it.
  set ring_mux [$block findInst u_clock_control.u_ring_test_mux.u_cell]
  set ring_scan [$ring_mux findITerm A1]
  set scan_net [$ring_scan getNet]
  set delayed [odb::dbNet_create $block ring_scan_clk_delayed]
  $delayed setSigType CLOCK
  set delay_cell [add_cell ring_scan_clk_delay $::env(RING_SCAN_DELAY_CELL) [$ring_mux getLocation]]
  [$delay_cell findITerm A] connect $scan_net
  [$delay_cell findITerm X] connect $delayed
  $ring_scan disconnect
  $ring_scan connect $delayed
  $delay_cell setDoNotTouch 1

  report_tns -digits 3
  report_wns -digits 3
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -sequence "sizeup,buffer" -skip_pin_swap
}

# REPEATERS ON LONG NETS
# The electrical repair cannot buffer a net that has only its extraction
# (RSZ-0075), so a net whose slew or load still breaks the limit at this
# corner gets a chain of repeaters from its driver towards its sinks' centre,
# evenly spaced at about ECO_REPEATER_SPACING um. A macro output gets a buffer beside its
# pin first, so that the macro drives only a short stub. Clock nets, such as
# a clock pin buffer's net to its multiplexers, get clock buffers; the
# multiplexers' outputs feed every register of their clock, so the skew
# among those does not change. In run B6 one flag net ran 3.1 mm on met1 for
# 1.1 mm between its buffer and its input register (6.7 ns slew at ss), and
# the scan outputs ran 3 mm from their last flops.
proc pin_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
  } else {
    set box [$term getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_net {net} {
  set source ""
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set source $term } elseif {[$term isInputSignal]} { lappend sinks $term }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { set source $term } else { lappend sinks $term }
  }
  if {$source eq "" || ![llength $sinks]} { return 0 }
  lassign [pin_point $source] x0 y0
  set x1 0
  set y1 0
  foreach term $sinks {
    lassign [pin_point $term] x y
    set x1 [expr {$x1 + $x / [llength $sinks]}]
    set y1 [expr {$y1 + $y / [llength $sinks]}]
  }
  set spacing [expr {round($::env(ECO_REPEATER_SPACING) * 1000)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set from_port [string match *dbBTerm* $source]
  set points {}
  if {!$from_port && [[[$source getInst] getMaster] isBlock]} { lappend points 0 }
  set count [expr {round(double($length) / $spacing)}]
  for {set index 1} {$index <= $count} {incr index} { lappend points [expr {$length * $index / ($count + 1)}] }
  if {![llength $points]} { return 0 }

  # The net keeps its ports: from an input port the sinks move to the last
  # repeater's net, otherwise the driver moves to the first one's.
  set head [odb::dbNet_create $::block ${::repeat_prefix}_repeat_[incr ::repeated_nets]]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  if {$clock} { $head setSigType CLOCK }
  if {$from_port} {
    foreach term $sinks { $term disconnect; $term connect $head }
    set input $net
    set last $head
  } else {
    $source disconnect
    $source connect $head
    set input $head
    set last $net
  }

  # Repeaters along x first, then y, the last one driving every sink.
  foreach step $points {
    set along_x [expr {min($step, abs($x1 - $x0))}]
    set along_y [expr {$step - $along_x}]
    set x [expr {$x0 + ($x1 >= $x0 ? $along_x : -$along_x)}]
    set y [expr {$y0 + ($y1 >= $y0 ? $along_y : -$along_y)}]
    set name ${::repeat_prefix}_repeater_[incr ::repeaters]
    set kind [expr {$clock ? "clkbuf" : "buf"}]
    set cell [add_cell $name sky130_fd_sc_hd__${kind}_[expr {$step == 0 ? 4 : 8}] [list $x $y]]
    [$cell findITerm A] connect $input
    if {$step == [lindex $points end]} {
      [$cell findITerm X] connect $last
    } else {
      set input [odb::dbNet_create $::block ${name}_net]
      if {$clock} { $input setSigType CLOCK }
      [$cell findITerm X] connect $input
    }
  }
  return [llength $points]
}

# Nets whose pins break the slew or capacitance limit after the repair
set repeaters 0
set repeated_nets 0
set repeat_prefix [expr {$pass eq "touch" ? "touch" : "eco"}]
proc violating_nets {} {
  set report $::reports/eco_slew_query.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set nets {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin ne ""} {
      set term [sta::sta_to_db_pin $sta_pin]
    } else {
      set port [get_ports -quiet $pin]
      if {$port eq ""} { error "slew report names $pin, not in the design" }
      set term [sta::sta_to_db_port $port]
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
  close $handle
  return $nets
}

proc repeat_long_nets {} {
  set first $::repeated_nets
  set nets [violating_nets]
  set count 0
  dict for {name net} $nets {
    set added [repeat_net $net]
    if {$added} { puts "repeaters: $name $added" }
    incr count $added
  }
  puts "repeaters: [dict size $nets] nets over the limits, $count repeaters on [expr {$::repeated_nets - $first}] of them"
}

if {$pass eq "setup"} {
  repair_electrical
  repeat_long_nets
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -sequence "sizeup,buffer,clone" -skip_pin_swap
  # The sizing loads some drivers past the slew limit again.
  repair_electrical
  repeat_long_nets
}

# TOUCH-UP OF THE ROUTED ECO
# The ECO's route lays every net anew, and on the new wires some drivers that
# the setup pass had sized on the routed stage's wires break the slew limit
# (run B10: 202 pins at ss, most of them on gates of drive 1 or 2 within
# 0.1 ns of the limit), so the touch pass repairs them on the ECO's own
# extraction. repair_design leaves clock nets alone, and a clock driver over
# the limit takes the strongest cell of its kind (run B10: the scan clock's
# repeater to the test multiplexers, a clkbuf_8 on 495 fF at 1.48 ns). The
# pass runs in func_low, where only the link and ring domains' paths are
# tight, so that its setup repair sizes those without touching the encoder.
proc upsize_clock_drivers {} {
  set kept [lmap entry $::clock_cells {lindex $entry 0}]
  set count 0
  dict for {name net} [violating_nets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] || $inst in $kept} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*__(clkbuf|clkinv|buf|inv))_\d+$} $master -> kind]} continue
      set strongest [$::db findMaster ${kind}_16]
      if {$strongest eq "NULL" || $master eq "${kind}_16"} continue
      puts "clock driver: [$inst getName] $master to ${kind}_16 on $name"
      $inst swapMaster $strongest
      incr count
    }
  }
  puts "clock driver: $count upsized"
}

if {$pass eq "touch"} {
  repair_electrical
  upsize_clock_drivers
  repeat_long_nets
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -sequence "sizeup" -skip_pin_swap
  repair_electrical
}

# The setup pass in func_high sizes the encoder's and crossbar's gates on the
# ECO's own wires (run B11: -0.912 ns at ss after the touch route, against
# -1.546 ns on the ECO's route). Buffering is left out, since the routed nets
# have only their extraction.
if {$pass eq "touch_setup"} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -sequence "sizeup" -skip_pin_swap
  repair_electrical
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 5

# HOLD BUFFERS BESIDE THEIR LOADS
# The hold repair leaves its buffers beside the driver, so that the last one
# drives the whole wire to the load (run B9: a buf_1 over 520 um to a skid
# flag's SCD pin in scan shift, 2.2 ns slew at ss). Each new hold buffer goes
# beside the load at the end of its chain, and the driver, sized for the
# long wire, keeps it.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} { dict set hold_buffers [$inst getName] $inst }
}
proc load_cells {inst} {
  set cells {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {![$load isOutputSignal]} { lappend cells [$load getInst] }
    }
  }
  return $cells
}
dict for {name inst} $hold_buffers {
  set loads [load_cells $inst]
  while {[llength $loads] == 1 && [dict exists $hold_buffers [[lindex $loads 0] getName]]} {
    set loads [load_cells [lindex $loads 0]]
  }
  if {![llength $loads]} { error "hold buffer $name drives nothing" }
  lassign [centre $loads] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
}
puts "eco $pass: [dict size $hold_buffers] hold buffers moved beside their loads"

foreach entry $clock_cells {
  lassign $entry inst master
  if {[[$inst getMaster] getName] ne $master} { error "[$inst getName] was resized to [[$inst getMaster] getName]" }
  $inst setDoNotTouch 1
}

place_changes
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
write_db $build/$output.odb

report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/${output}_electrical.txt
