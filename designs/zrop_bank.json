{
  "top": "zrop_bank",
  "files": [
    "rtl/zrop_pkg.sv",
    "rtl/zrop_bank.sv",
    "rtl/zrop_bank_issue.sv",
    "rtl/zrop_bank_rmw.sv",
    "rtl/zrop_check_start.sv",
    "rtl/zrop_clock_gate.sv",
    "rtl/zrop_conflict_queue.sv",
    "rtl/zrop_skid.sv",
    "rtl/zrop_sram_2p128x64.sv",
    "rtl/zrop_valid_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zrop_tb",
    "files": [
      "rtl/zrop.sv",
      "rtl/zrop_cdc_handshake.sv",
      "rtl/zrop_coalescer.sv",
      "rtl/zrop_ingress.sv",
      "rtl/zrop_readout.sv",
      "rtl/zrop_readout_slice.sv",
      "rtl/zrop_regs.sv",
      "rtl/zrop_reset_sync.sv",
      "rtl/zrop_ring_node.sv",
      "rtl/zrop_rr_arbiter.sv",
      "rtl/zrop_station.sv",
      "rtl/zrop_sync2.sv",
      "rtl/zrop_tile_ctrl.sv",
      "rtl/zrop_xbar.sv",
      "tb/zrop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=7 +jitter=25",
      "+test=ties",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=tags",
      "+test=hazards",
      "+test=mixed +seed=3 +jitter=10",
      "+test=dense +seed=11 +jitter=15",
      "+test=bank"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zrop_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zrop_bank/config.mk",
    "sdc": [
      "constraints/zrop_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
