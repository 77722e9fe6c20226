{
  "top": "aytos",
  "files": [
    "rtl/aytos_reset_sync.sv",
    "rtl/aytos_sync.sv",
    "rtl/aytos_sync_bus.sv",
    "rtl/aytos_clock_gate.sv",
    "rtl/aytos_clock_mux.sv",
    "rtl/aytos_sram_sp.sv",
    "rtl/aytos_sram_dp.sv",
    "rtl/aytos_aes.sv",
    "rtl/aytos_aes_sbox.sv",
    "rtl/aytos_async_fifo.sv",
    "rtl/aytos_context.sv",
    "rtl/aytos_crypt.sv",
    "rtl/aytos_egress.sv",
    "rtl/aytos_fbuf.sv",
    "rtl/aytos_ghash.sv",
    "rtl/aytos_ingress.sv",
    "rtl/aytos_mbist.sv",
    "rtl/aytos_mbist_compare.sv",
    "rtl/aytos_parser.sv",
    "rtl/aytos_ring.sv",
    "rtl/aytos_ring_core_side.sv",
    "rtl/aytos_verdict.sv",
    "rtl/aytos_core.sv",
    "rtl/aytos.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aytos_tb",
    "files": [
      "tb/aytos_tb_reference.sv",
      "tb/aytos_tb_common.sv",
      "tb/aytos_tb_model.sv",
      "tb/aytos_tb_host.sv",
      "tb/aytos_tb_ring.sv",
      "tb/aytos_tb_traffic.sv",
      "tb/aytos_tb_faults.sv",
      "tb/aytos_tb_resets.sv",
      "tb/aytos_tb_bist.sv",
      "tb/aytos_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=errors",
      "+test=keyload",
      "+test=commands",
      "+test=resets",
      "+test=backpressure",
      "+test=bist",
      "+test=xcheck"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aytos_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
