{
  "top": "dds",
  "files": [
    "build/relu/src/rtl/dds_pkg.sv",
    "build/relu/src/rtl/dds_act_writer.sv",
    "build/relu/src/rtl/dds_axil.sv",
    "build/relu/src/rtl/dds_bank_array.sv",
    "build/relu/src/rtl/dds_bank_ram.sv",
    "build/relu/src/rtl/dds_coord.sv",
    "build/relu/src/rtl/dds_icg.sv",
    "build/relu/src/rtl/dds_gate_check.sv",
    "build/relu/src/rtl/dds_interp.sv",
    "build/relu/src/rtl/dds_job.sv",
    "build/relu/src/rtl/dds_mac.sv",
    "build/relu/src/rtl/dds_offset_ram.sv",
    "build/relu/src/rtl/dds_out_fifo.sv",
    "build/relu/src/rtl/dds_param_ram.sv",
    "build/relu/src/rtl/dds_prm_ingest.sv",
    "build/relu/src/rtl/dds_requant.sv",
    "build/relu/src/rtl/dds_reset.sv",
    "build/relu/src/rtl/dds_seq.sv",
    "build/relu/src/rtl/dds_window.sv",
    "build/relu/src/rtl/dds_xbar.sv",
    "build/relu/src/rtl/dds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "axi_clk",
      "period_ns": 1.36,
      "target_ns": 1.36
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dds_tb",
    "files": [
      "build/relu/src/tb/dds_tb_pkg.sv",
      "build/relu/src/tb/dds_tb_if.sv",
      "build/relu/src/tb/dds_bench.sv",
      "build/relu/src/tb/dds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=shapes,slots",
      "+test=arith,relu",
      "+test=backpressure",
      "+test=axil",
      "+test=params",
      "+test=core_reset",
      "+test=axi_reset,relu_reset",
      "+test=reset_start",
      "+test=crossings",
      "+test=workload",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dds_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
