# gunnison_psb

gunnison_psb is the target-wake-time and power-save buffer manager of a Wi-Fi 7
access point SoC, one instance per radio. The host DMA enqueues 128-bit frame
descriptors per station and access category, the block parks them in per-station
linked lists in a 1,024-node descriptor pool, and it releases them to the MAC
transmit scheduler while the station's service period is open, within the
period's byte budget. A calendar engine opens service periods from the TWT
agreements against the MAC's 64-bit TSF, and an AHB-Lite slave on its own clock
carries configuration. It is one flat ASAP7 block at 900 MHz with twelve
single-port SRAMs, rebanked from the withdrawn 256x128 macro onto 256x64 pairs.
Parts that meet only 800 MHz ship as the standard grade from the same masks.

![floorplan of the final layout](doc/layout.png)

The picture is drawn by `make picture` from the final layout of run rel13.
The pool's four banks stand as facing pairs in two rows on the west side,
the queue table at the east end of the lower row beside the street, and the
TWT parameter and calendar macros in the north-east corner. Cells are shaded
by unit; synthesis keeps hierarchical names only on registers, so every
other cell takes the unit of the cells it connects to. The 24 framed islands
hold the spare cells for metal-only fixes. The process monitor's keep-out is
the hatched south-east corner, and each edge is labelled with its interface.

## Releases and the tree

The latest release is 1.3, the 900 MHz speed grade. It is an all-layer
revision of release 1.2 with 1.2's function, ports, pin positions, outline
and M8 and M9 straps, closed with `clk` at 1,111 ps and timed once more at
1,250 ps as the record of the standard grade. It replaces 1.2 as the block.

Each release is built from its own commit:

