{
  "top": "qpe",
  "files": [
    "rtl/qpe_pkg.sv",
    "rtl/qpe_rx_pkg.sv",
    "rtl/qpe_cpl_pkg.sv",
    "rtl/qpe_sram_256x64.sv",
    "rtl/qpe_sram_256x128.sv",
    "rtl/qpe_sram_128x64.sv",
    "rtl/qpe_sram_64x256.sv",
    "rtl/qpe_clock_gate.sv",
    "rtl/qpe_reset_sync.sv",
    "rtl/qpe_ctx_lane.sv",
    "rtl/qpe_ctx_pipe.sv",
    "rtl/qpe_rx_match.sv",
    "rtl/qpe_wqe_fetch.sv",
    "rtl/qpe_wqe_cache.sv",
    "rtl/qpe_error_flush.sv",
    "rtl/qpe_rx_path.sv",
    "rtl/qpe_cpl_order.sv",
    "rtl/qpe_sq_order.sv",
    "rtl/qpe_cqe_writer.sv",
    "rtl/qpe_cpl_path.sv",
    "rtl/qpe_desc_ingress.sv",
    "rtl/qpe_axi_master.sv",
    "rtl/qpe_cfg_axil.sv",
    "rtl/qpe_passthru.sv",
    "rtl/qpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "pt_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qpe_tb",
    "files": [
      "tb/qpe_tb_pkg.sv",
      "tb/qpe_tb_offload.sv",
      "tb/qpe_tb_doorbell.sv",
      "tb/qpe_tb_dma.sv",
      "tb/qpe_tb_host.sv",
      "tb/qpe_tb_axil.sv",
      "tb/qpe_tb_passthru.sv",
      "tb/qpe_tb_scoreboard.sv",
      "tb/qpe_tb_protocol.sv",
      "tb/qpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=dr1_credits",
      "+test=dr2_slots",
      "+test=dr3_write_send",
      "+test=dr4_pool",
      "+test=dr6_flush",
      "+test=dr8_resets",
      "+test=dr10_arbitration",
      "+test=cq_overflow",
      "+test=passthru",
      "+test=dr16_send_flush"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qpe_func.sdc"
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
