{
  "top": "bsp",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/axi_slave.sv",
    "rtl/config_regs.sv",
    "rtl/snapshot_in.sv",
    "rtl/lane.sv",
    "rtl/energy_unit.sv",
    "rtl/survivor_ranker.sv",
    "rtl/queue_regions.sv",
    "rtl/scheduler.sv",
    "rtl/codebook_fetch.sv",
    "rtl/stats_unit.sv",
    "rtl/command_out.sv",
    "rtl/bsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 26.04,
      "target_ns": 26.04
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsp_tb",
    "files": [
      "tb/bsp_model.sv",
      "tb/bsp_protocol_check.sv",
      "tb/bsp_stimulus.sv",
      "tb/bsp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers",
      "+test=snapshots",
      "+test=backpressure",
      "+test=resets",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/bsp_model.sv",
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
    "figure": "bench_updates_per_snapshot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
