# gunnison_psb_c, the compact derivative of release 2.0: release 1.3's
# netlist, constraints, modes and budgets in its own outline. The cell stays
# gunnison_psb. Only the build folder, the views folder, the layout stage and
# the feed points differ from signoff/gunnison_psb.toml.
include = "signoff/gunnison_psb_c.limits.toml"
design = "design.json"

[vars]
build = "build/gunnison_psb_c"
# -D layout=3_place runs power and ir on the placed layout, before routing
layout = "6_final"

[files]
synth = "$build/synth.v"
def = "$build/$layout.def"
gds = "$build/6_final.gds"

# Committed hand-off views
# make views-update copies them from the build. The GDS, the parasitics and
# the netlist are held to views/MANIFEST.sha256 by make signoff instead.
[[rebuilt]]
committed = "views/gunnison_psb_c/gunnison_psb.lef"
built = "$build/views/gunnison_psb.lef"

[[rebuilt]]
committed = "views/gunnison_psb_c/gunnison_psb_slow.lib"
built = "$build/views/gunnison_psb_slow.lib"

[[rebuilt]]
committed = "views/gunnison_psb_c/gunnison_psb_typical.lib"
built = "$build/views/gunnison_psb_typical.lib"

[[rebuilt]]
committed = "views/gunnison_psb_c/gunnison_psb_fast.lib"
built = "$build/views/gunnison_psb_fast.lib"

[[rebuilt]]
committed = "views/gunnison_psb_c/gunnison_psb.func.sdc"
built = "$build/views/gunnison_psb.func.sdc"

[[rebuilt]]
committed = "views/gunnison_psb_c/gunnison_psb.shift.sdc"
built = "$build/views/gunnison_psb.shift.sdc"

[[rebuilt]]
committed = "views/gunnison_psb_c/gunnison_psb_800.func.sdc"
built = "$build/views/gunnison_psb_800.func.sdc"

[[rebuilt]]
committed = "views/gunnison_psb_c/gunnison_psb.scan_chains.txt"
built = "$build/views/gunnison_psb.scan_chains.txt"

[[rebuilt]]
committed = "views/gunnison_psb_c/clock_insertion.txt"
built = "$build/views/clock_insertion.txt"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets beyond the specification's
# The specification gives the functional budgets of the mac, dma and ahb ports.
# The scan pins and the shift mode are held to the budgets that the SDC sets,
# and so are the drivers (BUFx2, BUFx4 on the clocks) and the 4 fF loads.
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

# SRAM macros
# The kit's behavioural model ORs each write into the old word, while the
# design relies on a write replacing the word. The project's own models
# behave as a plain synchronous single-port SRAM.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; scan_out is tied low in the RTL"

# Netlist structure
# Descriptor bits [127:116] are reserved for the block's own link and access
# category. The host drives them as zero and the MAC receives them as zero.
[[allow]]
what = "constant_output"
names = ["mac_rel_desc[116]", "mac_rel_desc[117]", "mac_rel_desc[118]", "mac_rel_desc[119]", "mac_rel_desc[120]", "mac_rel_desc[121]", "mac_rel_desc[122]", "mac_rel_desc[123]", "mac_rel_desc[124]", "mac_rel_desc[125]", "mac_rel_desc[126]", "mac_rel_desc[127]"]
reason = "reserved descriptor bits, driven as zero to the MAC"

[[allow]]
what = "unread_input"
names = ["dma_desc[116]", "dma_desc[117]", "dma_desc[118]", "dma_desc[119]", "dma_desc[120]", "dma_desc[121]", "dma_desc[122]", "dma_desc[123]", "dma_desc[124]", "dma_desc[125]", "dma_desc[126]", "dma_desc[127]"]
reason = "reserved descriptor bits, which the host drives as zero and the block replaces with its own link and access category"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only htrans[1] is read"

# Clock-domain crossings
# In shift mode scan_mode routes each reset pin straight to its domain's
# registers, so the tester controls reset directly.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn"]
reason = "scan_mode bypasses both reset synchronizers during shift; the tester holds the resets steady"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
to = ["u_ahb.u_core_reset_sync.meta*"]
reason = "the AHB slave sees a core reset through its own two-flop synchronizer on hclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "hresetn"]
reason = "asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xreq*", "u_regs.xack*"]
reason = "four-phase request and acknowledge between hclk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xaddr*", "u_ahb.xwrite*", "u_ahb.xwdata*", "u_regs.xrdata*", "u_regs.xerror*"]
reason = "held from before the request until after the acknowledge, and taken only once the synchronized request or acknowledge is seen"

# Clock target
# The faster grade's period. A run at a longer period fails here.
[[goal]]
figure = "period_ns"
max = 1.111

# Power analysis
# Each macro is taken as accessed every cycle at 900 MHz: the specification's
# 1.5 mW for every 256x64 and 1.0 mW for the 256x32 at 800 MHz are the same
# energy an access, so 1.6875 and 1.125 mW.
# The static drop of the specification (3% per rail) is shared between the
# levels: the block takes 1% and leaves 2% to the top's grid and bumps.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# Workload power at TT and 900 MHz, the per-macro figures below included.
# The SRAM clock gates of release 2.2 bring it under this bound.
[[goal]]
figure = "power_mw"
max = 48.0

