{
  "top": "jre_bank",
  "files": [
    "rtl/jre_reset_sync.sv",
    "rtl/jre_sync.sv",
    "rtl/jre_clock_gate.sv",
    "rtl/jre_sram_256x64.sv",
    "rtl/jre_stage.sv",
    "rtl/jre_coalesce_buf.sv",
    "rtl/jre_flush.sv",
    "rtl/jre_apply.sv",
    "rtl/jre_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jre_tb",
    "files": [
      "rtl/jre_pkg.sv",
      "rtl/jre_ingress.sv",
      "rtl/jre_crc32c.sv",
      "rtl/jre_page_check.sv",
      "rtl/jre_dispatch.sv",
      "rtl/jre_replay_ctrl.sv",
      "rtl/jre_snapshot_writer.sv",
      "rtl/jre_evict_merge.sv",
      "rtl/jre_axi_master.sv",
      "rtl/jre_csr.sv",
      "rtl/jre_passthrough.sv",
      "rtl/jre_top.sv",
      "tb/jre_bench_pkg.sv",
      "tb/jre_stream_source.sv",
      "tb/jre_dram_model.sv",
      "tb/jre_axil_master.sv",
      "tb/jre_passthrough_check.sv",
      "tb/jre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": null,
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=latency +seed=3",
      "+test=torn +seed=4",
      "+test=snapshot +seed=5",
      "+test=wrerr +seed=6",
      "+test=regs +seed=7",
      "+test=reset_alone +seed=8",
      "+test=reset_together +seed=9",
      "+test=single_bank +seed=10",
      "+test=hot_page +seed=12"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "model/jre_ref.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jre_bank/config.mk",
    "sdc": [
      "constraints/jre_bank/func.sdc",
      "constraints/jre_bank/scan_ports.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
