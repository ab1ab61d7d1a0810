rtl/clock_gate.sv
rtl/payload_ram.sv
rtl/record_ram.sv
rtl/queue_tag_match.sv
rtl/queue_onehot_mux.sv
rtl/queue_encode.sv
rtl/queue_dispatch.sv
rtl/queue_entry.sv
rtl/queue_age_matrix.sv
rtl/queue_alloc.sv
rtl/queue_broadcast.sv
rtl/queue_issue.sv
rtl/queue_completion.sv
rtl/queue_credit.sv
rtl/scheduler_queue.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/window_reset.sv
rtl/window_spine.sv
rtl/window_busy_table.sv
rtl/window_dispatch.sv
rtl/window_rob.sv
rtl/window_retire.sv
rtl/window_credits.sv
rtl/window_flush.sv
rtl/window_core_regs.sv
rtl/window_apb.sv
rtl/instruction_window.sv