# Liberty's figure for the SRAMs follows the workload's accesses. The
# per-macro figures above, accessed every cycle, are added on top, so the
# drop covers any access pattern.
[power]
mode = "func"
macro_mw.fakeram_256x64 = 1.6875
macro_mw.fakeram7_256x32 = 1.125

# Feed from the SoC top
# The top's Pad straps cross the block in VDD and VSS pairs every 43.2 um and
# drop a V9 array onto every M9 strap of their own net. Each point is one such
# crossing, on an M9 strap and over the M8 strap under the Pad strap. From the
# core origin (1.08, 1.08), the VSS straps lie at x = 1.35 + 10.8 i and the
# VSS rows at y = 1.35 + 43.2 j (j = 0 to 3), with VDD 5.4 um further on in
# both, so VDD has three rows (j = 0 to 2) in the 132.57 um core. The straps
# that stop at the keep-out (x above 141 um) have no point in the lowest row.
# Generated by scripts/feed_points.py flow/levels/gunnison_psb_c.straps.txt
# pads --rows 2.43 4 7.83 3.
sources.VDD = [
    ["M9", 7.83, 7.83], ["M9", 18.63, 7.83], ["M9", 29.43, 7.83], ["M9", 40.23, 7.83], ["M9", 51.03, 7.83],
    ["M9", 61.83, 7.83], ["M9", 72.63, 7.83], ["M9", 83.43, 7.83], ["M9", 94.23, 7.83], ["M9", 105.03, 7.83],
    ["M9", 115.83, 7.83], ["M9", 126.63, 7.83], ["M9", 137.43, 7.83], ["M9", 7.83, 51.03], ["M9", 18.63, 51.03],
    ["M9", 29.43, 51.03], ["M9", 40.23, 51.03], ["M9", 51.03, 51.03], ["M9", 61.83, 51.03], ["M9", 72.63, 51.03],
    ["M9", 83.43, 51.03], ["M9", 94.23, 51.03], ["M9", 105.03, 51.03], ["M9", 115.83, 51.03], ["M9", 126.63, 51.03],
    ["M9", 137.43, 51.03], ["M9", 148.23, 51.03], ["M9", 159.03, 51.03], ["M9", 169.83, 51.03], ["M9", 7.83, 94.23],
    ["M9", 18.63, 94.23], ["M9", 29.43, 94.23], ["M9", 40.23, 94.23], ["M9", 51.03, 94.23], ["M9", 61.83, 94.23],
    ["M9", 72.63, 94.23], ["M9", 83.43, 94.23], ["M9", 94.23, 94.23], ["M9", 105.03, 94.23], ["M9", 115.83, 94.23],
    ["M9", 126.63, 94.23], ["M9", 137.43, 94.23], ["M9", 148.23, 94.23], ["M9", 159.03, 94.23], ["M9", 169.83, 94.23]
]
sources.VSS = [
    ["M9", 2.43, 2.43], ["M9", 13.23, 2.43], ["M9", 24.03, 2.43], ["M9", 34.83, 2.43], ["M9", 45.63, 2.43],
    ["M9", 56.43, 2.43], ["M9", 67.23, 2.43], ["M9", 78.03, 2.43], ["M9", 88.83, 2.43], ["M9", 99.63, 2.43],
    ["M9", 110.43, 2.43], ["M9", 121.23, 2.43], ["M9", 132.03, 2.43], ["M9", 2.43, 45.63], ["M9", 13.23, 45.63],
    ["M9", 24.03, 45.63], ["M9", 34.83, 45.63], ["M9", 45.63, 45.63], ["M9", 56.43, 45.63], ["M9", 67.23, 45.63],
    ["M9", 78.03, 45.63], ["M9", 88.83, 45.63], ["M9", 99.63, 45.63], ["M9", 110.43, 45.63], ["M9", 121.23, 45.63],
    ["M9", 132.03, 45.63], ["M9", 142.83, 45.63], ["M9", 153.63, 45.63], ["M9", 164.43, 45.63], ["M9", 2.43, 88.83],
    ["M9", 13.23, 88.83], ["M9", 24.03, 88.83], ["M9", 34.83, 88.83], ["M9", 45.63, 88.83], ["M9", 56.43, 88.83],
    ["M9", 67.23, 88.83], ["M9", 78.03, 88.83], ["M9", 88.83, 88.83], ["M9", 99.63, 88.83], ["M9", 110.43, 88.83],
    ["M9", 121.23, 88.83], ["M9", 132.03, 88.83], ["M9", 142.83, 88.83], ["M9", 153.63, 88.83], ["M9", 164.43, 88.83],
    ["M9", 2.43, 132.03], ["M9", 13.23, 132.03], ["M9", 24.03, 132.03], ["M9", 34.83, 132.03], ["M9", 45.63, 132.03],
    ["M9", 56.43, 132.03], ["M9", 67.23, 132.03], ["M9", 78.03, 132.03], ["M9", 88.83, 132.03], ["M9", 99.63, 132.03],
    ["M9", 110.43, 132.03], ["M9", 121.23, 132.03], ["M9", 132.03, 132.03], ["M9", 142.83, 132.03], ["M9", 153.63, 132.03],
    ["M9", 164.43, 132.03]
]
