rtl/sob_clock_divider.sv
rtl/sob_clock_mux.sv
rtl/sob_clock_gate.sv
rtl/sob_clock_hub.sv
rtl/sob_reset_sync.sv
rtl/sob_phase.sv
rtl/sob_scan_out.sv
rtl/sob_sram_256x64.sv
rtl/sob_sram_64x28.sv
rtl/sob_capture_engine.sv
rtl/sob_capture.sv
rtl/sob_storage_alloc.sv
rtl/sob_bank_slice.sv
rtl/sob_bank_array.sv
rtl/sob_count_table.sv
rtl/sob_drain_sequencer.sv
rtl/sob_drain_rotator.sv
rtl/sob_drain_line_buffer.sv
rtl/sob_drain_merge.sv
rtl/sob_drain.sv
rtl/sob_token_engine.sv
rtl/sob_reg_port.sv
rtl/sob.sv
