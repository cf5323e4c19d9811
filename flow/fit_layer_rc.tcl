source flow/backend_setup.tcl

# A session of several corners gives the generated clocks one source latency
# for all of them, so the slow corner's port paths read about 2.5 ns worse
# there (run B12) and crowd the path sample. One corner is fitted a session.
if {[llength $::corners] != 1} { error "fit_layer_rc: one corner a session, CORNERS is $::corners" }
set corner $::corners
set stage [expr {[info exists ::env(RC_FIT_STAGE)] ? $::env(RC_FIT_STAGE) : "6_final"}]
set spef [expr {[info exists ::env(RC_FIT_SPEF)] ? $::env(RC_FIT_SPEF) : "$build/${stage}_$corner.spef"}]
set path_count [expr {[info exists ::env(RC_FIT_PATHS)] ? $::env(RC_FIT_PATHS) : 500}]

load_design $stage
load_built_constraints
read_spef -corner $corner $spef

# NETS OF THE WORST PATHS
# Every corner is fitted on the same nets: a session without RC_FIT_NETS
# picks them on its own worst paths and writes the list to reports, and the
# other corners' sessions read it back through RC_FIT_NETS.
set nets {}
if {[info exists ::env(RC_FIT_NETS)]} {
  set file [open $::env(RC_FIT_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    set net [sta::find_net $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  close $file
} else {
  foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] 0 [expr {$path_count - 1}]] {
    foreach pin [concat [[$path_end path] pins] [[$path_end target_clk_path] pins]] {
      set net [$pin net]
      if {$net ne "NULL"} { dict set nets [get_full_name $net] $net }
    }
  }
  set file [open $reports/${stage}_rc_fit_nets.txt w]
  puts $file [join [dict keys $nets] \n]
  close $file
}

# ROUTED LENGTH PER LAYER
set layers {li1 met1 met2 met3 met4 met5}
set cuts {mcon via via2 via3 via4}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc routed_lengths {db_net} {
  foreach name [concat $::layers $::cuts] { set amount($name) 0 }
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code == $odb::dbWireDecoder_PATH} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$code == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne ""} {
          set amount($layer) [expr {$amount($layer) + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} { incr amount([$box_layer getName]) }
        }
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
    }
  }
  set result {}
  foreach name $::layers { lappend result [expr {double($amount($name)) / $::dbu}] }
  foreach name $::cuts { lappend result $amount($name) }
  return $result
}

# EXTRACTED RESISTANCE
# OpenSTA keeps no resistance total, so the resistors of the measured nets are
# summed from the SPEF itself.
set spef_names {}
set resistance {}
set units 1.0
set file [open $spef]
set section ""
set current ""
while {[gets $file line] >= 0} {
  switch -glob -- $line {
    {\*R_UNIT *} { set units [expr {[lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1e3 : 1.0)}] }
    {\*NAME_MAP*} { set section names }
    {\*PORTS*} { set section "" }
    {\*D_NET *} {
      set key [lindex $line 1]
      set current [string map {\\ ""} [expr {[dict exists $spef_names $key] ? [dict get $spef_names $key] : $key}]]
      if {[dict exists $nets $current]} { dict set resistance $current 0.0 } else { set current "" }
      set section ""
    }
    {\*RES*} { set section resistors }
    {\*END*} { set current "" }
    {\**} {
      if {$section eq "names"} {
        if {[llength $line] == 2} { dict set spef_names [lindex $line 0] [lindex $line 1] }
      } else {
        set section ""
      }
    }
    default {
      if {$current ne "" && $section eq "resistors" && [llength $line] == 4} {
        dict set resistance $current [expr {[dict get $resistance $current] + [lindex $line 3] * $units}]
      }
    }
  }
}
close $file

# SAMPLES
# Extracted capacitance is taken as the timer sees it, the coupling capacitors
# grounded at full value.
set signal_samples {}
set clock_samples {}
dict for {name net} $nets {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial] || ![dict exists $resistance $name]} continue
  set sample [list [routed_lengths $db_net] [$net wire_capacitance $corner max] [dict get $resistance $name] $net]
  if {[$db_net getSigType] eq "CLOCK"} { lappend clock_samples $sample } else { lappend signal_samples $sample }
}
set samples [concat $signal_samples $clock_samples]
puts "fit_layer_rc: $corner, [llength $signal_samples] signal and [llength $clock_samples] clock nets"

