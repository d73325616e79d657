`verilator_config
// Macro interfaces have no body
lint_off -rule UNUSEDSIGNAL -file "*macro_stubs.v"
lint_off -rule UNDRIVEN -file "*macro_stubs.v"
lint_off -rule DECLFILENAME -file "*macro_stubs.v"
// Rounding drops the low bits and the guard bit of the complex terms
lint_off -rule UNUSEDSIGNAL -file "*cle_cmac.v" -match "*real_sum*"
lint_off -rule UNUSEDSIGNAL -file "*cle_cmac.v" -match "*imag_sum*"
