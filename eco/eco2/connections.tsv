# ECO 2 connections on Release 2.1's routed top
# instance	pin	new net	released net ("-" for none)

# Multiplier range check, spare cluster 11
spare_11_nor3x1_0	A	net393	spare_11_tie_*
spare_11_nor3x1_0	B	net11115	spare_11_tie_*
spare_11_nor3x1_0	C	net11114	spare_11_tie_*
spare_11_nor3x1_0	Y	eco2_int_upper_zero	-
spare_11_nor3x1_1	A	net12817	spare_11_tie_*
spare_11_nor3x1_1	B	net12816	spare_11_tie_*
spare_11_nor3x1_1	C	net375	spare_11_tie_*
spare_11_nor3x1_1	Y	eco2_frac_upper_zero	-
spare_11_nor2x1_0	A	net373	spare_11_tie_*
spare_11_nor2x1_0	B	net370	spare_11_tie_*
spare_11_nor2x1_0	Y	eco2_frac_middle_zero	-
spare_11_nor2x1_1	A	net399	spare_11_tie_*
spare_11_nor2x1_1	B	net12818	spare_11_tie_*
spare_11_nor2x1_1	Y	eco2_frac_lower_zero	-
spare_11_nand3x1_0	A	eco2_frac_upper_zero	spare_11_tie_*
spare_11_nand3x1_0	B	eco2_frac_middle_zero	spare_11_tie_*
spare_11_nand3x1_0	C	eco2_frac_lower_zero	spare_11_tie_*
spare_11_nand3x1_0	Y	eco2_frac_nonzero	-
spare_11_nand3x1_1	A	net386	spare_11_tie_*
spare_11_nand3x1_1	B	net383	spare_11_tie_*
spare_11_nand3x1_1	C	net368	spare_11_tie_*
spare_11_nand3x1_1	Y	eco2_int_not_eleven	-
spare_11_nand2x1_0	A	net381	spare_11_tie_*
spare_11_nand2x1_0	B	eco2_frac_nonzero	spare_11_tie_*
spare_11_nand2x1_0	Y	eco2_frac_not_above_half	-
spare_11_nand2x1_1	A	net386	spare_11_tie_*
spare_11_nand2x1_1	B	net385	spare_11_tie_*
spare_11_nand2x1_1	Y	eco2_int_below_twelve	-
spare_11_aoi21x1_0	A1	net383	spare_11_tie_*
spare_11_aoi21x1_0	A2	net368	spare_11_tie_*
spare_11_aoi21x1_0	B	net385	spare_11_tie_*
spare_11_aoi21x1_0	Y	eco2_int_low_below_three	-
spare_11_invx1_0	A	net386	spare_11_tie_*
spare_11_invx1_0	Y	eco2_int_bit3_low	-
spare_11_oai22x1_0	A1	eco2_int_upper_zero	spare_11_tie_*
spare_11_oai22x1_0	A2	eco2_int_upper_zero	spare_11_tie_*
spare_11_oai22x1_0	B1	eco2_int_below_twelve	spare_11_tie_*
spare_11_oai22x1_0	B2	eco2_int_below_twelve	spare_11_tie_*
spare_11_oai22x1_0	Y	eco2_int_above_eleven	-
spare_11_aoi21x1_1	A1	eco2_int_low_below_three	spare_11_tie_*
spare_11_aoi21x1_1	A2	eco2_int_bit3_low	spare_11_tie_*
spare_11_aoi21x1_1	B	eco2_int_above_eleven	spare_11_tie_*
spare_11_aoi21x1_1	Y	eco2_int_in_range	-
spare_11_oai21x1_0	A1	eco2_int_not_eleven	spare_11_tie_*
spare_11_oai21x1_0	A2	eco2_frac_not_above_half	spare_11_tie_*
spare_11_oai21x1_0	B	eco2_int_in_range	spare_11_tie_*
spare_11_oai21x1_0	Y	eco2_mult_out_of_range	-
spare_11_invx1_1	A	eco2_mult_out_of_range	spare_11_tie_*
spare_11_invx1_1	Y	eco2_mult_in_range	-
spare_11_oai21x1_1	A1	eco2_mult_in_range	spare_11_tie_*
spare_11_oai21x1_1	A2	eco2_mult_in_range	spare_11_tie_*
spare_11_oai21x1_1	B	_026219_	spare_11_tie_*
spare_11_oai21x1_1	Y	eco2_mult_write_refused	-
spare_11_invx3_0	A	eco2_mult_write_refused	spare_11_tie_*
spare_11_invx3_0	Y	eco2_mult_write_ok	-

# Refused write: STATUS bit 2 of a PLL_MULT frame
spare_11_aoi22x1_0	A1	_024169_	spare_11_tie_*
spare_11_aoi22x1_0	A2	eco2_mult_out_of_range	spare_11_tie_*
spare_11_aoi22x1_0	B1	_026216_	spare_11_tie_*
spare_11_aoi22x1_0	B2	_026216_	spare_11_tie_*
spare_11_aoi22x1_0	Y	eco2_mult_status_done	-

# VERSION bit 8
spare_11_ao22x1_0	A1	_040525_	spare_11_tie_*
spare_11_ao22x1_0	A2	_040520_	spare_11_tie_*
spare_11_ao22x1_0	B1	_040540_	spare_11_tie_*
spare_11_ao22x1_0	B2	_040540_	spare_11_tie_*
spare_11_ao22x1_0	Y	eco2_version_bit8	-

# Released pins moved to the new nets
_076137_	A3	eco2_mult_write_ok	_026219_
_083442_	A2	eco2_mult_status_done	_050528_
u_ring.word_data\[0\]\[8\]$_DFF_P_	D	eco2_version_bit8	_040540_
_083440_	Y	-	_050528_
