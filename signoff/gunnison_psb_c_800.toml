# gunnison_psb_c, standard grade: the same layout timed with clk at 800 MHz
# The main configuration signs the block off at 900 MHz. This one times the
# same final layout once more with the 1,250 ps constraints, as the
# standard grade's record; make signoff runs it with --only slack,clocks,power.
# The modes, port budgets, drivers, macro models and scan entries follow the
# main file's.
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
vars = { PSB_CLK_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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

# Power at 800 MHz, with the bench's workload run at the same period and the
# specification's 1.5 and 1.0 mW a macro
[power]
mode = "func"
workload = "test=workload +period_ns=1.25"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0
