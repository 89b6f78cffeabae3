include = "signoff/gunnison_psb.limits.toml"
design = "design.json"

[vars]
build = "build/gunnison_psb"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Committed hand-off views
# make views-update copies them from the build. The GDS, the parasitics and
# the netlist are held to views/MANIFEST.sha256 by make signoff instead.
[[rebuilt]]
committed = "views/gunnison_psb.lef"
built = "$build/views/gunnison_psb.lef"

[[rebuilt]]
committed = "views/gunnison_psb_slow.lib"
built = "$build/views/gunnison_psb_slow.lib"

[[rebuilt]]
committed = "views/gunnison_psb_typical.lib"
built = "$build/views/gunnison_psb_typical.lib"

[[rebuilt]]
committed = "views/gunnison_psb_fast.lib"
built = "$build/views/gunnison_psb_fast.lib"

[[rebuilt]]
committed = "views/gunnison_psb.func.sdc"
built = "$build/views/gunnison_psb.func.sdc"

[[rebuilt]]
committed = "views/gunnison_psb.shift.sdc"
built = "$build/views/gunnison_psb.shift.sdc"

[[rebuilt]]
committed = "views/gunnison_psb_800.func.sdc"
built = "$build/views/gunnison_psb_800.func.sdc"

[[rebuilt]]
committed = "views/gunnison_psb.scan_chains.txt"
built = "$build/views/gunnison_psb.scan_chains.txt"

[[rebuilt]]
committed = "views/clock_insertion.txt"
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
# core origin (1.08, 1.08), the VSS straps lie at x = 2.7 + 10.8 i and the VSS
# rows at y = 2.7 + 43.2 j (j = 0 to 3), with VDD 5.4 um further on in both.
# The straps that stop at the keep-out (x above 159 um) have no point in the
# lowest row.
sources.VDD = [
    ["M9", 9.18, 9.18], ["M9", 19.98, 9.18], ["M9", 30.78, 9.18], ["M9", 41.58, 9.18], ["M9", 52.38, 9.18],
    ["M9", 63.18, 9.18], ["M9", 73.98, 9.18], ["M9", 84.78, 9.18], ["M9", 95.58, 9.18], ["M9", 106.38, 9.18],
    ["M9", 117.18, 9.18], ["M9", 127.98, 9.18], ["M9", 138.78, 9.18], ["M9", 149.58, 9.18], ["M9", 9.18, 52.38],
    ["M9", 19.98, 52.38], ["M9", 30.78, 52.38], ["M9", 41.58, 52.38], ["M9", 52.38, 52.38], ["M9", 63.18, 52.38],
    ["M9", 73.98, 52.38], ["M9", 84.78, 52.38], ["M9", 95.58, 52.38], ["M9", 106.38, 52.38], ["M9", 117.18, 52.38],
    ["M9", 127.98, 52.38], ["M9", 138.78, 52.38], ["M9", 149.58, 52.38], ["M9", 160.38, 52.38], ["M9", 171.18, 52.38],
    ["M9", 181.98, 52.38], ["M9", 9.18, 95.58], ["M9", 19.98, 95.58], ["M9", 30.78, 95.58], ["M9", 41.58, 95.58],
    ["M9", 52.38, 95.58], ["M9", 63.18, 95.58], ["M9", 73.98, 95.58], ["M9", 84.78, 95.58], ["M9", 95.58, 95.58],
    ["M9", 106.38, 95.58], ["M9", 117.18, 95.58], ["M9", 127.98, 95.58], ["M9", 138.78, 95.58], ["M9", 149.58, 95.58],
    ["M9", 160.38, 95.58], ["M9", 171.18, 95.58], ["M9", 181.98, 95.58], ["M9", 9.18, 138.78], ["M9", 19.98, 138.78],
    ["M9", 30.78, 138.78], ["M9", 41.58, 138.78], ["M9", 52.38, 138.78], ["M9", 63.18, 138.78], ["M9", 73.98, 138.78],
    ["M9", 84.78, 138.78], ["M9", 95.58, 138.78], ["M9", 106.38, 138.78], ["M9", 117.18, 138.78], ["M9", 127.98, 138.78],
    ["M9", 138.78, 138.78], ["M9", 149.58, 138.78], ["M9", 160.38, 138.78], ["M9", 171.18, 138.78], ["M9", 181.98, 138.78]
]
sources.VSS = [
    ["M9", 3.78, 3.78], ["M9", 14.58, 3.78], ["M9", 25.38, 3.78], ["M9", 36.18, 3.78], ["M9", 46.98, 3.78],
    ["M9", 57.78, 3.78], ["M9", 68.58, 3.78], ["M9", 79.38, 3.78], ["M9", 90.18, 3.78], ["M9", 100.98, 3.78],
    ["M9", 111.78, 3.78], ["M9", 122.58, 3.78], ["M9", 133.38, 3.78], ["M9", 144.18, 3.78], ["M9", 154.98, 3.78],
    ["M9", 3.78, 46.98], ["M9", 14.58, 46.98], ["M9", 25.38, 46.98], ["M9", 36.18, 46.98], ["M9", 46.98, 46.98],
    ["M9", 57.78, 46.98], ["M9", 68.58, 46.98], ["M9", 79.38, 46.98], ["M9", 90.18, 46.98], ["M9", 100.98, 46.98],
    ["M9", 111.78, 46.98], ["M9", 122.58, 46.98], ["M9", 133.38, 46.98], ["M9", 144.18, 46.98], ["M9", 154.98, 46.98],
    ["M9", 165.78, 46.98], ["M9", 176.58, 46.98], ["M9", 187.38, 46.98], ["M9", 3.78, 90.18], ["M9", 14.58, 90.18],
    ["M9", 25.38, 90.18], ["M9", 36.18, 90.18], ["M9", 46.98, 90.18], ["M9", 57.78, 90.18], ["M9", 68.58, 90.18],
    ["M9", 79.38, 90.18], ["M9", 90.18, 90.18], ["M9", 100.98, 90.18], ["M9", 111.78, 90.18], ["M9", 122.58, 90.18],
    ["M9", 133.38, 90.18], ["M9", 144.18, 90.18], ["M9", 154.98, 90.18], ["M9", 165.78, 90.18], ["M9", 176.58, 90.18],
    ["M9", 187.38, 90.18], ["M9", 3.78, 133.38], ["M9", 14.58, 133.38], ["M9", 25.38, 133.38], ["M9", 36.18, 133.38],
    ["M9", 46.98, 133.38], ["M9", 57.78, 133.38], ["M9", 68.58, 133.38], ["M9", 79.38, 133.38], ["M9", 90.18, 133.38],
    ["M9", 100.98, 133.38], ["M9", 111.78, 133.38], ["M9", 122.58, 133.38], ["M9", 133.38, 133.38], ["M9", 144.18, 133.38],
    ["M9", 154.98, 133.38], ["M9", 165.78, 133.38], ["M9", 176.58, 133.38], ["M9", 187.38, 133.38]
]
