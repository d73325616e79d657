include = ["signoff/cle_top.limits.toml", "signoff/cle_top.sources.toml"]
# The patched copy's design description and bench, which make eco-design writes
design = "build/eco3/cle_top.json"
patience = 3

[files]
synth = "build/flow/cle_top_eco3/synth/cle_top.v"
def = "build/flow/cle_top/results/asap7/cle_top/eco3/6_final.def"
gds = "build/flow/cle_top/results/asap7/cle_top/eco3/6_final.gds"

# Metal-only change of Release 2.2's routed top, ECO 2's
[frozen]
start = "build/flow/cle_top/results/asap7/cle_top/eco2/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "ECO 3 reconnects ten spare cells of clusters 03, 11 and 15 and 19 released pins; only metal and via shapes may change"

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "cle_pll"
lef = "views/cle_pll.lef"
lib = { slow = "views/cle_pll_ss.lib", typical = "views/cle_pll_tt.lib", fast = "views/cle_pll_ff.lib" }
model = ["tb/cle_pll_model.sv"]

[[macro]]
name = "cle_part"
lef = "build/flow/cle_part/views/cle_part.lef"
gds = "build/flow/cle_part/results/asap7/cle_part/base/6_final.gds"
lib = { slow = "build/flow/cle_part/views/cle_part_ss.lib", typical = "build/flow/cle_part/views/cle_part_tt.lib", fast = "build/flow/cle_part/views/cle_part_ff.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cle_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cle_top_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitch joins each top chain that passes from one clock tree to another with a lockup latch, open while the source clock is low, so that the next tree takes the bit half a cycle later in shift"

# Clock-domain crossings
# Scan links come first. Every top chain ends on a clk_core register, the
# clock that scan_out is timed against, so scan_out carries no crossing.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan chain links into the partitions, which carry data only in shift, where every domain runs on scan_clk; in func scan_en deselects every scan input"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.core_state[1]", "u_egress.m_acknowledge", "u_egress.m_request", "u_egress.write_gray", "u_engine.u_sequencer.busy", "u_ingress.core_state[1]", "u_ingress.read_gray", "u_ingress.s_acknowledge", "u_ingress.s_request", "u_ingress.write_gray", "u_egress.read_gray", "u_regs.acc_ack", "u_ring.acc_req", "u_egress.m_record_toggle"]
reason = "Gray pointers, the FIFO reset hand-over, the ring access request and acknowledge, the busy status and the record toggle, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_pll.LOCK", "u_clock_reset.u_core_reset_sync.settle"]
reason = "the core reset source, core_rst_n and (LOCK or scan_mode), asserts each domain's reset synchronizer at once and is released through it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.acc_write", "u_ring.acc_store", "u_ring.acc_data", "u_ring.acc_addr"]
to = ["u_regs.take_write", "u_regs.take_store", "u_regs.take_data", "u_regs.take_addr"]
reason = "a ring access is held in the node while its request is raised, and the core takes it once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acc_status", "u_regs.acc_rdata"]
to = ["u_ring.result_status", "u_ring.result_data"]
reason = "an access's status and read data are held in the core until the ring has seen the acknowledge through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.memory[*].entry"]
to = ["u_ingress.head"]
reason = "ingress FIFO words are read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_egress.memory[*].entry"]
to = ["u_egress.next_beat"]
reason = "results FIFO words are read only below the synchronized Gray write pointer"

# Release 2.0's targets at the top, set before its first sign-off run
# The plan expects about 51,700 cells at synthesis and about 256 mW on the
# workload (Power recovery at the top, Plan), against 61,939 cells and
# 276.7 mW before the clock gates.
[[goal]]
figure = "synth_cells"
max = 55000

[[goal]]
figure = "power_mw"
max = 270.0

# ECO 3's own targets (ECO 3: last beats and core reset, Plan, Targets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
