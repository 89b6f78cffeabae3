# gunnison_psb_c: sign-off's default feed over all M9 pins, for --only power,ir
# The main file cannot be included, because its feed points would come with
# it, so the design, modes, macro models and power settings are repeated here
# and must follow the main file's.
include = "signoff/gunnison_psb_c.limits.toml"
design = "design.json"

[vars]
build = "build/gunnison_psb_c"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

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

[[goal]]
figure = "ir_drop_pct"
max = 1.0

[power]
mode = "func"
macro_mw.fakeram_256x64 = 1.6875
macro_mw.fakeram7_256x32 = 1.125
