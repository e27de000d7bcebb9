{
  "top": "ldpc_decoder",
  "files": [
    "rtl/ldpc_sync2.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_sram_256x32.sv",
    "rtl/ldpc_sram_512x32.sv",
    "rtl/ldpc_post_store.sv",
    "rtl/ldpc_msg_store.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_regfile.sv",
    "rtl/ldpc_lane.sv",
    "rtl/ldpc_lanes.sv",
    "rtl/ldpc_buffers.sv",
    "rtl/ldpc_early_stop.sv",
    "rtl/ldpc_writeback.sv",
    "rtl/ldpc_issue.sv",
    "rtl/ldpc_loader.sv",
    "rtl/ldpc_unloader.sv",
    "rtl/ldpc_dec_regs.sv",
    "rtl/ldpc_ahb_regs.sv",
    "rtl/ldpc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "dec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": [
      "tb/ldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=z27",
      "+test=z54",
      "+test=split",
      "+test=early",
      "+test=scoreboard",
      "+test=backpressure",
      "+test=ahb",
      "+test=dec_reset",
      "+test=h_reset",
      "+test=offset0",
      "+test=mixed_z"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE Std 802.11, LDPC codes (clause on LDPC parity-check matrices)"
    ]
  }
}