# LEAST SQUARES
# Returns the coefficients, their standard errors, R2 and the mean relative
# error over the samples.
proc least_squares {rows values} {
  set count [llength [lindex $rows 0]]
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} { set normal($i,$j) 0.0 }
    set normal($i,$count) 0.0
  }
  foreach row $rows value $values {
    for {set i 0} {$i < $count} {incr i} {
      for {set j 0} {$j < $count} {incr j} { set normal($i,$j) [expr {$normal($i,$j) + [lindex $row $i] * [lindex $row $j]}] }
      set normal($i,$count) [expr {$normal($i,$count) + [lindex $row $i] * $value}]
    }
  }
  # Gauss-Jordan with the identity alongside, for the covariance
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} { set normal($i,[expr {$count + 1 + $j}]) [expr {$i == $j ? 1.0 : 0.0}] }
  }
  set width [expr {2 * $count + 1}]
  for {set i 0} {$i < $count} {incr i} {
    set pivot $normal($i,$i)
    for {set j 0} {$j < $width} {incr j} { set normal($i,$j) [expr {$normal($i,$j) / $pivot}] }
    for {set k 0} {$k < $count} {incr k} {
      if {$k == $i} continue
      set factor $normal($k,$i)
      for {set j 0} {$j < $width} {incr j} { set normal($k,$j) [expr {$normal($k,$j) - $factor * $normal($i,$j)}] }
    }
  }
  set coefficients {}
  for {set i 0} {$i < $count} {incr i} { lappend coefficients $normal($i,$count) }

  set squares 0.0
  set spread 0.0
  set relative 0.0
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach row $rows value $values {
    set estimate 0.0
    foreach x $row coefficient $coefficients { set estimate [expr {$estimate + $x * $coefficient}] }
    set squares [expr {$squares + ($value - $estimate) ** 2}]
    set spread [expr {$spread + ($value - $mean) ** 2}]
    set relative [expr {$relative + abs($estimate - $value) / $value}]
  }
  set variance [expr {$squares / max(1, [llength $values] - $count)}]
  set errors {}
  for {set i 0} {$i < $count} {incr i} { lappend errors [expr {sqrt($variance * $normal($i,[expr {$count + 1 + $i}]))}] }
  return [list $coefficients $errors [expr {1.0 - $squares / $spread}] [expr {$relative / [llength $values]}]]
}

# PER-LAYER FIT
# Capacitance per um of each layer that carries wire on these nets, and
# resistance per um of each layer plus each cut that they use.
set totals [lrepeat [expr {[llength $layers] + [llength $cuts]}] 0.0]
foreach sample $samples {
  set totals [lmap total $totals amount [lindex $sample 0] { expr {$total + $amount} }]
}
set wire_columns {}
set cut_columns {}
foreach name [concat $layers $cuts] total $totals column [lsearch -all [concat $layers $cuts] *] {
  if {$total == 0} continue
  if {$name in $layers} { lappend wire_columns $column } else { lappend cut_columns $column }
}
set capacitance_rows {}
set resistance_rows {}
set capacitances {}
set resistances {}
foreach sample $samples {
  lassign $sample amounts capacitance net_resistance
  if {$capacitance <= 0 || $net_resistance <= 0} continue
  lappend capacitance_rows [lmap column $wire_columns { lindex $amounts $column }]
  lappend resistance_rows [lmap column [concat $wire_columns $cut_columns] { lindex $amounts $column }]
  lappend capacitances $capacitance
  lappend resistances $net_resistance
}
lassign [least_squares $capacitance_rows $capacitances] capacitance_fit capacitance_errors capacitance_r2 capacitance_mean
lassign [least_squares $resistance_rows $resistances] resistance_fit resistance_errors resistance_r2 resistance_mean

puts [format "%-6s %-8s %14s %12s %14s %12s" layer corner "C fF/um" "std error" "R ohm/um" "std error"]
foreach column $wire_columns index [lsearch -all $wire_columns *] {
  puts [format "%-6s %-8s %14.4f %12.4f %14.4f %12.4f" [lindex [concat $layers $cuts] $column] $corner \
    [expr {[lindex $capacitance_fit $index] * 1e15}] [expr {[lindex $capacitance_errors $index] * 1e15}] \
    [lindex $resistance_fit $index] [lindex $resistance_errors $index]]
}
foreach column $cut_columns index [lsearch -all $cut_columns *] {
  set index [expr {[llength $wire_columns] + $index}]
  puts [format "%-6s %-8s %14s %12s %14.4f %12.4f" [lindex [concat $layers $cuts] $column] $corner - - \
    [lindex $resistance_fit $index] [lindex $resistance_errors $index]]
}
puts [format "capacitance R2 %.4f, mean error %.1f%%; resistance R2 %.4f, mean error %.1f%% (%d nets)" \
  $capacitance_r2 [expr {$capacitance_mean * 100}] $resistance_r2 [expr {$resistance_mean * 100}] [llength $capacitances]]

