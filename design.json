{
  "top": "refx",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/sram_data.v",
    "rtl/sram_tag.v",
    "rtl/needed_row.v",
    "rtl/wait_queue.v",
    "rtl/block_walker.v",
    "rtl/return_path.v",
    "rtl/write_intake.v",
    "rtl/core_port.v",
    "rtl/progress_gate.v",
    "rtl/bank.v",
    "rtl/bank_arbiter.v",
    "rtl/bank_xbar.v",
    "rtl/cdc_fifo.v",
    "rtl/axi_reader.v",
    "rtl/miss_unit.v",
    "rtl/slot_table.v",
    "rtl/scheduler.v",
    "rtl/consumer_table.v",
    "rtl/config_parser.v",
    "rtl/status_regs.v",
    "rtl/refx.v"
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
      "+test=workload +seed=1",
      "+test=latency,busy_bank,detour_wait +seed=2",
      "+test=misses +seed=3",
      "+test=misses,read_turns +seed=4",
      "+test=gate +seed=5",
      "+test=collide +seed=6",
      "+test=scheduler +seed=7",
      "+test=parser,protect_edge +seed=8",
      "+test=resets +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=unpaired +seed=11",
      "+test=resets,redescribe +seed=12"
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
