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

It comes as two blocks built from one tree. Release 1.3 (`gunnison_psb`) is
the block of today's chip, in the outline that the requirements' 53%
starting utilization gave. Release 2.0 adds the compact derivative
(`gunnison_psb_c`): the same RTL, synthesized netlist, ports, clocks,
grades and constraints in an outline sized for 65%, 17% less die area, for
a chip that carries three copies. The 65% is the derivative's own target,
tighter than the requirements' 53%, and every other target holds for it
unchanged. Both abstracts name the cell `gunnison_psb`.

![floorplan of the compact derivative](doc/layout_c.png)

The picture is drawn by `make picture LEVEL=gunnison_psb_c` from the final
layout of run rel20. The pool's four banks stand as facing pairs in two
rows either side of a street, 12 um in from the west edge. The queue table
hangs below the street's east end, just clear of the process monitor's
keep-out (the hatched south-east corner), and the TWT parameter and
calendar macros stand over it in the north-east, so the street runs on to
the MAC pins on the east edge. Cells are shaded by unit; synthesis keeps
hierarchical names only on registers, so every other cell takes the unit of
the cells it connects to. The 24 framed islands hold the spare cells for
metal-only fixes. Release 1.3's picture, from run rel13, is
`doc/layout.png`.

## Releases and the tree

The latest release is 2.0, the compact derivative, signed off at 900 MHz
and timed at 800 MHz as the standard grade's record, as 1.3 is. Release 1.3
is rebuilt from the same tree to its released GDS, and CI holds it there.

