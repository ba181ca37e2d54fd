{
  "top": "pilot_scanner",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/dual_adc.sv",
    "rtl/capture.sv",
    "rtl/sample_buffer.sv",
    "rtl/replay.sv",
    "rtl/pn_generator.sv",
    "rtl/filter_slice.sv",
    "rtl/matched_filter.sv",
    "rtl/psum_bank.sv",
    "rtl/energy_store.sv",
    "rtl/accumulator.sv",
    "rtl/sorter.sv",
    "rtl/search_control.sv",
    "rtl/async_fifo.sv",
    "rtl/link_receiver.sv",
    "rtl/link_transmitter.sv",
    "rtl/packet_parser.sv",
    "rtl/report_builder.sv",
    "rtl/revision_id.sv",
    "rtl/packet_unit.sv",
    "rtl/pilot_scanner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4771,
      "target_ns": 8.4771
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pilot_scanner_tb",
    "files": [
      "tb/pilot_scanner_tb_pkg.sv",
      "tb/pilot_scanner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=idle_link +seed=13",
      "+test=capture_idle +seed=14",
      "+test=power_up +seed=15 +verilator+rand+reset+2",
      "+test=reset_cycles +seed=16 +verilator+rand+reset+2",
      "+test=host_clear +seed=17",
      "+test=host_clear +seed=19 +verilator+rand+reset+2",
      "+test=strobe_idle +seed=18"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/search.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "dual_adc",
    "matched_filter"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pilot_scanner/config.mk",
    "sdc": [
      "constraints/pilot_scanner_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
