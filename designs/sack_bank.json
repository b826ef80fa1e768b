{
  "top": "sack_bank",
  "files": [
    "rtl/common/sack_clock_gate.sv",
    "rtl/common/sack_sram_256x128.sv",
    "rtl/common/sack_sram_256x64.sv",
    "rtl/common/sack_sync.sv",
    "rtl/bank/bank_advance.sv",
    "rtl/bank/bank_flush.sv",
    "rtl/bank/bank_input_fifo.sv",
    "rtl/bank/bank_lookup.sv",
    "rtl/bank/bank_nack_scan.sv",
    "rtl/bank/bank_output_queue.sv",
    "rtl/bank/bank_slot.sv",
    "rtl/bank/bank_sweep.sv",
    "rtl/bank/bank_write_buffer.sv",
    "rtl/bank/sack_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sack_cache_tb",
    "files": [
      "rtl/top/sack_cache.sv",
      "rtl/top/top_ahb_slave.sv",
      "rtl/top/top_arrival.sv",
      "rtl/top/top_arrival_fifo.sv",
      "rtl/top/top_fill.sv",
      "rtl/top/top_merge.sv",
      "rtl/top/top_registers.sv",
      "rtl/top/top_reset.sv",
      "rtl/top/top_reset_event.sv",
      "rtl/top/top_skid.sv",
      "rtl/top/top_stat_counter.sv",
      "tb/sack_bench_reference_pkg.sv",
      "tb/sack_bench_scoreboard_pkg.sv",
      "tb/sack_cache_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=spray",
      "+test=fills",
      "+test=backpressure",
      "+test=credits",
      "+test=window",
      "+test=flush",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sack_bench_reference_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sack_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}