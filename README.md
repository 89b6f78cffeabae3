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

The picture is drawn by `make picture` from the final layout of run fold3.
The pool's four banks stand as facing pairs in two rows on the west side,
the queue table at the east end of the lower row beside the street, and the
TWT parameter and calendar macros in the north-east corner. Cells are shaded
by unit; synthesis keeps hierarchical names only on registers, so every
other cell takes the unit of the cells it connects to. The 24 framed islands
hold the spare cells for metal-only fixes. The process monitor's keep-out is
the hatched south-east corner, and each edge is labelled with its interface.

## Releases and the tree

The latest release is 1.2. Main now holds the design between releases:
release 1.2's late-arm flag is part of the RTL itself and is built on all
layers at 800 MHz, with 1.2's function, pins and outline. This is the
starting point of release 1.3, the SoC's 900 MHz speed grade, whose timing
closure has not started; the constraints still time `clk` at 1,250 ps.

Each release is built from its own commit:

| release | what it is | commit | how it is built | record |
| --- | --- | --- | --- | --- |
| 1.0 | first tape-out | 8766dbb | `make signoff THREADS=8` from a clean clone | run rel3, rel3-release |
| 1.1 | 1.0 with 456 spare cells | 8ae23b7 (record ea7b2a3) | `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone | run rel4, rel4-release |
| 1.2 | metal-only change of 1.1: `STATUS.LATE_ARM` from 28 spares | eaaf175 (record dc20714) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone; it rebuilds 1.1's layout, holds it to 1.1's GDS hash and applies the change in metal | run rel5, rel5-release |

Each release has its release note in `doc/`. The tree's own `make signoff` builds the folded design from synthesis to GDS,
makes the hand-off views, runs every project check on the final layout and
then the sign-off command with `signoff/gunnison_psb.toml`.

## Targets and results

The figures are from run fold3: a clean clone of commit 280ca08 built
with `make signoff SIGNOFF_FLAGS=--record`, which gave SIGNOFF PASS with
every project check passing (record: Release 1.2 folded into the RTL). Its
figures are commit cf4d2e9 (`runs/signoff.csv`, the rows of `gunnison_psb`).
The clone stood where the locked limits' folder was out of reach, so its lock
check read N/A; the same check passed on the working tree of that commit.
Figures that rest on the SRAMs' typical-only Liberty view (clock-to-output,
power and drop) are estimates. Release 1.2's figures (run rel5) stand beside
them.

| target | specification | measured (fold3) | release 1.2 (rel5) |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV and 3% uncertainty | 1,250 ps | +38.2 ps slack | +53.8 ps |
| hold at SS and FF, 10 ps uncertainty | 0 | +20.5 ps (SS), +4.4 ps (FF) | +42.2 ps, +12.3 ps |
| AHB clock 400 MHz, scan shift 100 MHz | 2,500 ps, 10,000 ps | met in both modes, shift setup +7.18 ns | +7.17 ns |
| port budgets (east 500, west 625, north 1,125 ps) | met | met; port-register skew 25.4 ps | 22.7 ps |
| release latency | 5 cycles | 5 (`bench_release_latency_cycles`) | 5 |
| same-station release interval | 2 cycles | 2.0 (`bench_release_interval_cycles`) | 2.0 |
| mixed enqueue and release interval | 2 cycles | 2.0 (`bench_op_interval_cycles`) | 2.0 |
| SLVT share | at most 25% | 1.12% of 48,358 final cells (LVT 10.44%) | 0.71% of 47,931 (LVT 10.94%) |
| outline | 1.3:1, 53%, fixed at the RTL freeze | 191.592 x 147.960 um (28,348 um2, the limits' goal); 53.0% at placement, 53.2% with the spare cells | 52.8%, 53.0% |
| pins | 1.2's abstract | 505 of 505 signal pins at 1.2's positions; the LEF equals 1.2's | 1.1's abstract |
| keep-out 30 x 30 um south-east | no cells or routing | none, by the floorplan check and the keep-out checks of the abstract and of the GDS on every layer | none |
| signal layers | M1 to M7, M8 and M9 power | M1 to M7 used, M8 and M9 supply only | the same |
| static IR drop per rail | 3%, of which the block takes 1% | 0.60% (VDD) and 0.53% (VSS) fed as the integration notes state, 0.52% and 0.45% fed over all M9 pins | 0.63%, 0.69%; 0.54%, 0.56% |
| clock slew | 60 ps on every tree pin, every corner and mode | 52.9 ps at SS, 37.6 ps at TT, 29.7 ps at FF, in both modes | 53.1, 37.7, 29.9 ps |
| spare cells | about 1% of the final cells, on a grid, no row over 30 um from each kind | 456 (0.94%) in 24 islands, all unused, 27.4 um at worst | 28 used, 63.0 um to an unused NAND2 |
| withdrawn 256x128 macro | absent from kit and netlists | absent (project check) | absent |
| cells | planned about 37,300 synthesized (the limits' ceiling 75,000) | 37,501 synthesized, 48,358 in the layout | 36,705 for the base, 47,931 |
| power, workload at TT | | 54.46 mW, of which 1.57 mW leakage | 54.55 mW, 1.56 mW leakage |
| wire | | 421,596 um, 526,619 vias | 409,272 um, 516,975 vias |
| DRC, LVS, antennas | clean | 0 markers beyond stock classes; LVS 7 of 7; the kit has no antenna rules | the same |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 99.8% branches; 100% and 100%, no survivor | the same |

## What is closed and what is open

Closed in the tree since release 1.2, each with its record in `runs/`:

- Release 1.2's change is part of the RTL, the testbench, the model and
  `design.json`, and is built on all layers with every sign-off check and
  project check (record: Release 1.2 folded into the RTL).
- The flag's flip-flop is an ordinary scan flip-flop in one of the 17
  chains, so scan loads and observes it.
- The register block asserts that a same-edge set and clear of the flag
  leave it set, and a copy of the RTL in which the clear wins fails that
  assertion in the simulator and in sign-off's bench.
- The ports stay at 1.2's positions whatever the netlist: the floorplan
  places them from a table written from 1.2's abstract, and the floorplan
  check holds them to it.
- The testbench takes `hclk`'s period from `+hclk_period_ns` and `clk`'s
  from `+period_ns`, and passes every run with `clk` at 1.111 ns and `hclk`
  at 2.5 ns as well as at 1.25 ns (record: Testbench at both speed grades).
- The macro-enable check covers all twelve macros; the ordinary traffic of
  the `late_arm` run arms every SP at least 10 cycles ahead of its start;
  the held deduction that drains the slack to zero has a case of its own.

Open:

- Release 1.3 itself: closure at 900 MHz, the 0.55 utilization budget, the
  crossing bounds at one period of the capturing clock, the locked
  testbench, and an own check of the M8 and M9 straps and feed points
  against 1.2's (the design review, Release 1.3).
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
  about 1,070 cells, twice the plan's figure, so the block is 37,501
  synthesized cells at the largest accepted table depth of 20. Nothing was
  added to reach a size.
- The long-interval case (an interval above 2^24 us) needs 16.8 million
  cycles, so it runs in `make signoff` (`make bench-long`) and not in the
  sign-off bench.
- Many stations due at one wake time are armed late: beyond about 100 to
  190 by an estimate from the RTL's step lengths, by up to about 5 us with
  all 256.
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
- `make signoff` takes about 50 minutes at 8 threads (fold3, with a CI run
  beside it), about 15 of them for the second drop measurement, whose
  workload run repeats the main sign-off's.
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
- The flow's own final timing report, which holds `scan_en` at 0 as the
  functional SDC does, gives the calendar adder's high half (`u_add.sum[63]`)
  +3.2 ps at SS, while the repair stages, which free `scan_en`, give it
  +49.8 ps and sign-off's timing +67.7 ps. The cells on that path show
  different delays with the same slews and loads in the flow's two views;
  the cause was not found, and sign-off's figures are the ones recorded.
- Hold at FF is +4.4 ps, down from 1.2's +12.3 ps. The closest ends are
  inputs from ports whose minimum input delay is 0: `scan_in[3]` to the
  first flip-flop of chain 3 (+4.4 ps) and `dma_desc` bits to the enqueue
  buffer (+5.5 ps).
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
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan with the pin table, power grid with the strap table, placement, scan, clock tree, routing, ECO, finishing, views and the metal-only change stage |
| `scripts/` | kit set-up without the withdrawn macro and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | the project's own bad inputs, each failing its check |
| `views/` | the committed hand-off views and the manifest of those that are not committed |
