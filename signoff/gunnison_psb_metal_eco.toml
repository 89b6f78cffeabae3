# Trial of the metal-only change stage (tests/eco/trial_change.txt), judged
# against the released final layout. The release does not carry this change.
include = "signoff/gunnison_psb.limits.toml"
design = "design.json"

[vars]
build = "build/gunnison_psb"

[files]
synth = "$build/synth.v"
def = "$build/metal_eco/6_final.def"
gds = "$build/metal_eco/6_final.gds"

# Modes, macro models and scan as in the main file, so that the other checks
# can also run on the trial's layout
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; scan_out is tied low in the RTL"

# Only wires and vias may differ from the release: every cell, filler and
# tap stays in its place, and so do the pins and the outline.
[frozen]
start = "$build/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change that connects spare cells in place of their tie-offs"
