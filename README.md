# gunnison_psb

gunnison_psb is the target-wake-time and power-save buffer manager of a Wi-Fi 7
access point SoC, one instance per radio. The host DMA enqueues 128-bit frame
descriptors per station and access category, the block parks them in per-station
linked lists in a 1,024-node descriptor pool, and it releases them to the MAC
transmit scheduler while the station's service period is open, within the
period's byte budget. A calendar engine opens service periods from the TWT
agreements against the MAC's 64-bit TSF, and an AHB-Lite slave on its own clock
carries configuration. It is one flat ASAP7 block at 800 MHz with twelve
single-port SRAMs, rebanked from the withdrawn 256x128 macro onto 256x64 pairs.

![floorplan of the final layout](doc/layout.png)

The picture is drawn by `make picture` from the final layout of run rel4. The
pool's four banks stand as facing pairs in two rows on the west side, the
queue table at the east end of the lower row beside the street, and the TWT
parameter and calendar macros in the north-east corner. Cells are shaded by unit; synthesis keeps
hierarchical names only on registers, so every other cell takes the unit of
the cells it connects to. The 24 framed islands hold the spare cells for
metal-only fixes. The process monitor's keep-out is the hatched south-east
corner, and each edge is labelled with its interface.

## Targets and results

Release 1.1 is run rel4: a clean clone of commit 8ae23b7 built from the RTL
to GDS and the hand-off views with `make signoff THREADS=8` (the sign-off
command with `--record`), which gave SIGNOFF PASS (29 checks passed; frozen, antenna, levels, faults and record not applicable, the record being written) with every
project check passing. Its record (`runs/signoff.csv`) is commit ea7b2a3, on
which the sign-off command's release run (rel4-release) gave SIGNOFF PASS
with nothing open. The release note is in `doc/release_1.1.rst`, and 1.0's
in `doc/release_1.0.rst`. Later commits touch only documentation: the
README, `doc/`, `runs/` and `tools/README.rst`. Figures that rest on the SRAMs' typical-only Liberty view (clock-to-output, power and drop) are
estimates.

