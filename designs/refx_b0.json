{
  "top": "refx",
  "files": [
    "build/b0/rtl/clock_gate.v",
    "build/b0/rtl/sync_bit.v",
    "build/b0/rtl/reset_sync.v",
    "build/b0/rtl/sram_data.v",
    "build/b0/rtl/sram_tag.v",
    "build/b0/rtl/needed_row.v",
    "build/b0/rtl/wait_queue.v",
    "build/b0/rtl/block_walker.v",
    "build/b0/rtl/return_path.v",
    "build/b0/rtl/write_intake.v",
    "build/b0/rtl/core_port.v",
    "build/b0/rtl/progress_gate.v",
    "build/b0/rtl/bank.v",
    "build/b0/rtl/bank_arbiter.v",
    "build/b0/rtl/bank_xbar.v",
    "build/b0/rtl/cdc_fifo.v",
    "build/b0/rtl/axi_reader.v",
    "build/b0/rtl/miss_unit.v",
    "build/b0/rtl/slot_table.v",
    "build/b0/rtl/scheduler.v",
    "build/b0/rtl/consumer_table.v",
    "build/b0/rtl/config_parser.v",
    "build/b0/rtl/status_regs.v",
    "build/b0/rtl/refx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "refx_tb",
    "files": [
      "tb/refx_model.sv",
      "tb/refx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +stepping=b0",
      "+test=latency,busy_bank,detour_wait +seed=2 +stepping=b0",
      "+test=misses +seed=3 +stepping=b0",
      "+test=misses,read_turns +seed=4 +stepping=b0",
      "+test=gate +seed=5 +stepping=b0",
      "+test=collide +seed=6 +stepping=b0",
      "+test=scheduler +seed=7 +stepping=b0",
      "+test=parser,protect_edge +seed=8 +stepping=b0",
      "+test=resets +seed=9 +stepping=b0",
      "+test=reset_sweep +seed=10 +stepping=b0",
      "+test=unpaired +seed=11 +stepping=b0",
      "+test=resets,redescribe +seed=12 +stepping=b0"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/interface.rst",
  "model": "tb/refx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/refx_func.sdc"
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
