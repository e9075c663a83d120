{
  "top": "vsc_top",
  "files": [
    "rtl/vsc_pkg.sv",
    "rtl/vsc_sync.sv",
    "rtl/vsc_reset_sync.sv",
    "rtl/vsc_clock_gate.sv",
    "rtl/vsc_sram_64x64.sv",
    "rtl/vsc_bank*.sv",
    "rtl/vsc_lane_queue.sv",
    "rtl/vsc_desc_queue.sv",
    "rtl/vsc_unstripe.sv",
    "rtl/vsc_rotate.sv",
    "rtl/vsc_pack.sv",
    "rtl/vsc_distributor.sv",
    "rtl/vsc_column_reg.sv",
    "rtl/vsc_drain_arbiter.sv",
    "rtl/vsc_gather_stage.sv",
    "rtl/vsc_l2_port.sv",
    "rtl/vsc_counters.sv",
    "rtl/vsc_flush_control.sv",
    "rtl/vsc_revision_tie.sv",
    "rtl/vsc_ahb_slave.sv",
    "rtl/vsc_cfg_cdc.sv",
    "rtl/vsc_stat_cdc.sv",
    "rtl/vsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vsc_tb",
    "files": [
      "tb/vsc_tb_pkg.sv",
      "tb/vsc_tb_stream.sv",
      "tb/vsc_tb_l2.sv",
      "tb/vsc_tb_ahb.sv",
      "tb/vsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers,short_core_reset,credit_error_status",
      "+test=elements,residue_late,credit_drop_flush",
      "+test=strides",
      "+test=cam_full,lone_bytes",
      "+test=flush,flush_done",
      "+test=age_threshold,credit_after_drop",
      "+test=idle_bank,credit_full_grant",
      "+test=core_reset,credit_error_core_reset,core_reset_source",
      "+test=ahb_reset,l2_credit_reset,credit_overflow,credit_error_ahb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vsc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "vsc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/vsc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_in_beats_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Vector Extension proposal slides"
    ]
  }
}
