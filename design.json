{
  "top": "toyon_tld",
  "files": [
    "rtl/tld_sync.sv",
    "rtl/tld_reset_sync.sv",
    "rtl/tld_clock_mux.sv",
    "rtl/tld_clock_gate.sv",
    "rtl/tld_sram_128x64.sv",
    "rtl/tld_flit_unpack.sv",
    "rtl/tld_header_decode.sv",
    "rtl/tld_addr_restore.sv",
    "rtl/tld_record_format.sv",
    "rtl/tld_direction.sv",
    "rtl/tld_tag_tracker.sv",
    "rtl/tld_latency_out.sv",
    "rtl/tld_ts_sync.sv",
    "rtl/tld_control.sv",
    "rtl/tld_region_enable.sv",
    "rtl/toyon_tld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ts_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "toyon_tld_tb",
    "files": [
      "model/tld_ref_model.sv",
      "tb/tld_tb_pkg.sv",
      "tb/toyon_tld_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=contention",
      "+test=tags",
      "+test=errors",
      "+test=framing",
      "+test=parity +sram_flip_row=21",
      "+test=resets",
      "+test=apb",
      "+test=model_cases",
      "+test=random +seed=1",
      "+test=random +seed=2 +ts_start=FFFFFFFFFC00"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tld_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}