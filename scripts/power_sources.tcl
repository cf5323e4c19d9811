set db_file $::env(PLACED_DB)
if {![file exists $db_file]} {
  puts "FAIL missing $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set die [$block getDieArea]
set to_um [expr {1.0 / [$block getDefUnits]}]

# STRAP ENDS
# The block is fed only where its met5 straps meet the west and east die
# edges. Each strap gets a feed point at both ends, half a strap width in
# from the edge, so that the drop is measured as the chip's grid will feed it.
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "FAIL no net $net_name"
    exit 1
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
      set half [expr {([$box yMax] - [$box yMin]) / 2}]
      set y [expr {([$box yMin] + $half) * $to_um}]
      lappend points [format {["met5", %.3f, %.3f]} [expr {([$box xMin] + $half) * $to_um}] $y]
      lappend points [format {["met5", %.3f, %.3f]} [expr {([$box xMax] - $half) * $to_um}] $y]
    }
  }
  if {[llength $points] < 4} {
    puts "FAIL $net_name: [expr {[llength $points] / 2}] met5 straps from edge to edge"
    exit 1
  }
  puts "note: $net_name [expr {[llength $points] / 2}] straps"
  set sources($net_name) $points
}

# One short line a puts: a long string from openroad's puts came out garbled.
puts "\[power\]"
foreach net_name {VPWR VGND} {
  puts "sources.$net_name = \["
  set last [lindex $sources($net_name) end]
  foreach point [lrange $sources($net_name) 0 end-1] {
    puts "  $point,"
  }
  puts "  $last"
  puts "\]"
}
