include = "signoff/cle_part.limits.toml"
design = "designs/cle_part.json"

[files]
synth = "build/flow/cle_part/synth/cle_part.v"
def = "build/flow/cle_part/results/asap7/cle_part/base/6_final.def"
gds = "build/flow/cle_part/results/asap7/cle_part/base/6_final.gds"

# Macros
[[macro]]
name = "fakeram_256x128"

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
