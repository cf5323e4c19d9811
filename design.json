{
  "top": "frostfish_evr",
  "files": [
    "rtl/evr_pkg.sv",
    "rtl/evr_sync.sv",
    "rtl/evr_reset_sync.sv",
    "rtl/evr_clock_gate.sv",
    "rtl/evr_clock_mux.sv",
    "rtl/evr_clock_buffer.sv",
    "rtl/evr_clock_or.sv",
    "rtl/evr_domain_bridge.sv",
    "rtl/evr_sram_bank.sv",
    "rtl/evr_fifo_writer.sv",
    "rtl/evr_fifo_reader.sv",
    "rtl/evr_channel_fifo.sv",
    "rtl/evr_row_sequencer.sv",
    "rtl/evr_priority_encoder.sv",
    "rtl/evr_extract_crossbar.sv",
    "rtl/evr_packer.sv",
    "rtl/evr_row_channel.sv",
    "rtl/evr_output_merger.sv",
    "rtl/evr_timestamp.sv",
    "rtl/evr_ring_node.sv",
    "rtl/evr_core_settings.sv",
    "rtl/evr_clock_control.sv",
    "rtl/frostfish_evr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fast_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "ref_clk",
      "period_ns": 41.667,
      "target_ns": 41.667
    },
    {
      "port": "link_clk",
      "period_ns": 10.667,
      "target_ns": 10.667
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frostfish_evr_tb",
    "files": [
      "model/evr_reference.sv",
      "tb/frostfish_evr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_switch",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_ring",
      "+test=full_frame",
      "+test=fifo_full",
      "+test=ring",
      "+test=low_reset",
      "+test=frame_start",
      "+test=pending",
      "+test=ring_core_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/evr_reference.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/frostfish_evr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FDDI Data Link Development"
    ]
  }
}