rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/queue_sram.sv
rtl/config_ring.sv
rtl/config_regs.sv
rtl/dispatch_buffer.sv
rtl/ready_time.sv
rtl/steering.sv
rtl/scoreboard.sv
rtl/issue_queue.sv
rtl/issue_window.sv
rtl/issue_select.sv
rtl/issue_scheduler.sv
