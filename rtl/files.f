rtl/he_pkg.sv
rtl/he_alu.sv
rtl/he_bit_field.sv
rtl/he_clock_gate.sv
rtl/he_context_store.sv
rtl/he_core_registers.sv
rtl/he_decode.sv
rtl/he_directory.sv
rtl/he_dispatcher.sv
rtl/he_execute.sv
rtl/he_fetch.sv
rtl/he_find_sharer.sv
rtl/he_first_one.sv
rtl/he_flit_fifo.sv
rtl/he_front.sv
rtl/he_inbound.sv
rtl/he_line_buffer.sv
rtl/he_lock_table.sv
rtl/he_memory_port.sv
rtl/he_outbound.sv
rtl/he_pipeline.sv
rtl/he_reset.sv
rtl/he_reset_sync.sv
rtl/he_ring.sv
rtl/he_ring_node.sv
rtl/he_round_robin.sv
rtl/he_scheduler.sv
rtl/he_secded_check.sv
rtl/he_secded_encode.sv
rtl/he_sram_128x64.sv
rtl/he_sram_256x128.sv
rtl/he_sram_64x64.sv
rtl/he_sync.sv
rtl/he_writeback.sv
rtl/home_engine.sv
