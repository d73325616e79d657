tb/cle_pll_pkg.sv
tb/cle_tb_pkg.sv
tb/cle_pll_model.sv
tb/cle_ring_monitor.sv
tb/cle_axis_checker.sv
tb/cle_tb.sv
