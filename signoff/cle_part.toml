include = ["signoff/cle_part.limits.toml", "signoff/cle_part.sources.toml"]
design = "designs/cle_part.json"

[files]
synth = "build/flow/cle_part/synth/cle_part.v"
def = "build/flow/cle_part/results/asap7/cle_part/base/6_final.def"
gds = "build/flow/cle_part/results/asap7/cle_part/base/6_final.gds"

# Macros
[[macro]]
name = "fakeram_256x128"

# The top's SRAMs and the PLL, needed by the bench that tests the partition in place
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "cle_pll"
lef = "views/cle_pll.lef"
lib = { slow = "views/cle_pll_ss.lib", typical = "views/cle_pll_tt.lib", fast = "views/cle_pll_ff.lib" }
model = ["tb/cle_pll_model.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cle_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cle_part_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Partition port budgets, from the budget record
[[timing.port]]
name = ["rst_n", "smp_*", "seq_*", "cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["ret_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The partition's own bench, which reaches its pins directly
[[extra_bench]]
top = "cle_part_tb"
files = ["tb/cle_tb_pkg.sv", "tb/cle_part_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Reset, pause and flush rules of the partition's pins
[[extra_bench]]
top = "cle_part_control_tb"
files = ["tb/cle_tb_pkg.sv", "tb/cle_part_control_tb.sv"]
plusargs = ["+seed=3"]
