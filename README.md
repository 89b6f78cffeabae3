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

The picture is drawn by `make picture` from the final layout of run rel5,
release 1.2. The pool's four banks stand as facing pairs in two rows on the
west side, the queue table at the east end of the lower row beside the
street, and the TWT parameter and calendar macros in the north-east corner.
Cells are shaded by unit; synthesis keeps hierarchical names only on
registers, so every other cell takes the unit of the cells it connects to.
The 24 framed islands hold the spare cells for metal-only fixes. The process
monitor's keep-out is the hatched south-east corner, and each edge is
labelled with its interface.

## Release 1.2

Release 1.2 is a metal-only change of release 1.1. It adds
`STATUS.LATE_ARM`, a write-one-to-clear flag that the calendar engine sets
when it arms a scheduled SP after its start, and answers a write to `STATUS`
with OKAY instead of ERROR (the interface, Late arming). The flag and its
logic are 28 spare cells of 1.1's layout wired in metal, so 1.2's masks
differ from 1.1's in metal and via layers alone.

The tree keeps 1.1's RTL, bench, model, scripts and sign-off configuration
exactly, so `make` still rebuilds 1.1's layout (the base). `make signoff`
then:

1. builds the base at the thread count in `eco/base.txt` (8) and holds its
   GDS to 1.1's SHA-256 (`make base-check`);
2. applies the patches in `eco/` to a copy of `rtl/`, `tb/`, `model/` and
   `design.json` (`make eco-src`) and synthesizes that copy as the reference
   for equivalence (`make eco-synth`);
3. applies the change description `eco/late_arm.eco` to the base with the
   metal-only stage, into `build/gunnison_psb/patched` (`make patched`);
4. builds the hand-off views and runs every project check on that layout,
   and runs the sign-off command with `signoff/gunnison_psb_late_arm.toml`,
   which includes the same limits, holds base layers, pins and outline to
   the base by its `[frozen]` table, and no cell added, removed, moved or
   resized by its goals.

It does not repeat 1.1's own sign-off on the base: the base is 1.1's layout
bit for bit, as its GDS hash shows, and 1.1's record (rel4, rel4-release)
stands for it. 1.1's configuration (`signoff/gunnison_psb.toml`) is kept as
it was, but its rebuilt check would now compare 1.2's committed views with
the base's.

## Targets and results

Release 1.2 is run rel5: a clean clone of commit eaaf175 built with
`make signoff` (the sign-off command with `--record`), which gave SIGNOFF
PASS with every project check passing. Its record (`runs/signoff.csv`, the
rows of `gunnison_psb_late_arm`) is commit dc20714, on which the sign-off
command's release run (rel5-release) gave SIGNOFF PASS with nothing open.
Later commits touch only documentation (the README, `doc/`, `runs/` and
`views/README.rst`) and one comment in `eco/late_arm.eco`; the stage ignores
comments, and the changed layout rebuilt after it has the manifest's GDS
hash. The release note is `doc/release_1.2.rst`; 1.1's and 1.0's are beside
it.
Figures that rest on the SRAMs' typical-only Liberty view (clock-to-output,
power and drop) are estimates.

