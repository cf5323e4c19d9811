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

# SCAN PORTS IN THE FUNCTIONAL MODES
# The locked scan budgets hold in scan shift. In the functional modes scan_en
# is low and the SDC times each scan port against its own chain's clock, with
# 1 ns outside the block.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_high", "func_low"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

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

# CROSSINGS
# In scan shift every domain but the core_clk multiplexer's own flip-flops runs
# on scan_clk, and each reset follows its pin past its synchronizer.
[[crossing]]
scheme = "other"
from = ["link_rst_n", "ring_rst_n", "rst_n"]
modes = ["scan_shift"]
reason = "in scan shift each reset bypasses its synchronizer so that the tester controls it, and the tester holds it inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["select_fast_reg", "snapshot_acknowledge_reg", "snapshot_request_reg", "time_load_acknowledge_reg", "time_load_request_reg", "u_channel*.u_fifo.beat_gray[*]_reg", "u_channel*.u_fifo.commit_ack_reg", "u_channel*.u_fifo.commit_toggle_reg", "u_channel*.u_fifo.u_bridge.a_echo_reg", "u_channel*.u_fifo.u_bridge.a_ready_reg", "u_channel*.u_fifo.u_bridge.b_echo_reg", "u_channel*.u_fifo.u_bridge.b_ready_reg", "u_clock_control.fast_active_reg", "u_clock_control.ref_active_reg", "u_settings_bridge.a_echo_reg", "u_settings_bridge.a_ready_reg", "u_settings_bridge.b_echo_reg", "u_settings_bridge.b_ready_reg", "u_timestamp.count[31]_reg", "u_timestamp.gray[*]_reg", "u_timestamp.preset_busy_reg"]
reason = "levels, toggles and Gray counts, each into a two-stage evr_sync: the clock multiplexer's select and active flags, the snapshot and preset handshakes, the FIFO commit toggle, its acknowledge and the Gray beat count, the reset bridges' ready and echo flags, and the timestamp's Gray count, whose top bit synthesis shares with the binary count"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_control.u_fast_reset.stage[*]_reg", "u_core_reset.stage[*]_reg", "u_ref_reset.stage[*]_reg"]
modes = ["func_high", "func_low"]
reason = "rst_n is asserted asynchronously and released through a synchronizer in each of its domains"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset.stage[*]_reg"]
modes = ["func_high", "func_low"]
reason = "link_rst_n is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage[*]_reg"]
modes = ["func_high", "func_low"]
reason = "ring_rst_n is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]_reg", "u_link_reset.stage[1]_reg", "u_ring_reset.stage[1]_reg"]
modes = ["func_high", "func_low"]
reason = "each reset bridge catches the other side's reset asynchronously in a reset synchronizer of its own clock"

[[crossing]]
scheme = "qualified"
from = ["time_preset[*]_reg"]
to = ["u_timestamp.preset_held[*]_reg"]
reason = "the preset is held by the ring node while its load request is up and is taken only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["snapshot_status[*]_reg"]
to = ["u_ring_node.status_rate_reg", "u_ring_node.status_running_reg"]
reason = "the core's status is held with its snapshot request toggle and taken only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["snapshot_control[*]_reg"]
to = ["u_core_settings.loaded[*]_reg"]
reason = "the CONTROL copy is held by the ring node until the next request and taken only after its acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_channel*.u_fifo.held_pointer[*]_reg"]
to = ["u_channel*.u_fifo.u_reader.capture_pointer[*]_reg"]
reason = "the commit pointer is held until its toggle is answered and captured only after the toggle has passed its synchronizer"
