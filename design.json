{
  "top": "dalhart_acq",
  "files": [
    "rtl/clk_gate.v",
    "rtl/clk_mux.v",
    "rtl/sync_bit.v",
    "rtl/rst_sync.v",
    "rtl/sram_sp_512x64.v",
    "rtl/sram_dp_512x32.v",
    "rtl/mbist_collar_sp.v",
    "rtl/mbist_collar_dp.v",
    "rtl/mbist.v",
    "rtl/clk_rst.v",
    "rtl/smp_capture.v",
    "rtl/spi_slave.v",
    "rtl/regs.v",
    "rtl/rpt_port.v",
    "rtl/seg_buffer.v",
    "rtl/code_gen.v",
    "rtl/mf.v",
    "rtl/rotator.v",
    "rtl/combiner.v",
    "rtl/peak.v",
    "rtl/acq_core.v",
    "rtl/dalhart_acq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_smp",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "clk_spi",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "tb_dalhart_acq",
    "files": [
      "tb/tb_dalhart_acq.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets,soft_report,rst_pulse",
      "+test=spi,code_parts",
      "+test=bist",
      "+test=pairs",
      "+test=saturation",
      "+test=codeload",
      "+test=abort,smp_pulse,abort_order",
      "+test=short",
      "+test=align",
      "+test=rounding,phase_edge",
      "+test=stop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
