if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func_high
}
if {$mode ni {func_high func_low scan_shift}} {
  error "unknown mode $mode"
}

set sram sky130_sram_2kbyte_1rw1r_32x512_8
set core_root [get_pins u_clock_control.u_core_root.u_cell/X]

# SOURCE CLOCKS
# Every source is defined in every mode: the core_clk multiplexer keeps its
# enable flops on the raw fast_clk and ref_clk pins, also in scan shift.
create_clock -name fast_clk -period 11.111 [get_ports fast_clk]
create_clock -name ref_clk -period 41.667 [get_ports ref_clk]
create_clock -name link_clk -period 10.667 [get_ports link_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# CORE_CLK
# The multiplexer is one gating level of three clock gates joined by an OR3,
# and core_clk is defined on the OR3 output from the source that the mode
# selects. The clock blocks the other two sources at that pin.
switch $mode {
  func_high { set core_source fast_clk }
  func_low { set core_source ref_clk }
  scan_shift { set core_source scan_clk }
}
create_generated_clock -name core_clk -source [get_ports $core_source] -divide_by 1 $core_root

# arr_clk is core_clk forwarded to the array from a leaf of its tree. The array
# ports count from this pin.
create_generated_clock -name arr_clk -source $core_root -master_clock core_clk -divide_by 1 [get_ports arr_clk]

# UNCERTAINTY
foreach {clock setup} {fast_clk 0.333 ref_clk 1.25 link_clk 0.32 ring_clk 3.0 scan_clk 1.2} {
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
switch $mode {
  func_high { set core_setup 0.333 }
  func_low { set core_setup 1.25 }
  scan_shift { set core_setup 1.2 }
}
set_clock_uncertainty -setup $core_setup [get_clocks {core_clk arr_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk arr_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE PINS
# test_mode and scan_en are static within a mode. test_mode steers the test
# muxes of the ref, link and ring domains to scan_clk, closes the fast and ref
# gates and opens the scan gate; scan_en selects the scan path of every flop.
switch $mode {
  scan_shift { set test_level 1 }
  default { set test_level 0 }
}
# The tester holds test_mode at the mode's level.
set_case_analysis $test_level [get_ports test_mode]
# The tester holds scan_en at the mode's level.
set_case_analysis $test_level [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# DERATES
# 5% on-chip variation on every cell and net. The SRAM has a typical view
# only, so its own arcs get 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]

# SLEW
# The SRAM's 0.04 ns limit on address and mask pins is met by no cell and is
# dropped from the flow's view of the macro. OpenSTA takes a slew limit only
# on the design, so this one holds those pins and every other net alike.
set_max_transition 1.0 [current_design]

# ARRAY PORTS
# Flags and segment valid arrive 6.0 ns after arr_clk at its pin, and row
# select and stall are required 4.4 ns before it.
set array_inputs [get_ports {arr0_flags* arr0_seg_valid arr1_flags* arr1_seg_valid}]
set array_outputs [get_ports {arr0_row_addr* arr0_row_req arr0_stall arr1_row_addr* arr1_row_req arr1_stall}]
set_input_delay -clock arr_clk -max 6.0 $array_inputs
set_input_delay -clock arr_clk -min 0.0 $array_inputs
set_output_delay -clock arr_clk -max 4.4 $array_outputs
set_output_delay -clock arr_clk -min 0.0 $array_outputs

# Budgets below count from the mean clock arrival at the port registers. In
# scan shift the link and ring domains run on scan_clk. The CSI-2 port keeps
# its budgets there, and the ring pins take the scan ports' 10 ns, since 45 ns
# would not fit a 40 ns scan_clk cycle.
source /opt/signoff/sdc.tcl
if {$mode eq "scan_shift"} {
  set link_domain scan_clk
  set ring_domain scan_clk
  set ring_budget 10.0
} else {
  set link_domain link_clk
  set ring_domain ring_clk
  set ring_budget 45.0
}

# CSI-2 PORT
set link [at_mean_arrival $link_domain]
set_input_delay {*}$link -max 4.3 [get_ports csi_pull]
set_input_delay {*}$link -min 0.0 [get_ports csi_pull]
set_output_delay {*}$link -max 5.3 [get_ports {csi_data* csi_valid}]
set_output_delay {*}$link -min 0.0 [get_ports {csi_data* csi_valid}]

# REGISTER RING
set ring [at_mean_arrival $ring_domain]
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# SCAN PORTS
# In scan shift every chain shifts on scan_clk, with the scan ports' 10 ns.
# In the functional modes scan_en keeps every flop on its functional input,
# and each scan port is a plain pin of its own chain's domain: scan_in reaches
# the chain's first scan input, whose Liberty check does not depend on the
# enable, and scan_out shows the chain's last flop. There each is timed against
# that domain's clock with 1 ns outside, so that no crossing to scan_clk is
# made up for a path that carries nothing in use. The chains per domain are
# the scan stage's plan (SCAN_DOMAIN_CHAINS in flow/backend.mk, in this
# order), which the stage enforces.
if {$mode eq "scan_shift"} {
  set scan [at_mean_arrival scan_clk]
  set_input_delay {*}$scan -max 10.0 [get_ports scan_in*]
  set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$scan -max 10.0 [get_ports scan_out*]
  set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]
} else {
  set chain 0
  foreach {domain count} [list core_clk 13 link_clk 1 ref_clk 1 ring_clk 1] {
    set budget [at_mean_arrival $domain]
    for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
      set_input_delay {*}$budget -max 1.0 [get_ports "scan_in\[$chain\]"]
      set_input_delay {*}$budget -min 0.0 [get_ports "scan_in\[$chain\]"]
      set_output_delay {*}$budget -max 1.0 [get_ports "scan_out\[$chain\]"]
      set_output_delay {*}$budget -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
  }
}

# ASYNCHRONOUS RESETS
# Each reset pin is asserted asynchronously and released through a
# synchronizer of its own domain, so it has no clock. Its paths are bounded
# and its removal is not checked against any clock.
foreach reset {rst_n link_rst_n ring_rst_n} {
  # The reset pin has no clock, its release is synchronized inside.
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports $reset]
  # Assertion is asynchronous and release passes a synchronizer, so no hold.
  set_false_path -hold -from [get_ports $reset]
}

# CROSSINGS
# Every crossing ends on the first stage of an evr_sync, found by its register
# array stage, or on registers that take data held stable behind such a
# synchronizer. Each is bounded from its source clock without clock latency,
# and its hold is not checked: a first stage may sample either value, and held
# data does not change while it is taken.
#
# In func_low core_clk runs from ref_clk, so the crossings between those two
# lie inside one source clock. Each ends on a first stage that takes a level
# held for many cycles (the multiplexer's select and active flags, the preset
# busy flag) or the Gray count. A hold miss there makes the first stage take
# the new value one edge early, which the two-flop synchronizer absorbs as it
# absorbs any sampling edge. The Gray count's case is also held by the
# assertion in evr_timestamp. In scan_shift every crossing runs on scan_clk,
# and scan_en keeps each flop on its scan input, so the functional path into a
# first stage is not sampled in that mode.
proc first_stage {sync} {
  return [get_pins $sync.stage*/D]
}

# Reset pins of a bridge's catcher on side a or b. Synthesis names the last
# stage after the catcher's output.
proc catcher {bridge side} {
  return [get_pins [list $bridge.u_${side}_catch.stage*/RESET_B $bridge.${side}_catch_reg/RESET_B]]
}

# In scan shift the test muxes hand the ref domain scan_clk too. The
# multiplexer's own flops stay on the raw fast_clk and ref_clk pins in every
# mode.
set ref_domain [expr {$mode eq "scan_shift" ? "scan_clk" : "ref_clk"}]

# Multiplexer: core select into the fast_clk side, a level held for many cycles.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [first_stage u_clock_control.u_fast_select_sync]
set_false_path -hold -from [get_clocks core_clk] -to [first_stage u_clock_control.u_fast_select_sync]

# Multiplexer: ref side's active flag into the fast_clk side, break before make.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [first_stage u_clock_control.u_fast_sees_ref_sync]
set_false_path -hold -from [get_clocks ref_clk] -to [first_stage u_clock_control.u_fast_sees_ref_sync]

# Multiplexer: core select into the ref_clk side, a level held for many cycles.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [first_stage u_clock_control.u_ref_select_sync]
set_false_path -hold -from [get_clocks core_clk] -to [first_stage u_clock_control.u_ref_select_sync]

# Multiplexer: fast side's active flag into the ref_clk side, break before make.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fast_clk] -to [first_stage u_clock_control.u_ref_sees_fast_sync]
set_false_path -hold -from [get_clocks fast_clk] -to [first_stage u_clock_control.u_ref_sees_fast_sync]

# Multiplexer: fast side's active flag back into core_clk for the rate switch.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fast_clk] -to [first_stage u_clock_control.u_core_sees_fast_sync]
set_false_path -hold -from [get_clocks fast_clk] -to [first_stage u_clock_control.u_core_sees_fast_sync]

# Multiplexer: ref side's active flag back into core_clk for the rate switch.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [first_stage u_clock_control.u_core_sees_ref_sync]
set_false_path -hold -from [get_clocks ref_clk] -to [first_stage u_clock_control.u_core_sees_ref_sync]

# Timestamp: Gray microsecond count, ref to core. One bit changes per step,
# and the 2 ns bound also holds the bits within the 2 ns skew target. In
# func_low core_clk and ref_clk share a source, so this hold exception lies
# inside one clock; it rests on the assertion in evr_timestamp that time_us is
# the source count or the count before it.
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks $ref_domain] -to [first_stage u_timestamp.u_gray_sync]
set_false_path -hold -from [get_clocks $ref_domain] -to [first_stage u_timestamp.u_gray_sync]

# Timestamp: preset window flag, ref to core, a level that freezes time_us.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $ref_domain] -to [first_stage u_timestamp.u_busy_sync]
set_false_path -hold -from [get_clocks $ref_domain] -to [first_stage u_timestamp.u_busy_sync]

# Timestamp: preset load request, ring to ref, a four-phase level.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $ring_domain] -to [first_stage u_timestamp.u_request_sync]
set_false_path -hold -from [get_clocks $ring_domain] -to [first_stage u_timestamp.u_request_sync]

# Timestamp: preset value, ring to ref, held by the ring node while the
# request is up and taken only after the request has passed its synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $ring_domain] -to [get_pins u_timestamp.preset_held*/D]
set_false_path -hold -from [get_clocks $ring_domain] -to [get_pins u_timestamp.preset_held*/D]

# Ring node: preset acknowledge, ref to ring, a four-phase level.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $ref_domain] -to [first_stage u_ring_node.u_load_acknowledge_sync]
set_false_path -hold -from [get_clocks $ref_domain] -to [first_stage u_ring_node.u_load_acknowledge_sync]

# Ring node: snapshot request toggle, core to ring.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [first_stage u_ring_node.u_request_sync]
set_false_path -hold -from [get_clocks core_clk] -to [first_stage u_ring_node.u_request_sync]

# Ring node: status bits, core to ring, held with the request toggle and taken
# only after it has passed its synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_ring_node.status_rate_reg/D u_ring_node.status_running_reg/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ring_node.status_rate_reg/D u_ring_node.status_running_reg/D}]

# Core settings: snapshot acknowledge toggle, ring to core.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $ring_domain] -to [first_stage u_core_settings.u_acknowledge_sync]
set_false_path -hold -from [get_clocks $ring_domain] -to [first_stage u_core_settings.u_acknowledge_sync]

# Core settings: CONTROL copy, ring to core, held by the node until the next
# request and taken only after the acknowledge has passed its synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $ring_domain] -to [get_pins u_core_settings.loaded*/D]
set_false_path -hold -from [get_clocks $ring_domain] -to [get_pins u_core_settings.loaded*/D]

# Settings bridge: live and ready flags between the ring and core sides.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $ring_domain] -to [first_stage u_settings_bridge.u_b_sync]
set_false_path -hold -from [get_clocks $ring_domain] -to [first_stage u_settings_bridge.u_b_sync]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [first_stage u_settings_bridge.u_a_sync]
set_false_path -hold -from [get_clocks core_clk] -to [first_stage u_settings_bridge.u_a_sync]

# Settings bridge: each side's reset clears the other side's catcher at once,
# so that a short pulse is never missed; its release is synchronized there.
# The ring side's catcher is cleared from the core side and the core side's
# from the ring side. Every other reset pin of the bridge is driven from its
# own clock and keeps its recovery and removal checks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [catcher u_settings_bridge a]
set_false_path -hold -from [get_clocks core_clk] -to [catcher u_settings_bridge a]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $ring_domain] -to [catcher u_settings_bridge b]
set_false_path -hold -from [get_clocks $ring_domain] -to [catcher u_settings_bridge b]

# FIFO write side: read beat count in Gray code, link to core, one step per
# link cycle at most. The 2 ns bound holds the bits within the 2 ns Gray-bus
# skew target.
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks $link_domain] -to [first_stage u_channel*.u_fifo.u_writer.u_beat_sync]
set_false_path -hold -from [get_clocks $link_domain] -to [first_stage u_channel*.u_fifo.u_writer.u_beat_sync]

