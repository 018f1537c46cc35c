{
  "top": "home_engine",
  "files": [
    "rtl/he_pkg.sv",
    "rtl/he_alu.sv",
    "rtl/he_bit_field.sv",
    "rtl/he_clock_gate.sv",
    "rtl/he_context_store.sv",
    "rtl/he_core_registers.sv",
    "rtl/he_decode.sv",
    "rtl/he_directory.sv",
    "rtl/he_dispatcher.sv",
    "rtl/he_execute.sv",
    "rtl/he_fetch.sv",
    "rtl/he_find_sharer.sv",
    "rtl/he_first_one.sv",
    "rtl/he_flit_fifo.sv",
    "rtl/he_front.sv",
    "rtl/he_inbound.sv",
    "rtl/he_line_buffer.sv",
    "rtl/he_lock_table.sv",
    "rtl/he_memory_port.sv",
    "rtl/he_outbound.sv",
    "rtl/he_pipeline.sv",
    "rtl/he_reset.sv",
    "rtl/he_reset_sync.sv",
    "rtl/he_ring.sv",
    "rtl/he_ring_node.sv",
    "rtl/he_round_robin.sv",
    "rtl/he_scheduler.sv",
    "rtl/he_secded_check.sv",
    "rtl/he_secded_encode.sv",
    "rtl/he_sram_128x64.sv",
    "rtl/he_sram_256x128.sv",
    "rtl/he_sram_64x64.sv",
    "rtl/he_sync.sv",
    "rtl/he_writeback.sv",
    "rtl/home_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "home_engine_tb",
    "files": [
      "tb/he_ring_if.sv",
      "tb/he_ref_model.sv",
      "tb/he_tb_pkg.sv",
      "tb/home_engine_tb.sv"
    ],
    "inc": [],
    "data": ["ucode/handlers.hex", "tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=acks",
      "+test=putx_race",
      "+test=evict",
      "+test=pipeline",
      "+test=same_line",
      "+test=ecc",
      "+test=reload",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/he_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