| release | what it is | commit | how it is built | record |
| --- | --- | --- | --- | --- |
| 1.0 | first tape-out | 8766dbb | `make signoff THREADS=8` from a clean clone | run rel3, rel3-release |
| 1.1 | 1.0 with 456 spare cells | 8ae23b7 (record ea7b2a3) | `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone | run rel4, rel4-release |
| 1.2 | metal-only change of 1.1: `STATUS.LATE_ARM` from 28 spares | eaaf175 (record dc20714) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone; it rebuilds 1.1's layout, holds it to 1.1's GDS hash and applies the change in metal | run rel5, rel5-release |
| 1.3 | 900 MHz grade on all layers, 800 MHz standard grade from the same layout | 9662931 (record c30e3b9) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone | run rel13, rel13-release |

Each release has its release note in `doc/`. `make signoff` builds the
design from synthesis to GDS, makes the hand-off views, runs every project
check on the final layout, times the layout at 800 MHz as the standard
grade's record (`signoff/gunnison_psb_800.toml`, `make signoff-800`), and then
runs the sign-off command with `signoff/gunnison_psb.toml`.

## Targets and results

The figures are from run rel13: a clean clone of commit 9662931 built with
`make signoff SIGNOFF_FLAGS=--record`, which gave SIGNOFF PASS with 29
checks passed, the lock check included, and every project check passing
(record: Closure at 900 MHz). Its figures are commit c30e3b9
(`runs/signoff.csv`, the rows of `gunnison_psb`). The standard grade's
column is the same layout timed with `clk` at 1,250 ps in the same run
(`make signoff-800`). Figures that rest on the SRAMs' typical-only Liberty
view (clock-to-output, power and drop) are estimates.

| target | specification | measured at 900 MHz (rel13) | same layout at 800 MHz | release 1.2 (rel5) |
| --- | --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV and 37.5 ps uncertainty | 1,111 ps (1,250 ps standard grade) | +18.6 ps slack | +157.6 ps | +53.8 ps at 1,250 ps |
| hold at SS and FF, 10 ps uncertainty | 0 | +33.3 ps (SS), +10.8 ps (FF) | the same | +42.2 ps, +12.3 ps |
| AHB clock 400 MHz, scan shift 100 MHz | 2,500 ps, 10,000 ps | met in both modes, shift setup +7.14 ns | the same | +7.17 ns |
| port budgets (east 500, west 625, north 1,125 ps) | met | met; port-register skew 10.2 ps | met, 10.2 ps | 22.7 ps |
| release latency | 5 cycles | 5 (`bench_release_latency_cycles`, bench at 1.111 ns) | not run | 5 |
| same-station release interval | 2 cycles | 2.0 (`bench_release_interval_cycles`) | not run | 2.0 |
| mixed enqueue and release interval | 2 cycles | 2.0 (`bench_op_interval_cycles`) | not run | 2.0 |
| SLVT share | at most 25% | 0.86% of 48,007 final cells (LVT 11.58%) | the same cells | 0.71% of 47,931 (LVT 10.94%) |
| outline | 1.3:1, fixed at the RTL freeze | 191.592 x 147.960 um (28,348 um2, the limits' goal) | the same | the same |
| utilization at placement | at most 0.55 (the 1.3 budget), spare cells included | 0.533 | the same | 0.530 |
| pins and M8, M9 straps | 1.2's | 505 of 505 signal pins and 62 of 62 straps at 1.2's positions; the LEF equals 1.2's | the same | 1.1's |
| keep-out 30 x 30 um south-east | no cells or routing | none, by the floorplan check and the keep-out checks of the abstract and of the GDS on every layer | the same | none |
| signal layers | M1 to M7, M8 and M9 power | M1 to M7 used, M8 and M9 supply only | the same | the same |
| static IR drop per rail | 3%, of which the block takes 1% | 0.72% (VDD) and 0.59% (VSS) fed as the integration notes state, 0.54% and 0.45% fed over all M9 pins, with 1.6875 and 1.125 mW a macro | not run | 0.63%, 0.69%; 0.54%, 0.56% with 1.5 and 1.0 mW |
| clock slew | 60 ps on every tree pin, every corner and mode | 52.9 ps at SS, 37.6 ps at TT, 29.6 ps at FF, in both modes | the same tree | 53.1, 37.7, 29.9 ps |
| spare cells | about 1% of the final cells, on a grid, no row over 30 um from each kind | 456 (0.95%) in 24 islands, all unused, 27.4 um at worst | the same | 28 used, 63.0 um to an unused NAND2 |
| withdrawn 256x128 macro | absent from kit and netlists | absent (project check) | the same | absent |
| cells | planned about 37,300 synthesized (the limits' ceiling 75,000) | 36,648 synthesized, 48,007 in the layout | the same | 36,705 for the base, 47,931 |
| power, workload at TT | | 61.37 mW, of which 1.565 mW leakage | 54.72 mW, 1.565 mW | 54.55 mW, 1.564 mW |
| wire | | 426,542 um, 534,743 vias | the same | 409,272 um, 517,063 vias |
| DRC, LVS, antennas | clean | 0 markers beyond stock classes; LVS 7 of 7; the kit has no antenna rules | the same layout | the same |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 99.8% branches; 100% and 100%, no survivor; gate-level runs 24 of 24 at 1.111 ns | not run | the same, at 1.25 ns |

## What is closed and what is open

Closed in release 1.3, each with its record in `runs/`:

- The block meets 900 MHz on all layers in the frozen outline, with 1.2's
  function, pins, M8 and M9 straps and feed points, and the same layout
  meets 800 MHz as the standard grade (record: Closure at 900 MHz).
- The flow's final timing and sign-off disagreed by 64 ps on the calendar
  adder. The cause was a delay term of the router's timer for inputs that
  switch together, which sign-off's timer does not have; every layout stage
  now turns it off, and the two agree.
- Each clock crossing is bounded by one period of its capturing clock, and
  two assertions hold the payload steady while its handshake is up.
- The floorplan check holds utilization at placement to at most 0.55 and
  the M8 and M9 straps to a table of 1.2's, each seen failing on a bad
  input.
- The testbench is locked as it stood before the speed push, and passes
  unchanged at 1.111 ns, on RTL and on both netlists.
- The hand-off has an SDC view for each grade.

Open: nothing in `signoff/pending`. The final netlist is not committed in
`views/`: the requirements rule out committed netlists, GDS and SPEF, so its
hash stands in the manifest with theirs. What is weak is listed below.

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
  about 1,070 cells, twice the plan's figure, so the block is 36,648
  synthesized cells at the largest accepted table depth of 20. Nothing was
  added to reach a size.
- The long-interval case (an interval above 2^24 us) needs 16.8 million
  cycles, so it runs in `make signoff` (`make bench-long`) and not in the
  sign-off bench.
- Many stations due at one wake time are armed late: beyond about 110 to
  210 at 900 MHz (100 to 190 at 800 MHz) by an estimate from the RTL's step
  lengths, by up to about 4 us (5 us) with all 256.
  `STATUS.LATE_ARM` makes it visible and does not remove it.
  The bench reaches late arming under load only with a TSF that runs faster
  than specified, so the estimate is not measured.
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
- `make signoff` takes about 70 minutes at 8 threads (rel13, with a CI run
  beside it for part of it), about 18 of them for the second drop
  measurement and 16 for the standard grade's record, whose workload runs
  repeat the main sign-off's.
- The spare flip-flops are clocked from `clk` only. A fix that needs a
  register on `hclk` must move a spare's clock pin onto an `hclk` leaf in
  metal, where the tree has not balanced it.
- Two grid points of the lower macro row fall on pool bank 3, so islands
  c2r1 and c3r1 stand 2 um apart in the channel between its halves. The
  largest distance from a row to a spare stays under 30 um.
- The committed views and the manifest equal a build at the thread count
  that the manifest names (8). Builds at other thread counts were not
  compared.
- The spare check finds the spares by their instance names and measures to
  the cells' centres from points 1 um apart along the rows. It reads the
  description as the stage resolved it, so it checks the named pins' nets
  against the stage's own resolution.
- An `hresetn` that clears the AHB side's request, address and data at one
  edge while the core may still capture the request can turn a write in
  flight into a write to another word with part of its data, for example a
  `STA_REQ` write into a `STATUS` write that clears `LATE_ARM`. Every
  release has this window, and the folded tree keeps it (the interface's
  resets section states it).
- Only the flag is kept, so a late arm between a software read of `STATUS`
  and its write of 1 is cleared with the one that was read.
- The islands' TIEHI cells have no connection, and sign-off's frozen check
  counts a cell that gains its first connection as added, so a metal-only
  fix that needs a constant 1 takes it from a spare inverter, as 1.2 did.
- The same-edge set and clear of the flag is reached 8 times (10 at 1.111 ns) in the
  `late_arm` run, by a sweep and a staircase of clears across the arming
  edge; the bench cannot aim at the arming edge itself from the ports, so a
  change of the walk's timing could lower the count unseen but for coverage.
  The order of the two is held by an assertion in the register block, not
  by the ports.
- The held deduction that drains the slack to zero happens only in an SP's
  last microsecond, and the TSF step that drains it also closes the entry,
  so its result is never seen at the ports. Its case reaches the branch and
  checks everything around it.
- Once the calendar walk runs, the specification gives no order or step
  lengths for its parameter and calendar reads, so the macro-enable check
  holds those two macros to the required accesses only; 93 to 97% of their
  accesses in the walking runs are left free.
- At 1.111 ns an `hclk` edge that would fall within 20 ps of a `clk` edge is
  moved to 20 ps, so single `hclk` periods vary by up to 40 ps (1.6%). Sign-off
  appends only `clk`'s period, so a change of `hclk`'s period in
  `design.json` must also be given to the runs as `+hclk_period_ns`.
- With the joint-input term off, the flow's own extraction still reads
  about 6 ps more pessimistic than sign-off's at the median and up to 7 ps
  more optimistic at a few ends far from the worst, and the two timers pick
  different reference registers for the port budgets, so port ends differ
  by up to 24 ps between them. The layout stages add 10 ps of hold margin at
  the port inputs for that reason; sign-off's figures are the ones recorded.
- Setup at 900 MHz meets by 18.6 ps (1.7% of the period), on the calendar
  remainder's trial subtraction. Its subtractor was kept because the path
  meets; a faster adder would be the next step if the margin is needed.
- Hold at FF is +10.8 ps (1.2: +12.3 ps), at a pool macro's write data; the
  port inputs meet hold by 23.5 ps or more at FF.
- The utilization check counts the scan netlist's cells and the spares at
  placement, as 1.2's 0.528 did. Counting every cell of the placed DEF,
  repair buffers included, the layout is at about 0.545.
- The M8 strap table rests on a rebuild of 1.2's tree, since 1.2's abstract
  holds only M9. The feed points of the sign-off configuration and the V8
  vias are not held to the table.
- The route stage routes every net again when the incremental route leaves
  an edge beyond its tracks. One build needed it; a build where the full
  route also leaves one still stops at the gate.
- The standard grade's record times setup and hold and measures power at
  800 MHz. The bench, the drop and the other checks run at 900 MHz only.
- The bench's `late_arm` run does not aim at an SP whose start equals the
  sampled TSF, one whose start passes while its arm waits, or an `hresetn`
  during a `STATUS` write of 1, since none can be placed from the ports; the
  interface's rules for them rest on the RTL alone.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the project's own floorplan (outline, utilization, pins against the pin table, M8 and M9 straps against the strap table, keep-out, chains), withdrawn-macro, SLVT and bad-input checks; it ends with a line `N passed, N failed` |
| `make signoff` | builds the design from a clean checkout, from synthesis to GDS, with its hand-off views, the long calendar run, the project's own checks on the final layout (scan shift, four-state, clock slew at every corner and mode, spare cells, the metal-only stage's refusals and planted faults, the manifest of the views) and the static drop with the block fed over all its M9 pins, then the whole sign-off; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | GDS, the LEF abstract (the abstract and the GDS checked to leave the keep-out free), Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the scan chain list and the clock insertion per corner, in `build/gunnison_psb/views` |
| `make views-update` | builds the hand-off views and copies the text views into `views/` with the manifest of the GDS, SPEF and netlist; run after any change that reaches the layout, and commit `views/` with it |
| `make signoff-800` | the standard grade's record: the final layout's setup, hold, clocks and power with `clk` at 800 MHz (`signoff/gunnison_psb_800.toml`) |
| `make bench-long` | the long-interval calendar case, with both clock periods from `design.json` |
| `make model` | the Murphi protocol models (outside CI) |
| `make metal-eco ECO=FILE [ECO_OUT=DIR]` | a metal-only change on the final database: connects spare cells and moves inputs of other cells as the change description says, routes the touched nets and writes the changed layout to `DIR` (default `build/gunnison_psb/metal_eco`); the format is described at the top of `flow/metal_eco.tcl` |

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of the installed flow scripts, OpenROAD, KLayout, Verilator,
and the team's synthesis, layout, simulation and equivalence tools. Which
tool runs each step, and their versions, are listed in `tools/README.rst`.
`build/` is made afresh by every run and is never committed.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, the SRAM simulation models, and the benches of the own checks |
| `model/` | the Python reference model and its cross-check of testbench traces |
| `murphi/` | protocol models of the lists and the pipeline |
| `doc/` | specification, interface, design review, rebank and integration notes, release notes |
| `constraints/` | SDC for the functional and scan shift modes; the functional one gives the standard grade with `PSB_CLK_PERIOD=1250` |
| `flow/` | floorplan with the pin table, power grid with the strap table, placement, scan, clock tree, routing, ECO, finishing, views and the metal-only change stage |
| `scripts/` | kit set-up without the withdrawn macro and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | the project's own bad inputs, each failing its check |
| `views/` | the committed hand-off views and the manifest of those that are not committed |
