include = "signoff/frostfish_evr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/frostfish_evr/1_synth.v"
odb = "build/frostfish_evr/6_final.odb"
gds = "build/frostfish_evr/6_final.gds"

# MODES
# One SDC for all three modes; it reads SIGNOFF_MODE.
[[mode]]
name = "func_high"
sdc = ["constraints/frostfish_evr.sdc"]

[[mode]]
name = "func_low"
sdc = ["constraints/frostfish_evr.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/frostfish_evr.sdc"]

# PORTS IN SCAN SHIFT
# The locked budgets cover the functional modes. The SDC keeps them in scan
# shift, against arr_clk and scan_clk, with 10 ns on the ring pins.
[[timing.port]]
name = ["arr0_*", "arr1_*"]
modes = ["scan_shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["csi_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
# The flow's run-time copy of the LEF, with antenna gate area on every input.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/frostfish_evr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM's 0.04 ns slew limit on address and mask pins is met by no kit cell; the SDC's 1.0 ns design limit holds them"

# SCAN
# Mux-D scan flops replace the RTL's flops after synthesis; chains are stitched
# by location after placement and drive scan_out, which the RTL ties low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are done in the layout flow"

# POWER
# The grid is fed only at its met5 pins on the west and east edges, which are
# the block's supply pins, so no other source is given.
