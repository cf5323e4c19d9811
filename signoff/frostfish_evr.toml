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
# The chip feeds the grid only at the west and east ends of its met5 straps,
# but the block's pins run along the whole of each strap. The drop is
# therefore taken with feed points at both ends of every strap, half a strap
# width in from the die edge. Generated from 2_pdn.odb by
# scripts/power_sources.tcl (make power-sources); the straps follow
# CORE_WIDTH, CORE_HEIGHT, STRAP_WIDTH and STRAP_PITCH.
[power]
sources.VPWR = [
  ["met5", 0.800, 1697.280],
  ["met5", 3714.620, 1697.280],
  ["met5", 0.800, 1670.080],
  ["met5", 3714.620, 1670.080],
  ["met5", 0.800, 1642.880],
  ["met5", 3714.620, 1642.880],
  ["met5", 0.800, 1615.680],
  ["met5", 3714.620, 1615.680],
  ["met5", 0.800, 1588.480],
  ["met5", 3714.620, 1588.480],
  ["met5", 0.800, 1561.280],
  ["met5", 3714.620, 1561.280],
  ["met5", 0.800, 1534.080],
  ["met5", 3714.620, 1534.080],
  ["met5", 0.800, 1506.880],
  ["met5", 3714.620, 1506.880],
  ["met5", 0.800, 1479.680],
  ["met5", 3714.620, 1479.680],
  ["met5", 0.800, 1452.480],
  ["met5", 3714.620, 1452.480],
  ["met5", 0.800, 1425.280],
  ["met5", 3714.620, 1425.280],
  ["met5", 0.800, 1398.080],
  ["met5", 3714.620, 1398.080],
  ["met5", 0.800, 1370.880],
  ["met5", 3714.620, 1370.880],
  ["met5", 0.800, 1343.680],
  ["met5", 3714.620, 1343.680],
  ["met5", 0.800, 1316.480],
  ["met5", 3714.620, 1316.480],
  ["met5", 0.800, 1289.280],
  ["met5", 3714.620, 1289.280],
  ["met5", 0.800, 1262.080],
  ["met5", 3714.620, 1262.080],
  ["met5", 0.800, 1234.880],
  ["met5", 3714.620, 1234.880],
  ["met5", 0.800, 1207.680],
  ["met5", 3714.620, 1207.680],
  ["met5", 0.800, 1180.480],
  ["met5", 3714.620, 1180.480],
  ["met5", 0.800, 1153.280],
  ["met5", 3714.620, 1153.280],
  ["met5", 0.800, 1126.080],
  ["met5", 3714.620, 1126.080],
  ["met5", 0.800, 1098.880],
  ["met5", 3714.620, 1098.880],
  ["met5", 0.800, 1071.680],
  ["met5", 3714.620, 1071.680],
  ["met5", 0.800, 1044.480],
  ["met5", 3714.620, 1044.480],
  ["met5", 0.800, 1017.280],
  ["met5", 3714.620, 1017.280],
  ["met5", 0.800, 990.080],
  ["met5", 3714.620, 990.080],
  ["met5", 0.800, 962.880],
  ["met5", 3714.620, 962.880],
  ["met5", 0.800, 935.680],
  ["met5", 3714.620, 935.680],
  ["met5", 0.800, 908.480],
  ["met5", 3714.620, 908.480],
  ["met5", 0.800, 881.280],
  ["met5", 3714.620, 881.280],
  ["met5", 0.800, 854.080],
  ["met5", 3714.620, 854.080],
  ["met5", 0.800, 826.880],
  ["met5", 3714.620, 826.880],
  ["met5", 0.800, 799.680],
  ["met5", 3714.620, 799.680],
  ["met5", 0.800, 772.480],
  ["met5", 3714.620, 772.480],
  ["met5", 0.800, 745.280],
  ["met5", 3714.620, 745.280],
  ["met5", 0.800, 718.080],
  ["met5", 3714.620, 718.080],
  ["met5", 0.800, 690.880],
  ["met5", 3714.620, 690.880],
  ["met5", 0.800, 663.680],
  ["met5", 3714.620, 663.680],
  ["met5", 0.800, 636.480],
  ["met5", 3714.620, 636.480],
  ["met5", 0.800, 609.280],
  ["met5", 3714.620, 609.280],
  ["met5", 0.800, 582.080],
  ["met5", 3714.620, 582.080],
  ["met5", 0.800, 554.880],
  ["met5", 3714.620, 554.880],
  ["met5", 0.800, 527.680],
  ["met5", 3714.620, 527.680],
  ["met5", 0.800, 500.480],
  ["met5", 3714.620, 500.480],
  ["met5", 0.800, 473.280],
  ["met5", 3714.620, 473.280],
  ["met5", 0.800, 446.080],
  ["met5", 3714.620, 446.080],
  ["met5", 0.800, 418.880],
  ["met5", 3714.620, 418.880],
  ["met5", 0.800, 391.680],
  ["met5", 3714.620, 391.680],
  ["met5", 0.800, 364.480],
  ["met5", 3714.620, 364.480],
  ["met5", 0.800, 337.280],
  ["met5", 3714.620, 337.280],
  ["met5", 0.800, 310.080],
  ["met5", 3714.620, 310.080],
  ["met5", 0.800, 282.880],
  ["met5", 3714.620, 282.880],
  ["met5", 0.800, 255.680],
  ["met5", 3714.620, 255.680],
  ["met5", 0.800, 228.480],
  ["met5", 3714.620, 228.480],
  ["met5", 0.800, 201.280],
  ["met5", 3714.620, 201.280],
  ["met5", 0.800, 174.080],
  ["met5", 3714.620, 174.080],
  ["met5", 0.800, 146.880],
  ["met5", 3714.620, 146.880],
  ["met5", 0.800, 119.680],
  ["met5", 3714.620, 119.680],
  ["met5", 0.800, 92.480],
  ["met5", 3714.620, 92.480],
  ["met5", 0.800, 65.280],
  ["met5", 3714.620, 65.280],
  ["met5", 0.800, 38.080],
  ["met5", 3714.620, 38.080]
]
sources.VGND = [
  ["met5", 0.800, 1683.680],
  ["met5", 3714.620, 1683.680],
  ["met5", 0.800, 1656.480],
  ["met5", 3714.620, 1656.480],
  ["met5", 0.800, 1629.280],
  ["met5", 3714.620, 1629.280],
  ["met5", 0.800, 1602.080],
  ["met5", 3714.620, 1602.080],
  ["met5", 0.800, 1574.880],
  ["met5", 3714.620, 1574.880],
  ["met5", 0.800, 1547.680],
  ["met5", 3714.620, 1547.680],
  ["met5", 0.800, 1520.480],
  ["met5", 3714.620, 1520.480],
  ["met5", 0.800, 1493.280],
  ["met5", 3714.620, 1493.280],
  ["met5", 0.800, 1466.080],
  ["met5", 3714.620, 1466.080],
  ["met5", 0.800, 1438.880],
  ["met5", 3714.620, 1438.880],
  ["met5", 0.800, 1411.680],
  ["met5", 3714.620, 1411.680],
  ["met5", 0.800, 1384.480],
  ["met5", 3714.620, 1384.480],
  ["met5", 0.800, 1357.280],
  ["met5", 3714.620, 1357.280],
  ["met5", 0.800, 1330.080],
  ["met5", 3714.620, 1330.080],
  ["met5", 0.800, 1302.880],
  ["met5", 3714.620, 1302.880],
  ["met5", 0.800, 1275.680],
  ["met5", 3714.620, 1275.680],
  ["met5", 0.800, 1248.480],
  ["met5", 3714.620, 1248.480],
  ["met5", 0.800, 1221.280],
  ["met5", 3714.620, 1221.280],
  ["met5", 0.800, 1194.080],
  ["met5", 3714.620, 1194.080],
  ["met5", 0.800, 1166.880],
  ["met5", 3714.620, 1166.880],
  ["met5", 0.800, 1139.680],
  ["met5", 3714.620, 1139.680],
  ["met5", 0.800, 1112.480],
  ["met5", 3714.620, 1112.480],
  ["met5", 0.800, 1085.280],
  ["met5", 3714.620, 1085.280],
  ["met5", 0.800, 1058.080],
  ["met5", 3714.620, 1058.080],
  ["met5", 0.800, 1030.880],
  ["met5", 3714.620, 1030.880],
  ["met5", 0.800, 1003.680],
  ["met5", 3714.620, 1003.680],
  ["met5", 0.800, 976.480],
  ["met5", 3714.620, 976.480],
  ["met5", 0.800, 949.280],
  ["met5", 3714.620, 949.280],
  ["met5", 0.800, 922.080],
  ["met5", 3714.620, 922.080],
  ["met5", 0.800, 894.880],
  ["met5", 3714.620, 894.880],
  ["met5", 0.800, 867.680],
  ["met5", 3714.620, 867.680],
  ["met5", 0.800, 840.480],
  ["met5", 3714.620, 840.480],
  ["met5", 0.800, 813.280],
  ["met5", 3714.620, 813.280],
  ["met5", 0.800, 786.080],
  ["met5", 3714.620, 786.080],
  ["met5", 0.800, 758.880],
  ["met5", 3714.620, 758.880],
  ["met5", 0.800, 731.680],
  ["met5", 3714.620, 731.680],
  ["met5", 0.800, 704.480],
  ["met5", 3714.620, 704.480],
  ["met5", 0.800, 677.280],
  ["met5", 3714.620, 677.280],
  ["met5", 0.800, 650.080],
  ["met5", 3714.620, 650.080],
  ["met5", 0.800, 622.880],
  ["met5", 3714.620, 622.880],
  ["met5", 0.800, 595.680],
  ["met5", 3714.620, 595.680],
  ["met5", 0.800, 568.480],
  ["met5", 3714.620, 568.480],
  ["met5", 0.800, 541.280],
  ["met5", 3714.620, 541.280],
  ["met5", 0.800, 514.080],
  ["met5", 3714.620, 514.080],
  ["met5", 0.800, 486.880],
  ["met5", 3714.620, 486.880],
  ["met5", 0.800, 459.680],
  ["met5", 3714.620, 459.680],
  ["met5", 0.800, 432.480],
  ["met5", 3714.620, 432.480],
  ["met5", 0.800, 405.280],
  ["met5", 3714.620, 405.280],
  ["met5", 0.800, 378.080],
  ["met5", 3714.620, 378.080],
  ["met5", 0.800, 350.880],
  ["met5", 3714.620, 350.880],
  ["met5", 0.800, 323.680],
  ["met5", 3714.620, 323.680],
  ["met5", 0.800, 296.480],
  ["met5", 3714.620, 296.480],
  ["met5", 0.800, 269.280],
  ["met5", 3714.620, 269.280],
  ["met5", 0.800, 242.080],
  ["met5", 3714.620, 242.080],
  ["met5", 0.800, 214.880],
  ["met5", 3714.620, 214.880],
  ["met5", 0.800, 187.680],
  ["met5", 3714.620, 187.680],
  ["met5", 0.800, 160.480],
  ["met5", 3714.620, 160.480],
  ["met5", 0.800, 133.280],
  ["met5", 3714.620, 133.280],
  ["met5", 0.800, 106.080],
  ["met5", 3714.620, 106.080],
  ["met5", 0.800, 78.880],
  ["met5", 3714.620, 78.880],
  ["met5", 0.800, 51.680],
  ["met5", 3714.620, 51.680],
  ["met5", 0.800, 24.480],
  ["met5", 3714.620, 24.480]
]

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
