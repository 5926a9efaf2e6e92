{
  "top": "refx",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/c0/sram_data.v",
    "rtl/c0/sram_tag.v",
    "rtl/needed_row.v",
    "rtl/c0/wait_queue.v",
    "rtl/c0/block_walker.v",
    "rtl/c0/return_path.v",
    "rtl/c0/write_intake.v",
    "rtl/c0/core_port.v",
    "rtl/c0/progress_gate.v",
    "rtl/c0/bank.v",
    "rtl/c0/bank_arbiter.v",
    "rtl/bank_xbar.v",
    "rtl/cdc_fifo.v",
    "rtl/axi_reader.v",
    "rtl/c0/miss_unit.v",
    "rtl/c0/slot_table.v",
    "rtl/c0/scheduler.v",
    "rtl/c0/consumer_table.v",
    "rtl/config_parser.v",
    "rtl/c0/status_regs.v",
    "rtl/c0/refx.v"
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
