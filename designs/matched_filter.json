{
  "top": "matched_filter",
  "files": [
    "rtl/filter_slice.sv",
    "rtl/matched_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4771,
      "target_ns": 8.4771
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pilot_scanner_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_mux.sv",
      "rtl/reset_mux.sv",
      "rtl/clock_reset.sv",
      "rtl/capture.sv",
      "rtl/sample_buffer.sv",
      "rtl/replay.sv",
      "rtl/pn_generator.sv",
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
      "rtl/pilot_scanner.sv",
      "tb/pilot_scanner_tb_pkg.sv",
      "tb/pilot_scanner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing +seed=2",
      "+test=queue +seed=3",
      "+test=resets_host +seed=4 +verilator+rand+reset+2",
      "+test=resets_core +seed=5 +verilator+rand+reset+2",
      "+test=pilots +seed=6",
      "+test=saturation +seed=7",
      "+test=pn_wrap +seed=8",
      "+test=strobe +seed=9",
      "+test=agc +seed=10",
      "+test=snapshots +seed=11"
    ],
    "instance": "dut.u_matched_filter"
  },
  "spec": "doc/interface.rst",
  "model": "model/search.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/matched_filter/config.mk",
    "sdc": [
      "constraints/matched_filter_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
