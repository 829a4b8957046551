{
  "top": "htt_tunnel",
  "files": [
    "rtl/htt_sync.sv",
    "rtl/htt_reset_sync.sv",
    "rtl/htt_clock_gate.sv",
    "rtl/htt_sram_512x32.sv",
    "rtl/htt_sram_256x32.sv",
    "rtl/htt_apb.sv",
    "rtl/htt_regs.sv",
    "rtl/htt_window_match.sv",
    "rtl/htt_rx.sv",
    "rtl/htt_brx.sv",
    "rtl/htt_order.sv",
    "rtl/htt_queue.sv",
    "rtl/htt_tx.sv",
    "rtl/htt_databuf.sv",
    "rtl/htt_databuf_br.sv",
    "rtl/htt_tags.sv",
    "rtl/htt_tunnel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htt_tunnel_tb",
    "files": [
      "model/htt_model.sv",
      "tb/htt_tunnel_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=arbitration",
      "+test=ordering",
      "+test=tags",
      "+test=guard",
      "+test=apb_reset",
      "+test=registers",
      "+test=random",
      "+test=random +seed=2",
      "+test=port_faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/htt_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
