{
  "top": "instruction_window",
  "files": [
    "build/instruction_window_eco/src/rtl/clock_gate.sv",
    "build/instruction_window_eco/src/rtl/payload_ram.sv",
    "build/instruction_window_eco/src/rtl/record_ram.sv",
    "build/instruction_window_eco/src/rtl/queue_tag_match.sv",
    "build/instruction_window_eco/src/rtl/queue_onehot_mux.sv",
    "build/instruction_window_eco/src/rtl/queue_encode.sv",
    "build/instruction_window_eco/src/rtl/queue_dispatch.sv",
    "build/instruction_window_eco/src/rtl/queue_entry.sv",
    "build/instruction_window_eco/src/rtl/queue_age_matrix.sv",
    "build/instruction_window_eco/src/rtl/queue_alloc.sv",
    "build/instruction_window_eco/src/rtl/queue_broadcast.sv",
    "build/instruction_window_eco/src/rtl/queue_issue.sv",
    "build/instruction_window_eco/src/rtl/queue_completion.sv",
    "build/instruction_window_eco/src/rtl/queue_credit.sv",
    "build/instruction_window_eco/src/rtl/scheduler_queue.sv",
    "build/instruction_window_eco/src/rtl/sync_bit.sv",
    "build/instruction_window_eco/src/rtl/reset_sync.sv",
    "build/instruction_window_eco/src/rtl/window_reset.sv",
    "build/instruction_window_eco/src/rtl/window_spine.sv",
    "build/instruction_window_eco/src/rtl/window_busy_table.sv",
    "build/instruction_window_eco/src/rtl/window_dispatch.sv",
    "build/instruction_window_eco/src/rtl/window_rob.sv",
    "build/instruction_window_eco/src/rtl/window_retire.sv",
    "build/instruction_window_eco/src/rtl/window_credits.sv",
    "build/instruction_window_eco/src/rtl/window_flush.sv",
    "build/instruction_window_eco/src/rtl/window_core_regs.sv",
    "build/instruction_window_eco/src/rtl/window_apb.sv",
    "build/instruction_window_eco/src/rtl/instruction_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "macros/fakeregfile_32x46.sv",
      "macros/fakeregfile_128x64.sv",
      "build/instruction_window_eco/src/tb/window_model_pkg.sv",
      "build/instruction_window_eco/src/tb/instruction_window_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=wakeup",
      "+test=reuse",
      "+test=conflict",
      "+test=flush",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/window_model.py",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": "macros/fakeregfile_32x46.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.sv"
    },
    {
      "name": "scheduler_queue"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/instruction_window.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
