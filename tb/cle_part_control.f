tb/cells/ICGx1_ASAP7_75t_R.v
tb/cells/fakeram_256x128.v
rtl/cle_part.v
rtl/cle_chunk_buffer.v
rtl/cle_lane.v
rtl/cle_phase_table.v
rtl/cle_phase_rom.v
rtl/cle_complex_multiply.v
rtl/cle_carry_save_tree.v
rtl/cle_idft.v
rtl/cle_idft_butterfly.v
rtl/cle_twiddle.v
rtl/cle_window.v
rtl/cle_tap_power.v
rtl/cle_tap_profile.v
rtl/cle_sram_256x128.v
rtl/cle_clock_gate.v
rtl/cle_reset_sync.v
tb/cle_tb_pkg.sv
tb/cle_part_control_tb.sv