| target | specification | measured (rel5; rel5-release read the same) |
| --- | --- | --- |
| core clock, setup at SS with 5% OCV and 3% uncertainty | 1,250 ps | +53.8 ps slack (1.1: +54.3) |
| hold at SS and FF, 10 ps uncertainty | 0 | +42.2 ps (SS), +12.3 ps (FF) |
| paths through the changed pins | setup at SS, hold at SS and FF, both modes | +205.8 ps setup, +49.8 ps hold at FF at worst |
| AHB clock 400 MHz, scan shift 100 MHz | 2,500 ps, 10,000 ps | met in both modes, shift setup +7.17 ns |
| port budgets (east 500, west 625, north 1,125 ps) | met | met; port-register skew 22.7 ps |
| release latency | 5 cycles | 5 (`bench_release_latency_cycles`) |
| same-station release interval | 2 cycles | 2.0 (`bench_release_interval_cycles`) |
| mixed enqueue and release interval | 2 cycles | 2.0 (`bench_op_interval_cycles`) |
| metal only | base layers, pins and outline of 1.1; no cell added, removed, moved or resized | 0 changes; 0, 0, 0, 0; base GDS equal to 1.1's by SHA-256 |
| SLVT share | at most 25% | 0.71% of 47,931 final cells |
| outline | 1.3:1, 53%, fixed at the RTL freeze | 191.592 x 147.960 um (28,348 um2, the limits' goal); 52.8% at placement, 53.0% with the spare cells |
| keep-out 30 x 30 um south-east | no cells or routing | none, by the floorplan check, the metal-only stage, and the keep-out checks of the abstract and of the GDS on every layer |
| signal layers | M1 to M7, M8 and M9 power | M1 to M7 used, M8 and M9 supply only |
| static IR drop per rail | 3%, of which the block takes 1% | 0.63% (VDD) and 0.69% (VSS) fed as the integration notes state, 0.54% and 0.56% fed over all M9 pins |
| clock slew | 60 ps on every tree pin, every corner and mode | 53.1 ps at SS, 37.7 ps at TT, 29.9 ps at FF, in both modes |
| spare cells | about 1% of the final cells, on a grid, no row over 30 um from each kind | 456 (0.95%) in 24 islands, 27.4 um at worst as placed; 28 used by 1.2, and up to 63.0 um from a row to an unused NAND2 or NOR2 |
| withdrawn 256x128 macro | absent from kit and netlists | absent (project check) |
| cells | planned about 37,300 synthesized (the limits' ceiling 75,000) | 36,705 synthesized for the base (37,501 for 1.2's reference), 47,931 in the layout |
| DRC, LVS, antennas | clean | 0 markers beyond stock classes; LVS 7 of 7; the kit has no antenna rules |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 99.8% branches; 100% and 100%, no survivor |

## What is closed and what is open

Closed in release 1.2, each with its record in `runs/`:

- `STATUS.LATE_ARM` and the OKAY answer to a `STATUS` write, specified in
  the interface and built as an RTL patch and a spare-cell description that
  sign-off's equivalence holds to each other (record: release 1.2's
  metal-only change).
- The metal-only stage finds nets from register names, pins and the nearest
  leaf of a buffer tree, moves inputs of existing cells, fails when a clock
  net is rerouted, and each of its checks after routing was seen failing on
  a planted fault in `make signoff`.
- The spare check reports used and unused spares by kind and island, holds
  the unused ones to the specification's counts less the used, and reports
  the distance to the nearest unused spare of each kind.
- A bench run (`late_arm`) covers the flag from the interface's text, and
  each bench run has a process of its own, so the bench compiles in minutes.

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
- Many stations due at one wake time are armed late: beyond about 100 to
  190 by an estimate from the RTL's step lengths, by up to about 5 us with
  all 256.
  Release 1.2 makes it visible in `STATUS.LATE_ARM` and does not remove it.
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
- The testbench's macro-enable check covers the ten pool and queue-table
  macros, not the parameter and calendar macros, and it names the macros by
  instance name.
- One branch of the active table (the held deduction that drains the slack
  to zero) is reached only by the timing of the `wake` run, not by a case of
  its own.
- `make signoff` takes about 45 minutes at 8 threads (rel5, with a CI run
  beside it), about 20 of them for the second drop measurement, whose
  workload run repeats the main sign-off's.
- The spare flip-flops are clocked from `clk` only. A fix that needs a
  register on `hclk` must move a spare's clock pin onto an `hclk` leaf in
  metal, where the tree has not balanced it.
- The metal-only change stage repairs no timing; it reports every path
  through a changed pin, and sign-off's timing judges them.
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
- In 1.2 the flag's flip-flop is in no scan chain. Scan can observe it
  through `xrdata[2]` but cannot load it, so stuck-at faults on the flag,
  its hold and reset gate and its set term are not tested by the scan
  patterns.
