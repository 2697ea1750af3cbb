{
  "top": "sandpiper_vws",
  "files": [
    "rtl/vws_pkg.sv",
    "rtl/sandpiper_vws.sv",
    "rtl/vws_bin.sv",
    "rtl/vws_clock_gate.sv",
    "rtl/vws_coalesce.sv",
    "rtl/vws_completion_cdc.sv",
    "rtl/vws_config.sv",
    "rtl/vws_drain.sv",
    "rtl/vws_extent_fifo.sv",
    "rtl/vws_extent_out.sv",
    "rtl/vws_extent_reader.sv",
    "rtl/vws_inflight.sv",
    "rtl/vws_joint_reset.sv",
    "rtl/vws_ingress.sv",
    "rtl/vws_merge.sv",
    "rtl/vws_occ.sv",
    "rtl/vws_regfile_fifo.sv",
    "rtl/vws_reset_pipe.sv",
    "rtl/vws_reset_sync.sv",
    "rtl/vws_secded_decode.sv",
    "rtl/vws_secded_encode.sv",
    "rtl/vws_sram_runbuf.sv",
    "rtl/vws_sram_store.sv",
    "rtl/vws_store.sv",
    "rtl/vws_store_free_list.sv",
    "rtl/vws_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "dev_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "port": "dev_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sandpiper_vws_tb",
    "files": [
      "tb/sandpiper_vws_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sequential +seed=2",
      "+test=one_bin +seed=3",
      "+test=resets +seed=4",
      "+test=reset_min +seed=5",
      "+test=reuse +seed=6",
      "+test=corners +seed=7",
      "+test=secded +seed=8",
      "+test=review +seed=9",
      "+test=capture +seed=10",
      "+test=boundary +seed=11",
      "+test=reset_spacing +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vws_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_page",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Case study for the description of fault tolerance techniques in VHDL"
    ]
  }
}
