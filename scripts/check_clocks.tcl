set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNERS)
set stage $::env(CHECK_STAGE)
if {[llength $corner] != 1} { error "one corner a session, not '$corner'" }
if {![file exists $::env(BUILD_DIR)/$stage.odb]} {
  puts "FAIL missing $::env(BUILD_DIR)/$stage.odb"
  exit 1
}

source flow/backend_setup.tcl
load_design $stage
set ::clock_tree_built 1
load_constraints
source flow/parasitics.tcl

# LIMITS
# The specification's clock targets, held at every corner and in every mode.
# Each can be tightened from the environment.
proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set limits(core_clk) [list [limit CORE_SKEW_NS 0.6] [limit CORE_INSERTION_NS 3.5]]
set limits(link_clk) [list [limit LINK_SKEW_NS 0.6] [limit LINK_INSERTION_NS 3.0]]
set gray_limit [limit GRAY_SKEW_NS 2.0]

set failures 0
proc judge {ok message} {
  if {$ok} { puts "pass $::mode $::corner: $message" } else { puts "FAIL $::mode $::corner: $message"; incr ::failures }
}

# ARRIVALS
# The earliest or latest arrival at a pin that a clock's rising edge starts,
# with the propagated tree. On a register's clock pin it is the latency, on
# a data pin the launch latency plus the data path.
proc arrival {pin clock side kind} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ } $tag -> name] || $name ne $clock} continue
      if {[string match "*(clock prop*" $tag] != ($kind eq "clock")} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
    if {$kind eq "clock"} break
  }
  return [expr {$found eq "" ? "" : [sta::time_sta_ui $found]}]
}

# SKEW AND INSERTION
# Skew is the spread of the registers' latencies, each taken midway between
# its early and late arrival, so that the derates on a shared trunk do not
# count. Insertion is the latest late arrival. The SRAMs' clock pins are
# listed apart.
# In scan shift core_clk runs from scan_clk, and link_clk reaches no register.
proc measure {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set late [arrival $pin $clock max clock]
    if {$late eq ""} continue
    set entry [list [arrival $pin $clock min clock] $late [get_full_name $pin]]
    if {[string match "sky130_sram*" [[[$pin instance] cell] name]]} {
      lappend macros $entry
    } else {
      lappend registers $entry
    }
  }
  return [list $registers $macros]
}

# Arrivals exist only once the timer has run.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Insertion counts from where the specification puts its start: for core_clk
# the input of the selection that the mode uses (the clock gate of that
# source, at the centre of the sinks), for link_clk its pin. The latency from
# the pin to the gate is reported beside it.
set source(core_clk) [dict get {func_high fast_clk func_low ref_clk scan_shift scan_clk} $mode]
set source(link_clk) link_clk
set gate [dict get {func_high u_gate_fast func_low u_gate_ref scan_shift u_gate_scan} $mode]
set start_pin(core_clk) [get_pins u_clock_control.$gate.u_cell/CLK]
set start_pin(link_clk) ""
set report [open $reports/clocks_${stage}_${mode}_$corner.txt w]
foreach clock {core_clk link_clk} {
  if {$mode eq "scan_shift" && $clock eq "link_clk"} continue
  lassign [measure $clock] registers macros
  if {![llength $registers]} {
    judge 0 "$clock reaches no register"
    continue
  }
  lassign $limits($clock) skew_limit insertion_limit
  set by_middle [lsort -real -index 3 [lmap entry $registers {linsert $entry end [expr {([lindex $entry 0] + [lindex $entry 1]) / 2}]}]]
  set earliest [lindex $by_middle 0]
  set latest [lindex $by_middle end]
  set skew [expr {[lindex $latest 3] - [lindex $earliest 3]}]
  set latest_late [lindex [lsort -real -index 1 $registers] end 1]
  if {$start_pin($clock) eq ""} {
    set start 0.0
    set start_name "pin $source($clock)"
  } else {
    set start [arrival $start_pin($clock) $source($clock) max clock]
    if {$start eq ""} {
      judge 0 "$clock: no arrival of $source($clock) at [get_full_name $start_pin($clock)]"
      continue
    }
    set start_name [get_full_name $start_pin($clock)]
  }
  set insertion [expr {$latest_late - $start}]
  puts $report [format "%s from %s: %d registers, latency %.3f to %.3f ns midway between early and late, latest late arrival %.3f ns" \
    $clock $source($clock) [llength $registers] [lindex $earliest 3] [lindex $latest 3] $latest_late]
  puts $report [format "  insertion from %s (late arrival %.3f ns): %.3f ns" $start_name $start $insertion]
  puts $report "  earliest [lindex $earliest 2], latest [lindex $latest 2]"
  foreach entry $macros {
    puts $report [format "  macro %-50s %.3f %.3f" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1]]
  }
  judge [expr {$skew <= $skew_limit}] [format "%s skew %.3f ns, at most %.3f" $clock $skew $skew_limit]
  judge [expr {$insertion <= $insertion_limit}] [format "%s insertion %.3f ns from %s, at most %.3f (%.3f ns from pin %s)" \
    $clock $insertion $start_name $insertion_limit $latest_late $source($clock)]
}

# GRAY BUSES
# Each bit of a Gray count arrives at the first stage of its synchronizer,
# early and late, and is taken there at that stage's own core_clk arrival.
# The spread over the bus, the latest against the earliest, is its skew. The
# buses are the timestamp's microsecond count and each channel's read beat
# count.
proc gray_bus {name pattern source width} {
  set bits {}
  foreach data [get_pins $pattern] {
    set late [arrival $data $source max data]
    if {$late eq ""} continue
    set early [arrival $data $source min data]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $data] -filter "direction == input && name == CLK"]
    set capture_early [arrival $clock_pin core_clk min clock]
    set capture_late [arrival $clock_pin core_clk max clock]
    lappend bits [list [get_full_name $data] [expr {$early - $capture_late}] [expr {$late - $capture_early}]]
  }
  if {[llength $bits] != $width} {
    judge 0 "$name Gray bus: [llength $bits] first stages reached from $source, $width expected"
    return
  }
  set early [lindex [lsort -real -index 1 $bits] 0]
  set late [lindex [lsort -real -index 2 $bits] end]
  set skew [expr {[lindex $late 2] - [lindex $early 1]}]
  puts $::report [format "%s Gray bus: earliest %s %.3f, latest %s %.3f ns" $name [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 2]]
  judge [expr {$skew <= $::gray_limit}] [format "%s Gray bus skew %.3f ns, at most %.3f" $name $skew $::gray_limit]
}

set ref_domain [expr {$mode eq "scan_shift" ? "scan_clk" : "ref_clk"}]
set link_domain [expr {$mode eq "scan_shift" ? "scan_clk" : "link_clk"}]
gray_bus timestamp u_timestamp.u_gray_sync.stage*/D $ref_domain 32
foreach channel {0 1} {
  gray_bus "channel $channel beat count" u_channel$channel.u_fifo.u_writer.u_beat_sync.stage*/D $link_domain 11
}
close $report

if {$failures} {
  puts "CHECK CLOCKS FAIL: $failures in $mode at $corner"
  exit 1
}
puts "CHECK CLOCKS PASS: $mode at $corner"
