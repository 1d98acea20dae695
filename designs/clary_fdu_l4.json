{
  "top": "clary_fdu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/regfile_64x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/res_in.sv",
    "rtl/xform.sv",
    "rtl/snap_store.sv",
    "rtl/rate_prep.sv",
    "rtl/lane.sv",
    "rtl/decide.sv",
    "rtl/lvl_out.sv",
    "rtl/ring.sv",
    "rtl/pass_through.sv",
    "rtl/clary_fdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "clary_fdu_tb",
    "files": [
      "tb/clary_fdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stall_offsets",
      "+test=gaps",
      "+test=reuse",
      "+test=corner_cases",
      "+test=dense",
      "+test=reload",
      "+test=snapshot_holds",
      "+test=waiting_receiver"
    ],
    "defines": [
      "CLARY_FDU_LANES=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "CLARY_FDU_LANES=4"
  ]
}