- An `hresetn` that clears the AHB side's request, address and data at one
  edge while the core may still capture the request can turn a write in
  flight into a write to another word with part of its data, for example a
  `STA_REQ` write into a `STATUS` write that clears `LATE_ARM`. Every
  release has this window; closing it needs the base layers (the
  interface's resets section states it).
- Only the flag is kept, so a late arm between a software read of `STATUS`
  and its write of 1 is cleared with the one that was read.
- The islands' TIEHI cells have no connection in 1.1's layout, and sign-off's
  frozen check counts a cell that gains its first connection as added, so
  1.2 takes its constants from spare inverters. A later fix that needs a
  TIEHI meets the same count.
- After 1.2 a row near the north edge above islands c2r3 to c4r3 lies up to
  63.0 um from an unused NAND2 or NOR2 and about 50 um from an unused AOI22,
  OAI22 or AO32.
- The frozen check's start is the base's DEF, which `make signoff` holds to
  1.1's GDS hash first; a sign-off run started by hand with another base in
  the build folder is not held to it.
- The same-edge set and clear of the flag is reached 3 times in the
  `late_arm` run, by a sweep of the clear across the arming edge; the bench
  cannot see the arming edge itself at the ports. A hand-made mutation that
  lets the clear win on that edge survives the bench, since the ports show
  the same outcomes either way; only coverage shows the branch reached.
- The bench's `late_arm` run does not aim at an SP whose start equals the
  sampled TSF, one whose start passes while its arm waits, or an `hresetn`
  during a `STATUS` write of 1, since none can be placed from the ports; the
  interface's rules for them rest on the RTL alone.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, mutant and coverage checks on release 1.2's patched copy, synthesis and the flow through placement of the base, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the project's own floorplan, withdrawn-macro, SLVT and bad-input checks; it ends with a line `N passed, N failed` |
| `make signoff` | builds release 1.2 from a clean checkout: the base from the RTL to GDS with its hash check, the patched sources and their synthesis, the changed layout and its hand-off views, the long calendar run, the project's own checks on the changed layout (scan shift, four-state, clock slew at every corner and mode, spare cells, the metal-only stage's refusals and planted faults, the manifest of the views) and the static drop with the block fed over all its M9 pins, then the whole sign-off of 1.2 |
| `make base-check` | builds the base (release 1.1's layout) and holds its GDS to the hash in `eco/base.txt` |
| `make eco-src`, `make eco-synth` | the copy of `rtl/`, `tb/`, `model/` and `design.json` with the patches in `eco/`, and its synthesis |
| `make patched` | the change description `eco/late_arm.eco` on the base, in `build/gunnison_psb/patched` |
| `make handoff` | GDS, the LEF abstract (the abstract and the GDS checked to leave the keep-out free), Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the scan chain list and the clock insertion per corner, in `build/gunnison_psb/patched/views` |
| `make views-update` | builds the hand-off views and copies the text views into `views/` with the manifest of the GDS, SPEF and netlist; run after any change that reaches the layout, and commit `views/` with it |
| `make model` | the Murphi protocol models (outside CI) |
| `make metal-eco ECO=FILE ECO_OUT=DIR` | a metal-only change on the base's final database: connects spare cells and moves inputs of other cells as the change description says, routes the touched nets and writes the changed layout to `DIR` (by default 1.2's change into `build/gunnison_psb/patched`); the format is described at the top of `flow/metal_eco.tcl` |

The project needs the installed `signoff` command, which is its sign-off, the
ASAP7 platform of the installed flow scripts, OpenROAD, KLayout, Verilator,
`patch` for release 1.2's copy of the sources, and the team's synthesis,
layout, simulation and equivalence tools. Which tool runs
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
| `tests/eco/` | the throwaway trial of the metal-only change stage |
| `eco/` | release 1.2: the hash and thread count of the base, the RTL and bench patches, and the change description |
| `views/` | the committed hand-off views and the manifest of those that are not committed |
