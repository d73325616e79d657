include = ["signoff/cle_top.limits.toml", "signoff/cle_top.sources.toml"]
design = "designs/cle_top.json"
patience = 3

[files]
synth = "build/flow/cle_top/synth/cle_top.v"
def = "build/flow/cle_top/results/asap7/cle_top/base/6_final.def"
gds = "build/flow/cle_top/results/asap7/cle_top/base/6_final.gds"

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

# Outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 177677
