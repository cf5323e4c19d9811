set sram $::env(SRAM_NAME)
set views $::env(VIEW_DIR)
file mkdir $views

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# LEF WITH ANTENNA DATA
# The kit's LEF has no gate area, so the router would never protect nets into
# the macro. Every input pin gets the area of a small gate.
set lef {}
foreach line [split [slurp $::env(SRAM_LEF)] "\n"] {
  lappend lef $line
  if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
    lappend lef "${indent}ANTENNAGATEAREA 0.06 ;"
  }
}
spill $views/$sram.lef [join $lef "\n"]

# TYPICAL LIBERTY WITHOUT THE PIN SLEW LIMIT
# The 0.04 ns limit on address and mask pins is met by no kit cell. The SDC
# sets the limit that the flow repairs to instead.
set lib {}
set bus ""
foreach line [split [slurp $::env(SRAM_LIB)] "\n"] {
  regexp {^\s*bus\((\w+)\)} $line -> bus
  if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line] && [regexp {^(addr0|addr1|wmask0)$} $bus]} continue
  lappend lib $line
}
spill $views/${sram}_TT_1p8V_25C.lib [join $lib "\n"]

# BLACK BOX FOR SYNTHESIS
# The model's header and port declarations only, with its parameters, so that
# the instances' parameter overrides elaborate.
set stub [list "(* blackbox *)"]
foreach line [split [slurp $::env(SRAM_VERILOG)] "\n"] {
  if {[regexp {^\s*(reg|always|initial|wire)\y} $line]} break
  lappend stub $line
}
lappend stub "endmodule"
spill $views/${sram}_stub.v [join $stub "\n"]\n
