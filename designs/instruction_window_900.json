{
  "top": "instruction_window",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/payload_ram.sv",
    "rtl/record_ram.sv",
    "rtl/queue_tag_match.sv",
    "rtl/queue_onehot_mux.sv",
    "rtl/queue_encode.sv",
    "rtl/queue_dispatch.sv",
    "rtl/queue_entry.sv",
    "rtl/queue_age_matrix.sv",
    "rtl/queue_alloc.sv",
    "rtl/queue_broadcast.sv",
    "rtl/queue_issue.sv",
    "rtl/queue_completion.sv",
    "rtl/queue_credit.sv",
    "rtl/scheduler_queue.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/window_reset.sv",
    "rtl/window_spine.sv",
    "rtl/window_busy_table.sv",
    "rtl/window_dispatch.sv",
    "rtl/window_rob.sv",
    "rtl/window_retire.sv",
    "rtl/window_credits.sv",
    "rtl/window_flush.sv",
    "rtl/window_core_regs.sv",
    "rtl/window_apb.sv",
    "rtl/instruction_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "tb/window_model_pkg.sv",
      "tb/instruction_window_tb.sv"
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
