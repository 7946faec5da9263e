{
  "top": "cce",
  "files": [
    "rtl/cce_sync.sv",
    "rtl/cce_reset_sync.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_reset_check.sv",
    "rtl/cce_sram_64x256.sv",
    "rtl/cce_sram_64x28.sv",
    "rtl/cce_output_buffer.sv",
    "rtl/cce_column_buffer.sv",
    "rtl/cce_pipe_in.sv",
    "rtl/cce_pass1.sv",
    "rtl/cce_pass2.sv",
    "rtl/cce_packer.sv",
    "rtl/cce_sector_out.sv",
    "rtl/cce_pipe.sv",
    "rtl/cce_dist.sv",
    "rtl/cce_merge_landing.sv",
    "rtl/cce_merge_column.sv",
    "rtl/cce_merge.sv",
    "rtl/cce_tag_merge.sv",
    "rtl/cce_regs.sv",
    "rtl/cce_ahb_core.sv",
    "rtl/cce_ahb.sv",
    "rtl/cce.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeram7_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cce_tb",
    "files": [
      "tb/cce_tb_pkg.sv",
      "tb/cce_ahb_master.sv",
      "tb/cce_scoreboard.sv",
      "tb/cce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=allraw",
      "+test=backpressure,ready_head,full_stall",
      "+test=ahb",
      "+test=core_reset,merge_reset",
      "+test=fabric_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossing_reset +seed=5",
      "+test=framing",
      "+test=channels,tag_last_first",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "cce_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_tiles_per_32_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