# PLACEMENT FIT
# The Steiner length of each net is read back from a placement estimate with
# 1 fF/um, and one value per class is fitted to it, so that detours and
# coupling are folded in.
set_wire_rc -signal -resistance [sta::resistance_sta_ui 1.0] -capacitance [sta::capacitance_sta_ui 1e-15]
set_wire_rc -clock -resistance [sta::resistance_sta_ui 1.0] -capacitance [sta::capacitance_sta_ui 1e-15]
estimate_parasitics -placement
set wire_lines {}
foreach class {signal clock} class_samples [list $signal_samples $clock_samples] {
  set rows {}
  set class_capacitances {}
  set class_resistances {}
  foreach sample $class_samples {
    lassign $sample amounts capacitance net_resistance net
    set steiner [expr {[$net wire_capacitance $corner max] / 1e-15}]
    if {$steiner <= 0 || $capacitance <= 0 || $net_resistance <= 0} continue
    lappend rows [list $steiner]
    lappend class_capacitances $capacitance
    lappend class_resistances $net_resistance
  }
  lassign [least_squares $rows $class_capacitances] wire_capacitance - capacitance_r2 capacitance_mean
  lassign [least_squares $rows $class_resistances] wire_resistance - resistance_r2 resistance_mean
  puts [format "placement %-6s %-8s C %.4f fF/um (R2 %.3f, mean error %.1f%%), R %.4f ohm/um (R2 %.3f, mean error %.1f%%), %d nets" \
    $class $corner [expr {$wire_capacitance * 1e15}] $capacitance_r2 [expr {$capacitance_mean * 100}] \
    $wire_resistance $resistance_r2 [expr {$resistance_mean * 100}] [llength $rows]]
  lappend wire_lines [format "set_wire_rc -corner %s -%s -resistance %.4e -capacitance %.4e" $corner $class \
    [sta::resistance_sta_ui $wire_resistance] [sta::capacitance_sta_ui $wire_capacitance]]
}

# GLOBAL-ROUTE FIT
# The estimator joins every pin to the centre of its gcell, about 2.5 um of
# met1 a pin beyond the routed wire (run B12), so with the routed values its
# short nets read 60 to 80% high. Where the database keeps the guides that it
# was routed from, the capacitance per layer is fitted once more against the
# estimator's own lengths, read back one layer at a time. Resistance keeps the
# routed fit.
set route_capacitance $capacitance_fit
if {[grt::have_routes]} {
  set wire_layers [lmap column $wire_columns { lindex [concat $layers $cuts] $column }]
  set unit [sta::capacitance_sta_ui 1e-15]
  set route_rows [lrepeat [llength $capacitance_rows] {}]
  foreach layer $wire_layers {
    foreach other $wire_layers {
      set value [expr {$other eq $layer ? $unit : $unit * 1e-9}]
      set_layer_rc -corner $corner -layer $other -capacitance $value -resistance $value
    }
    estimate_parasitics -global_routing
    set index 0
    foreach sample $samples {
      lassign $sample amounts capacitance net_resistance net
      if {$capacitance <= 0 || $net_resistance <= 0} continue
      lset route_rows $index [concat [lindex $route_rows $index] [expr {[$net wire_capacitance $corner max] / 1e-15}]]
      incr index
    }
  }
  lassign [least_squares $route_rows $capacitances] route_capacitance route_errors route_r2 route_mean
  foreach layer $wire_layers value $route_capacitance error $route_errors {
    puts [format "global route %-6s %-8s C %.4f fF/um (std error %.4f)" $layer $corner [expr {$value * 1e15}] [expr {$error * 1e15}]]
  }
  puts [format "global route capacitance R2 %.4f, mean error %.1f%%" $route_r2 [expr {$route_mean * 100}]]
}

# LINES FOR LOAD_DESIGN
foreach column $wire_columns index [lsearch -all $wire_columns *] {
  puts [format "set_layer_rc -corner %s -layer %s -capacitance %.4e -resistance %.4e" $corner [lindex [concat $layers $cuts] $column] \
    [sta::capacitance_sta_ui [lindex $route_capacitance $index]] [sta::resistance_sta_ui [lindex $resistance_fit $index]]]
}
foreach column $cut_columns index [lsearch -all $cut_columns *] {
  puts [format "set_layer_rc -corner %s -via %s -resistance %.4e" $corner [lindex [concat $layers $cuts] $column] \
    [sta::resistance_sta_ui [lindex $resistance_fit [expr {[llength $wire_columns] + $index}]]]]
}
puts [join $wire_lines \n]