| target | specification | measured (rel4) |
| --- | --- | --- |
| core clock, setup at SS with 5% OCV and 3% uncertainty | 1,250 ps | +54.3 ps slack |
| hold at SS and FF, 10 ps uncertainty | 0 | +42.2 ps (SS), +12.3 ps (FF) |
| AHB clock 400 MHz, scan shift 100 MHz | 2,500 ps, 10,000 ps | met in both modes, shift setup +7.17 ns |
| port budgets (east 500, west 625, north 1,125 ps) | met | met; port-register skew 22.7 ps |
| release latency | 5 cycles | 5 (`bench_release_latency_cycles`) |
| same-station release interval | 2 cycles | 2.0 (`bench_release_interval_cycles`) |
| mixed enqueue and release interval | 2 cycles | 2.0 (`bench_op_interval_cycles`) |
| SLVT share | at most 25% | 0.71% of 47,931 final cells |
| outline | 1.3:1, 53%, fixed at the RTL freeze | 191.592 x 147.960 um (28,348 um2, the limits' goal); 52.8% at placement of this netlist, 53.0% with the spare cells |
| keep-out 30 x 30 um south-east | no cells or routing | none, by the floorplan check, the routing stage, and the keep-out checks of the abstract and of the GDS on every layer |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used, M8 and M9 supply only |
| static IR drop per rail | 3%, of which the block takes 1% | 0.63% (VDD) and 0.69% (VSS) fed as the integration notes state, 0.54% and 0.56% fed over all M9 pins |
| clock slew | 60 ps on every tree pin, every corner and mode | 53.1 ps at SS, 37.7 ps at TT, 29.9 ps at FF, in both modes |
| spare cells | about 1% of the final cells, on a grid, no row over 30 um from each kind | 456 (0.95%) in 24 islands; 27.4 um at worst |
| withdrawn 256x128 macro | absent from kit and netlists | absent (project check) |
| cells | planned about 37,300 synthesized (the limits' ceiling 75,000) | 36,705 synthesized, 47,931 after scan, spares, tree and repair |
| DRC, LVS, antennas | clean | 0 markers beyond stock classes; LVS 7 of 7; the kit has no antenna rules |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 99.8% branches; 100% and 100%, no survivor |

## What is closed and what is open

Closed in release 1.1, each with its record in `runs/`:

- The base layers carry 456 spare cells in 24 islands (flip-flops of the
  registers' kind with their enable gate, NAND, NOR, inverters, XOR, XNOR,
  AOI, OAI, buffers and tie cells), placed and fixed before global placement
  and kept through every later stage. Their inputs are tied through tie
  cells and their flip-flops clocked from `clk`. The spare check fails
  `make signoff` on any other count, tie-off or distance (record: spare
  cells in the layout). They cost 54 um2 and 0.035 mW of clock power.
- A scripted metal-only change stage (`make metal-eco`) wires spares into
  named nets and routes only those nets; its trial (eco1) passed sign-off's
  frozen check with base layers, pins and outline kept, and its routing
  check, with 5 nets rerouted and no cell moved.
- The GDS has no shape in the keep-out on any layer: the merge writes no
  blockage markers and takes the corner out of the die outline, and a check
  of the GDS runs in `make handoff`.
- The hand-off views are committed in `views/`. Sign-off's rebuilt check
  compares each with the build, and `make signoff` checks the GDS, SPEF and
  netlist against their SHA-256 in `views/MANIFEST.sha256`. Two builds at
  the same thread count give the same bytes.
- `runs/signoff.csv` is recorded from rel4.

Open:

- The final netlist is not committed in `views/`: the requirements rule out
  committed netlists, GDS and SPEF, so its hash stands in the manifest with
  theirs.

Nothing is open in `signoff/pending`. What is weak is listed below.

## RTL freeze

The RTL was frozen at commit dbcb45c with the outline that the
specification's 53% formula gave for the frozen netlist: a die of
191.592 x 147.960 um (28,348 um2) and a core of 189.432 x 145.800 um. The
floorplan stage now draws that outline for any netlist.

After the freeze the AHB slave's reset branch changed, because the
four-state run of the final netlist from a wholly unknown start left
`ahb_hreadyout` unknown through the reset (run record: AHB slave reset from
an unknown start). Its ports behave as before, equivalence and every bench run
pass, and the outline was kept: the new netlist of 36,705 cells fills 52.8%
of it at placement.

## Known weaknesses

- The plan's 50,000 cells were an estimate. One active-table entry costs
  about 1,070 cells, twice the plan's figure, so the block is 36,705
  synthesized cells at the largest accepted table depth of 20. Nothing was
  added to reach a size.
- The long-interval case (an interval above 2^24 us) needs 16.8 million
  cycles, so it runs in `make signoff` (`make bench-long`) and not in the
  sign-off bench.
- More than about 31 stations due within the same 2 us are armed late, by up
  to 3 us when all 256 share one wake time.
- `ahb_hreadyout` and `ahb_hresp` are defined from the third `hclk` edge of a
  reset, not the second, where the slave's state is arbitrary (power-up, scan
  shift) and where `hresetn` returns right after a kept address phase. The
  slave sees `hresetn` only through its synchronizer, so no input tells those
  edges apart. The interface states both cases.
- Timing, power and drop figures that rest on the SRAMs' typical-only Liberty
  view are estimates, and so is the macro power added for the drop.
- The drop figure depends on the feed from the top (Pad strap pairs every
  43.2 um onto every M9 strap). The feed points are written out in the
  sign-off configuration and must follow the grid if its offsets change.
- Timing shift mode at the top with the kit's stock sequential Liberty leaves
  the registers behind clock gates untimed, because of a `when` condition on
  the clock gate's arc; the integration notes say what the top must change.
- The abstract keeps its rectangular SIZE with the keep-out corner free of
  obstructions, since the kit's technology LEF has no OVERLAP layer. The top
  places the monitor with `-allow_overlap` and cannot legalize standard cells
  into the corner.
- The testbench's macro-enable check covers the ten pool and queue-table
  macros, not the parameter and calendar macros, and it names the macros by
  instance name.
- One branch of the active table (the held deduction that drains the slack
  to zero) is reached only by the timing of the `wake` run, not by a case of
  its own.
- `make signoff` takes about 70 minutes at 8 threads (rel4, with a CI run
  beside it), 22 of them for the second drop measurement, whose workload run
  repeats the main sign-off's.
- The spare flip-flops are clocked from `clk` only. A fix that needs a
  register on `hclk` must move a spare's clock pin onto an `hclk` leaf in
  metal, where the tree has not balanced it.
- The metal-only change stage repairs no timing; it reports every path
  through a changed pin, which must be judged before a fix is released. Its
  checks after routing (rule markers, wiring, moved cells) have been seen
  only to pass, and its trial was judged by sign-off's frozen and routing
  checks alone.
- Two grid points of the lower macro row fall on pool bank 3, so islands
  c2r1 and c3r1 stand 2 um apart in the channel between its halves. The
  largest distance from a row to a spare stays under 30 um.
- The committed views and the manifest equal a build at the thread count
  that the manifest names (8). Builds at other thread counts were not
  compared.
- The spare check finds the spares by their instance names and measures to
  the cells' centres from points 1 um apart along the rows.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the project's own floorplan, withdrawn-macro, SLVT and bad-input checks; it ends with a line `N passed, N failed` |
| `make signoff` | rebuilds everything from the RTL to GDS and the hand-off views, runs the long calendar run, the project's own checks on the final layout (scan shift, four-state, clock slew at every corner and mode, spare cells, the metal-only stage's refusals and planted faults, the manifest of the views) and the static drop with the block fed over all its M9 pins, then the whole sign-off |
| `make handoff` | GDS, the LEF abstract (the abstract and the GDS checked to leave the keep-out free), Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the scan chain list and the clock insertion per corner, in `build/gunnison_psb/views` |
| `make views-update` | builds the hand-off views and copies the text views into `views/` with the manifest of the GDS, SPEF and netlist; run after any change that reaches the layout, and commit `views/` with it |
| `make model` | the Murphi protocol models (outside CI) |
| `make metal-eco ECO=FILE` | a metal-only change on the final database: connects spare cells and moves inputs of other cells as the change description says, routes the touched nets and writes the changed layout to `build/gunnison_psb/metal_eco` (or `ECO_OUT`); the format is described at the top of `flow/metal_eco.tcl` |

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of the installed flow scripts, OpenROAD, KLayout, Verilator and
the team's synthesis, layout, simulation and equivalence tools. Which tool runs
each step, and their versions, are listed in `tools/README.rst`. `build/` is
made afresh by every run and is never committed.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, the SRAM simulation models, and the benches of the own checks |
| `model/` | the Python reference model and its cross-check of testbench traces |
| `murphi/` | protocol models of the lists and the pipeline |
| `doc/` | specification, interface, design review, rebank and integration notes, release note |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO, finishing and views |
| `scripts/` | kit set-up without the withdrawn macro and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | the project's own bad inputs, each failing its check |
| `tests/eco/` | change descriptions for the metal-only change stage (a throwaway trial so far) |
| `views/` | the committed hand-off views and the manifest of those that are not committed |
