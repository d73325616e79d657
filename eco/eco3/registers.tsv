# Spare flops of ECO 3 and the registers of the patched synthesis that they implement
# spare instance	register instance
spare_15_flop_26	u_egress.last_held$_DFFE_PP_