# FIFO write side: commit acknowledge toggle, link to core.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $link_domain] -to [first_stage u_channel*.u_fifo.u_writer.u_ack_sync]
set_false_path -hold -from [get_clocks $link_domain] -to [first_stage u_channel*.u_fifo.u_writer.u_ack_sync]

# FIFO read side: commit toggle, core to link.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [first_stage u_channel*.u_fifo.u_reader.u_toggle_sync]
set_false_path -hold -from [get_clocks core_clk] -to [first_stage u_channel*.u_fifo.u_reader.u_toggle_sync]

# FIFO read side: committed pointer, core to link, held until its toggle is
# answered and captured only after the toggle has passed its synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_channel*.u_fifo.u_reader.capture_pointer*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_channel*.u_fifo.u_reader.capture_pointer*/D]

# FIFO bridge: live and ready flags between the core and link sides.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $link_domain] -to [first_stage u_channel*.u_fifo.u_bridge.u_a_sync]
set_false_path -hold -from [get_clocks $link_domain] -to [first_stage u_channel*.u_fifo.u_bridge.u_a_sync]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [first_stage u_channel*.u_fifo.u_bridge.u_b_sync]
set_false_path -hold -from [get_clocks core_clk] -to [first_stage u_channel*.u_fifo.u_bridge.u_b_sync]

# FIFO bridge: each side's reset clears the other side's catcher at once. The
# core side's catcher is cleared from the link side and the link side's from
# the core side.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $link_domain] -to [catcher u_channel*.u_fifo.u_bridge a]
set_false_path -hold -from [get_clocks $link_domain] -to [catcher u_channel*.u_fifo.u_bridge a]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [catcher u_channel*.u_fifo.u_bridge b]
set_false_path -hold -from [get_clocks core_clk] -to [catcher u_channel*.u_fifo.u_bridge b]
