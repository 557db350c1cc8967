{
  "top": "dds",
  "files": [
    "rtl/dds_pkg.sv",
    "rtl/dds_act_writer.sv",
    "rtl/dds_axil.sv",
    "rtl/dds_bank_array.sv",
    "rtl/dds_bank_ram.sv",
    "rtl/dds_coord.sv",
    "rtl/dds_icg.sv",
    "rtl/dds_gate_check.sv",
    "rtl/dds_id_version.sv",
    "rtl/dds_interp.sv",
    "rtl/dds_job.sv",
    "rtl/dds_mac.sv",
    "rtl/dds_offset_ram.sv",
    "rtl/dds_out_fifo.sv",
    "rtl/dds_param_ram.sv",
    "rtl/dds_prm_ingest.sv",
    "rtl/dds_requant.sv",
    "rtl/dds_reset.sv",
    "rtl/dds_seq.sv",
    "rtl/dds_window.sv",
    "rtl/dds_xbar.sv",
    "rtl/dds.sv"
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
      "tb/dds_tb_pkg.sv",
      "tb/dds_tb_if.sv",
      "tb/dds_bench.sv",
      "tb/dds_tb.sv"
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
