{
  "top": "lepus_rdp",
  "files": [
    "build/eco4/rtl/rdp_clock_gate.sv",
    "build/eco4/rtl/rdp_gated_register.sv",
    "build/eco4/rtl/rdp_sync.sv",
    "build/eco4/rtl/rdp_reset_sync.sv",
    "build/eco4/rtl/rdp_sram.sv",
    "build/eco4/rtl/rdp_rank_store.sv",
    "build/eco4/rtl/rdp_edge_detect.sv",
    "build/eco4/rtl/rdp_preamble.sv",
    "build/eco4/rtl/rdp_phase_loop.sv",
    "build/eco4/rtl/rdp_align.sv",
    "build/eco4/rtl/rdp_subch.sv",
    "build/eco4/rtl/rdp_cdc_handshake.sv",
    "build/eco4/rtl/rdp_apb_if.sv",
    "build/eco4/rtl/rdp_subch_regs.sv",
    "build/eco4/rtl/rdp_read_decode.sv",
    "build/eco4/rtl/lepus_rdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dfi",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dfi_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lepus_rdp_tb",
    "files": [
      "model/fakeram7_64x256.sv",
      "model/rdp_model_pkg.sv",
      "tb/rdp_plant_pkg.sv",
      "tb/rdp_bench_pkg.sv",
      "tb/lepus_rdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rank_switch",
      "+test=tracking",
      "+test=wrap",
      "+test=dfi_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overflow",
      "+test=apb_reset_short +cases=pulse4",
      "+test=drain_landing +cases=short"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rdp_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "rdp_subch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lepus_rdp/settings.tcl",
    "sdc": [
      "constraints/lepus_rdp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
