rtl/evr_pkg.sv
rtl/evr_sync.sv
rtl/evr_reset_sync.sv
rtl/evr_clock_gate.sv
rtl/evr_clock_mux.sv
rtl/evr_clock_buffer.sv
rtl/evr_clock_or.sv
rtl/evr_domain_bridge.sv
rtl/evr_sram_bank.sv
rtl/evr_fifo_writer.sv
rtl/evr_fifo_reader.sv
rtl/evr_channel_fifo.sv
rtl/evr_row_sequencer.sv
rtl/evr_priority_encoder.sv
rtl/evr_extract_crossbar.sv
rtl/evr_packer.sv
rtl/evr_row_channel.sv
rtl/evr_output_merger.sv
rtl/evr_timestamp.sv
rtl/evr_ring_node.sv
rtl/evr_core_settings.sv
rtl/evr_clock_control.sv
rtl/frostfish_evr.sv
