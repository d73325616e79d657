`verilator_config

// Scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/cle_part.v" -match "*'scan_in'*"

// RET_LATENCY documents the return latency for the top
lint_off -rule UNUSEDPARAM -file "*/cle_part.v" -match "*'RET_LATENCY'*"

// One lane never reads the lane select of a drain return
lint_off -rule UNUSEDSIGNAL -file "*/cle_part.v" -match "*'drain_lane_5'*"

// Bit 23 of the IDFT output only repeats the sign
lint_off -rule UNUSEDSIGNAL -file "*/cle_part.v" -match "*'idft_*'*"

// The size-16 twiddles read the low four bits of the index
lint_off -rule UNUSEDSIGNAL -file "*/cle_idft.v" -match "*'fifth_next'*"

// Only the stage before a twiddle uses the look-ahead index
lint_off -rule PINCONNECTEMPTY -file "*/cle_idft.v" -match "*'next_index'*"

// Fraction bits of the final adders only produce carries
lint_off -rule UNUSEDSIGNAL -file "*/cle_complex_multiply.v" -match "*'total_*'*"
lint_off -rule UNUSEDSIGNAL -file "*/cle_tap_power.v" -match "*'total'*"

// Models of the kit's macro and clock gate
lint_off -rule SPECIFYIGN -file "*/fakeram_256x128.v"
lint_off -rule UNUSEDSIGNAL -file "*/fakeram_256x128.v" -match "*'notifier'*"
lint_off -rule LATCH -file "*/models/ICGx1_ASAP7_75t_R.v"
