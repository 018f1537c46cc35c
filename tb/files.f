tb/he_ring_if.sv
tb/he_ref_model.sv
tb/he_tb_pkg.sv
tb/home_engine_tb.sv