| release | level | what it is | commit | how it is built | record |
| --- | --- | --- | --- | --- | --- |
| 1.0 | `gunnison_psb` | first tape-out | 8766dbb | `make signoff THREADS=8` from a clean clone | run rel3, rel3-release |
| 1.1 | `gunnison_psb` | 1.0 with 456 spare cells | 8ae23b7 (record ea7b2a3) | `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone | run rel4, rel4-release |
| 1.2 | `gunnison_psb` | metal-only change of 1.1: `STATUS.LATE_ARM` from 28 spares | eaaf175 (record dc20714) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone; it rebuilds 1.1's layout, holds it to 1.1's GDS hash and applies the change in metal | run rel5, rel5-release |
| 1.3 | `gunnison_psb` | 900 MHz grade on all layers, 800 MHz standard grade from the same layout | 9662931 (record c30e3b9) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone | run rel13, rel13-release |
| 2.0 | `gunnison_psb_c`, with 1.3 | compact derivative: 1.3's netlist in a 65% outline, at both grades | cfa0d82 (record d6b80fe) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone: it signs off both levels and holds 1.3's GDS to its manifest | run rel20, rel20-release |

Each release has its release note in `doc/`. The level is chosen with
`LEVEL=gunnison_psb` (the default) or `LEVEL=gunnison_psb_c`; each has its
build folder (`build/LEVEL`), its sign-off configurations
(`signoff/LEVEL.toml`, `_800.toml` for the standard grade's record,
`_pins.toml` for the drop fed over all M9 pins), its views folder
(`views/` for 1.3, `views/gunnison_psb_c/` for the derivative) and its
rows in `runs/signoff.csv`. `make signoff` synthesizes once, then builds
both levels side by side from synthesis to GDS, makes their hand-off views,
runs every project check on each final layout, times each at 800 MHz, and
runs the sign-off command on each in turn. `make signoff-level LEVEL=...`
does the same for one level. `make signoff` took 92 minutes at 8 threads for
both levels (run rel20, with a CI run beside it for 16 of them).

## Targets and results

The figures are from run rel20: a clean clone of commit cfa0d82 built with
`make signoff SIGNOFF_FLAGS=--record`, which gave SIGNOFF PASS for both
levels with every project check passing (record: The compact derivative).
Its figures are commit d6b80fe (`runs/signoff.csv`, the rows of
`gunnison_psb_c` and `gunnison_psb`). The 800 MHz column is the same layout
timed with `clk` at 1,250 ps in the same run (`make signoff-800`). Release
1.3's column is from rel13, and rel20 rebuilt 1.3 to the same GDS and
figures. Figures that rest on the SRAMs' typical-only Liberty view
(clock-to-output, power and drop) are estimates.

| target | specification | 2.0 at 900 MHz (rel20) | 2.0 at 800 MHz | release 1.3 at 900 MHz (rel13) |
| --- | --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV and 37.5 ps uncertainty | 1,111 ps (1,250 ps standard grade) | +48.3 ps slack | +187.3 ps | +18.6 ps |
| hold at SS and FF, 10 ps uncertainty | 0 | +44.3 ps (SS), +13.9 ps (FF); port inputs +15.8 ps, macro inputs +15.5 ps at FF | the same | +33.3 ps, +10.8 ps |
| AHB clock 400 MHz, scan shift 100 MHz | 2,500 ps, 10,000 ps | met in both modes, shift setup +7.14 ns | the same | +7.14 ns |
| port budgets (east 500, west 625, north 1,125 ps) | met | met; port-register skew 23.2 ps | met, 23.2 ps | 10.2 ps |
| release latency | 5 cycles | 5 (`bench_release_latency_cycles`, bench at 1.111 ns) | not run | 5 |
| same-station release interval | 2 cycles | 2.0 (`bench_release_interval_cycles`) | not run | 2.0 |
| mixed enqueue and release interval | 2 cycles | 2.0 (`bench_op_interval_cycles`) | not run | 2.0 |
| SLVT share | at most 25% | 0.59% of 48,899 final cells (LVT 14.69%) | the same cells | 0.86% of 48,007 (LVT 11.58%) |
| outline | 1.3:1; the derivative's own 65% | 174.420 x 134.730 um (23,499.6 um2, the limits' window 23,000 to 23,600) | the same | 191.592 x 147.960 um (28,348 um2) |
| utilization at placement, spare cells included | 0.65 +- 0.005 (derivative), at most 0.55 (1.3) | 0.6496; 0.6680 counting every placed cell | the same | 0.5333 |
| pins and M8, M9 straps | each interface on 1.3's edge, in 1.3's order | 505 of 505 pins and 57 of 57 straps at the tables' positions, the pin table extracted from the derivative's abstract | the same | 505, 62 at 1.2's |
| keep-out 30 x 30 um south-east | no cells or routing | none, by the floorplan check and the keep-out checks of the abstract and of the GDS on every layer | the same | none |
| signal layers | M1 to M7, M8 and M9 power | M1 to M7 used, M8 and M9 supply only | the same | the same |
| static IR drop per rail | 3%, of which the block takes 1% | 0.82% (VDD) and 0.92% (VSS) fed as the integration notes state, 0.61% and 0.73% over all M9 pins, with 1.6875 and 1.125 mW a macro | not run | 0.72%, 0.59%; 0.54%, 0.45% |
| clock slew | 60 ps on every tree pin, every corner and mode | 58.7 ps at SS, 44.3 ps at TT, 37.9 ps at FF, in both modes | the same tree | 52.9, 37.6, 29.6 ps |
| spare cells | about 1% of the final cells, on a grid, no row over 30 um from each kind | 456 (0.93%) in 24 islands, all unused, 26.6 um at worst | the same | 456, 27.4 um |
| withdrawn 256x128 macro | absent from kit and netlists | absent (project check) | the same | absent |
| cells | planned about 37,300 synthesized (the limits' ceiling 75,000) | 36,648 synthesized (1.3's netlist byte for byte), 48,899 in the layout | the same | 36,648, 48,007 |
| power, workload at TT | | 61.24 mW, of which 1.566 mW leakage | 54.61 mW, 1.566 mW | 61.37 mW, 1.565 mW |
| wire | | 409,331 um, 542,851 vias | the same | 426,542 um, 534,743 vias |
| DRC, LVS, antennas | clean | 0 markers beyond stock classes; LVS 7 of 7; the kit has no antenna rules | the same layout | the same |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 99.8% branches; 100% and 100%, no survivor; gate-level runs 24 of 24 at 1.111 ns | not run | the same |

## What is closed and what is open

Closed in release 2.0, with its record in `runs/` (The compact derivative):

- Both levels are built by the same stages from a description per level,
  and 1.3 built from that tree gives its released GDS. CI builds 1.3 to GDS
  at every landing and compares it with 1.3's manifest; the comparison was
  seen failing on a change of a shared stage that moved 1.3's layout.
- The derivative's outline is computed from 1.3's cells at 0.65 and
  snapped, and the floorplan check holds it exactly, with utilization at
  placement in 0.645 to 0.655, seen failing on a case under the band with a
  missing and a moved pin.
- Its arrangement keeps 1.3's facing pairs and street and lets the street
  run on to the east pins; the placed data-flow paths are compared with the
  planned ones in the specification.
- The drop was run before closure and its split by layer decided the grid.
- The derivative meets 900 MHz by 48.3 ps and 800 MHz by 187.3 ps with no
  RTL change, with 1.3's threshold-voltage plan, and every project check
  passes on its layout: scan, four-state, clock slew, spares, the metal-only
  stage's refusals and planted faults, the manifest of its views.

Open: nothing in `signoff/pending`. The final netlists are not committed in
`views/`: the requirements rule out committed netlists, GDS and SPEF, so
their hashes stand in each level's manifest. What is weak is listed below.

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

An item that names no level holds for both.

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
- `make signoff` takes 92 minutes at 8 threads for both levels (rel20). Each
  level's second drop measurement and standard grade's record repeat the
  main sign-off's workload runs, and the long calendar run, which depends on
  the RTL alone, runs once for each level.
- The spare flip-flops are clocked from `clk` only. A fix that needs a
  register on `hclk` must move a spare's clock pin onto an `hclk` leaf in
  metal, where the tree has not balanced it.
- In release 1.3 two grid points of the lower macro row fall on pool bank 3, so islands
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
- Release 1.3's setup at 900 MHz meets by 18.6 ps (1.7% of the period), on
  the calendar remainder's trial subtraction. Its subtractor was kept because the path
  meets; a faster adder would be the next step if the margin is needed.
- Release 1.3's hold at FF is +10.8 ps (1.2: +12.3 ps), at a pool macro's write data; the
  port inputs meet hold by 23.5 ps or more at FF.
- The utilization check counts the scan netlist's cells and the spares at
  placement, as 1.2's 0.528 did. Counting every cell of 1.3's placed DEF,
  repair buffers included, 1.3 is at 0.548.
- Release 1.3's M8 strap table rests on a rebuild of 1.2's tree, since 1.2's
  abstract holds only M9. The floorplan check holds each configuration's feed
  points to its level's strap table, but the V8 vias are not held to it.
- The route stage routes every net again when the incremental route leaves
  an edge beyond its tracks. One build needed it; a build where the full
  route also leaves one still stops at the gate.
- The standard grade's record times setup and hold and measures power at
  800 MHz. The bench, the drop and the other checks run at 900 MHz only.
- The bench's `late_arm` run does not aim at an SP whose start equals the
  sampled TSF, one whose start passes while its arm waits, or an `hresetn`
  during a `STATUS` write of 1, since none can be placed from the ports; the
  interface's rules for them rest on the RTL alone.

- Release 2.0's derivative reads 58.7 ps of clock slew at SS, on the input
  of the pool's root buffer in the street, 1.3 ps inside that release's
  60 ps limit. The clock-tree stage now enters each SRAM branch through a
  buffer of its own, and the constraints hold every tree pin to 55 ps. With
  release 2.1's RTL the worst tree pin is 48.2 ps at SS in the derivative
  and 47.2 ps in 1.3 (run slew4, record: Clock slew with margin in both
  levels). The targets table above still gives release 2.0's figures.
- Sign-off's drop needs routed nets (on the placed derivative it stopped at
  "extraction found no routed net"), so the drop that decided the grid was
  run on the first derivative taken to routing, before closure, not on the
  placed layout.
- The derivative's VDD has three feed rows and VSS four, since four Pad
  pairs 43.2 um apart do not fit its 132.57 um core. VDD's straps north of
  its last row are fed from below only, and its worst point lies there.
- The planned path lengths of the specification were written after the
  first trial placement, from the arrangement alone. The placer keeps the
  release's output registers beside the capture registers, about 107 um
  from the east pins, and the enqueue staging registers about 100 um from
  the west pins, in both levels; each has hundreds of ps to spare, and
  `make path-lengths` reports each class's worst-slack path, not its
  longest.
- The derivative's spare islands keep 1.3's 6 by 4 rule over its core;
  seven islands fall on a macro or the keep-out and move 6.6 to 20.6 um,
  and the largest distance to a spare is 26.6 um.
- Counting every placed cell, repair and port buffers included, the
  derivative is at 0.668 at placement, and sign-off counts its final
  layout at 67.8%.
- Both levels share the kit's and the synthesis stamps, which record the
  thread count, so a build at any count other than 8 rebuilds both levels.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, mutant and coverage checks once for both levels, release 1.3 built to GDS and compared with its manifest (`make gds-check`), and for the derivative synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the project's own floorplan (outline, utilization band, pins against the pin table, M8 and M9 straps against the strap table, keep-out, chains), withdrawn-macro and SLVT checks, the crossing check on the RTL, then the bad-input checks; it ends with a line `N passed, N failed` |
| `LEVEL=gunnison_psb_c` | with any target below, works on the derivative in `build/gunnison_psb_c`; the default is release 1.3 in `build/gunnison_psb` |
| `make gds-check` | builds the level to GDS and compares its SHA-256 with the level's manifest |
| `make path-lengths [PSB_PATHS_STAGE=6_final]` | the worst setup path and its length for each data-flow path of the arrangement, on the placed or the final layout |
| `make ir-probe LEVEL=gunnison_psb_c` | the derivative's drop with the grid fed along every M8 strap, which leaves what the layers under M8 drop |
| `make signoff` | for both levels, one after the other for the sign-off runs and side by side for the rest: builds the design from a clean checkout, from synthesis to GDS, with its hand-off views, the long calendar run, the AHB reset run at 800 MHz, the project's own checks (on the RTL the crossing check, and on the final layout scan shift, four-state, clock slew at every corner and mode, spare cells, the metal-only stage's refusals and planted faults, the manifest of the views) and the static drop with the block fed over all its M9 pins, then the whole sign-off; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | GDS, the LEF abstract (the abstract and the GDS checked to leave the keep-out free), Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the scan chain list and the clock insertion per corner, in `build/LEVEL/views` |
| `make views-update` | builds the hand-off views and copies the text views into the level's views folder with the manifest of the GDS, SPEF and netlist; run after any change that reaches the layout, and commit `views/` with it |
| `make signoff-800` | the standard grade's record: the final layout's setup, hold, clocks and power with `clk` at 800 MHz (`signoff/gunnison_psb_800.toml`) |
| `make bench-long` | the long-interval calendar case, with both clock periods from `design.json` |
| `make crossing-check` | register writes to `STA_REQ`, `STATUS` and station 11's `AGREE`, and a `STATUS` read, each met by an AHB reset at every `hclk` edge of its life, and writes to `STA_REQ` and `STATUS` issued during the initialization pass after a core reset, whose capture waits for `init_done`, met by an AHB reset in each `clk` cycle from three before `init_done` rises to two after; `hclk`'s phase is swept across a `clk` period at 1,111 and 1,250 ps and the request and payload are delayed bit by bit into the register block within the crossing bound; each write must be done in full or not at all and no other word may change (about 20 s; run record: The crossing check on releases 2.0 and 2.1) |
| `make bench-ahb-reset-800` | the bench's AHB reset run with `clk` at the standard grade's 1.25 ns, since the sign-off bench runs only at 1.111 ns |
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
| `flow/` | the description of each level in `flow/levels/` (outline, macro arrangement, pin and strap tables, spare grid), floorplan, power grid, placement, scan, clock tree, routing, ECO, finishing, views and the metal-only change stage |
| `scripts/` | kit set-up without the withdrawn macro and the project's own checks |
| `signoff/` | sign-off configurations of each level, locked limits of each level and the list of open items |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | the project's own bad inputs, each failing its check |
| `views/` | the committed hand-off views of 1.3 and the manifest of those that are not committed; the derivative's in `views/gunnison_psb_c/` |
