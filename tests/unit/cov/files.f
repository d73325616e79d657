tb/cells/fakeram7_256x256.v
rtl/cle_sram_256x256.v
rtl/cle_cmac.v
rtl/cle_covariance.v
tests/unit/cov/cle_covariance_tb.sv
