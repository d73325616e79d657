# ECO 3 connections on Release 2.2's routed top
# instance	pin	new net	released net ("-" for none)

# Core reset seen from m_axis: the m side's reset synchronizer clears from
# the core's own one, and its output reaches the m side's flops only through
# u_m_core_sync
u_clock_reset.u_m_core_reset.capture$_DFF_PN0_	RESETN	net3325	net6290
u_clock_reset.u_m_core_reset.settle$_DFF_PN0_	RESETN	net3325	net6290
spare_15_invx1_0	A	_014821_	spare_15_tie_3_y
spare_15_invx1_0	Y	eco3_m_core_arst_n	-
u_clock_reset.u_m_core_sync.capture$_DFF_P_	D	eco3_m_core_arst_n	net3325
_052267_	C	spare_15_tie_4_y	_014821_
_083924_	C	spare_15_tie_4_y	_014821_

# Core reset seen from the ring, the same way
u_clock_reset.u_ring_core_reset.capture$_DFF_PN0_	RESETN	net26197	_051036_
u_clock_reset.u_ring_core_reset.settle$_DFF_PN0_	RESETN	net26197	_051036_
spare_03_invx1_0	A	_014872_	spare_03_tie_3_y
spare_03_invx1_0	Y	eco3_r_core_arst_n	-
u_clock_reset.u_ring_core_sync.capture$_DFF_P_	D	eco3_r_core_arst_n	net26197
_058967_	A	spare_11_tie_1_y	_014872_
_084014_	B	spare_11_tie_1_y	_014872_

# Record held open from the push of its last beat until it is counted,
# spare cluster 15
spare_15_nor2x1_0	A	eco3_last_held_n	spare_15_tie_0_y
spare_15_nor2x1_0	B	_051174_	spare_15_tie_0_y
spare_15_nor2x1_0	Y	eco3_held_open	-
spare_15_nor2x1_2	A	_014898_	spare_15_tie_0_y
spare_15_nor2x1_2	B	_014830_	spare_15_tie_0_y
spare_15_nor2x1_2	Y	eco3_last_beat	-
spare_15_ao22x1_0	A1	_050726_	spare_15_tie_3_y
spare_15_ao22x1_0	A2	eco3_last_beat	spare_15_tie_3_y
spare_15_ao22x1_0	B1	_050726_	spare_15_tie_3_y
spare_15_ao22x1_0	B2	eco3_held_open	spare_15_tie_3_y
spare_15_ao22x1_0	Y	eco3_last_held_next	-
spare_15_flop_26	D	eco3_last_held_next	spare_15_tie_3_y
spare_15_flop_26	QN	eco3_last_held_n	-

# out_empty: low during resets and hand-overs, and while the record is held
spare_15_nand2x1_0	A	_051218_	spare_15_tie_0_y
spare_15_nand2x1_0	B	_050726_	spare_15_tie_0_y
spare_15_nand2x1_0	Y	eco3_empty_blocked	-
spare_15_nor2x1_1	A	eco3_empty_blocked	spare_15_tie_0_y
spare_15_nor2x1_1	B	eco3_held_open	spare_15_tie_0_y
spare_15_nor2x1_1	Y	eco3_out_empty_next	-
u_egress.out_empty$_DFF_P_	D	eco3_out_empty_next	_051219_

# The drain's abort, cleared on the edge after its record was counted,
# spare cluster 11
spare_11_nand2x1_2	A	_017345_	spare_11_tie_0_y
spare_11_nand2x1_2	B	_014918_	spare_11_tie_0_y
spare_11_nand2x1_2	Y	eco3_abort_n	-
spare_11_nor2x1_2	A	eco3_abort_n	spare_11_tie_0_y
spare_11_nor2x1_2	B	eco3_abort_n	spare_11_tie_0_y
spare_11_nor2x1_2	Y	eco3_abort	-
_060956_	C	eco3_abort_n	_014861_
_083894_	A2	eco3_abort_n	_014861_
_084092_	C	eco3_abort_n	_014861_
_054781_	B	eco3_abort	_017345_
_083885_	A1	eco3_abort	_017345_
_083885_	A2	eco3_abort	_017345_
_083892_	A2	eco3_abort	_017345_
_083899_	B	eco3_abort	_017345_

# The spare flop joins chain 17 between c_row[7] and c_stream[0] of the
# sequence store, whose clock leaf it shares, so that it shifts and captures
# in test like every other flop
spare_15_flop_26	SE	scan_en_tree_1_143_y	spare_15_tie_4_y
spare_15_flop_26	SI	_003320_	spare_15_tie_4_y
u_engine.u_seq_store.c_stream\[0\]$_DFF_P_	SI	eco3_last_held_n	_003320_
