yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set slow_lib $::env(LIB_SLOW)
set sram $::env(SRAM_NAME)

# KIT CELLS AND MACROS
# The wrappers instantiate kit cells by name. The SRAM is read from a stub that
# keeps the model's parameters, so it stays a black box.
read_liberty -lib $slow_lib

# ELABORATION
# Paths in the file list count from the repository root, or else from the list's own folder.
set filelist $::env(RTL_FILELIST)
set list_option -F
foreach line [split [read [open $filelist]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "/*" $line] || [string match "+*" $line] || [string match "-*" $line]} continue
  if {[file exists $line]} { set list_option -f }
  break
}
read_slang -v $::env(SRAM_STUB) {*}$list_option $filelist --top $design -G SLOTS=$::env(SLOTS) --ignore-timing --ignore-initial
hierarchy -check -top $design

# Assertions serve simulation only.
chformal -remove
delete {t:$print}

# DUPLICATED REGISTERS
# The RTL copies a few heavily loaded select registers and marks them keep.
# Their flip-flops are split to single bits and kept here, or synthesis merges
# the copies back into one register with the whole load.
yosys proc
splitcells w:* a:keep %i %ci1 r:CLK_POLARITY %i
setattr -set keep 1 w:* a:keep %i %ci1 r:CLK_POLARITY %i

# GENERIC SYNTHESIS
synth -top $design -flatten -run :fine
synth -top $design -run fine:check
opt -purge

# REGISTER NAMES
# Split buses and name flops after their RTL registers, so that equivalence
# and the crossing constraints can find them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }
dfflibmap -liberty $slow_lib {*}$dont_use
opt
abc -liberty $slow_lib -D $::env(ABC_DELAY_PS) {*}$dont_use
opt_clean -purge

# CONSTANTS AND ASSIGNMENTS
setundef -zero
hilomap -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(ASSIGN_BUFFER)
opt_clean -purge

# The SRAM's model parameters, VERBOSE that the RTL sets among them, are no part
# of the macro, and the netlist readers reject parameters on a cell.
setparam -unset VERBOSE -unset NUM_WMASKS -unset DATA_WIDTH -unset ADDR_WIDTH -unset RAM_DEPTH -unset DELAY -unset T_HOLD t:$sram
check -assert
select -assert-none {t:$*}

tee -o $build/reports/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
