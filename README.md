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

It comes as two blocks built from one tree. `gunnison_psb` has the outline
that the requirements' 53% starting utilization gave, the block of today's
chip (release 1.3) and of its next base-layer revisions (releases 2.1 to
2.3). The compact derivative `gunnison_psb_c` (releases 2.0 to 2.3) has the same
RTL, synthesized netlist, ports, clocks, grades and constraints in an
outline sized for 65%, 17% less die area, for a chip that carries three
copies. The 65% is the derivative's own target, tighter than the
requirements' 53%, and every other target holds for it unchanged. Both
abstracts name the cell `gunnison_psb`. Release 2.1 changes the RTL of
both: an AHB reset no longer lets a register write in flight land on
another word. Release 2.2 clocks each SRAM macro of both through a clock
gate of its own, opened only for the edges at which the macro may be
accessed, which takes the workload's power from about 61 to about 38 mW.
Release 2.3 repairs the admission of a triggered SP whose entry is written
at the edge that changes the registered TSF, which every release up to 2.2
charged for the microsecond in which it opens.

![floorplan of the compact derivative](doc/layout_c.png)

The picture is drawn by `make picture LEVEL=gunnison_psb_c` from the final
layout of run rel23 (release 2.3). The pool's four banks stand as facing pairs in two
rows either side of a street, 12 um in from the west edge. The queue table
hangs below the street's east end, just clear of the process monitor's
keep-out (the hatched south-east corner), and the TWT parameter and
calendar macros stand over it in the north-east, so the street runs on to
the MAC pins on the east edge. Cells are shaded by unit; synthesis keeps
hierarchical names only on registers, so every other cell takes the unit of
the cells it connects to. The 24 framed islands hold the spare cells for
metal-only fixes. The picture of `gunnison_psb` in 1.3's outline, from the
same run, is `doc/layout.png`.

## Releases and the tree

The latest release is 2.3, both blocks with the admission repair, each
signed off at 900 MHz and timed at 800 MHz as the standard grade's record.
Its layouts replace 2.2's in the tree, and CI holds `gunnison_psb` to
2.3's GDS. Release 2.2 is built from commit a24a381, release 2.1 from
commit 6aff36a, and releases 1.3 and 2.0 from commit cfa0d82: a clean clone, checked out at that commit beside
the lock folder as it stood at that release, gives both levels with `make
signoff` (1.3, 2.1 or 2.2's `gunnison_psb` in `build/gunnison_psb`, 2.0,
2.1 or 2.2's derivative in `build/gunnison_psb_c`), and `make gds-check LEVEL=...` there
holds each to the manifest in that commit's `views/`.

| release | level | what it is | commit | how it is built | record |
| --- | --- | --- | --- | --- | --- |
| 1.0 | `gunnison_psb` | first tape-out | 8766dbb | `make signoff THREADS=8` from a clean clone | run rel3, rel3-release |
| 1.1 | `gunnison_psb` | 1.0 with 456 spare cells | 8ae23b7 (record ea7b2a3) | `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone | run rel4, rel4-release |
| 1.2 | `gunnison_psb` | metal-only change of 1.1: `STATUS.LATE_ARM` from 28 spares | eaaf175 (record dc20714) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone; it rebuilds 1.1's layout, holds it to 1.1's GDS hash and applies the change in metal | run rel5, rel5-release |
| 1.3 | `gunnison_psb` | 900 MHz grade on all layers, 800 MHz standard grade from the same layout | 9662931 (record c30e3b9) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone | run rel13, rel13-release |
| 2.0 | `gunnison_psb_c`, with 1.3 | compact derivative: 1.3's netlist in a 65% outline, at both grades | cfa0d82 (record d6b80fe) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone: it signs off both levels and holds 1.3's GDS to its manifest | run rel20, rel20-release |
| 2.1 | `gunnison_psb` and `gunnison_psb_c` | both blocks on all layers with the AHB reset window closed, clock branches with slew margin, feed points held to the strap tables | 6aff36a (record ed631b6) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone: it signs off both levels | run rel21, rel21-release, rel21-1.3-rel |
| 2.2 | `gunnison_psb` and `gunnison_psb_c` | both blocks on all layers with each SRAM's clock gated by its planned accesses, at most 48 mW on the workload at 900 MHz | a24a381 (record 34d97f5) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone: it signs off both levels | run rel22, rel22-release, rel22-1.3-rel |
| 2.3 | `gunnison_psb` and `gunnison_psb_c` | both blocks on all layers with a triggered SP no longer charged for the microsecond it opens in when its entry is written at a TSF change | 02a4e24 (record fd5a6b1) | `make signoff SIGNOFF_FLAGS=--record` from a clean clone: it signs off both levels | run rel23, rel23-release, rel23-1.3-rel |

Each release has its release note in `doc/`. The level is chosen with
`LEVEL=gunnison_psb` (the default) or `LEVEL=gunnison_psb_c`; each has its
build folder (`build/LEVEL`), its sign-off configurations
(`signoff/LEVEL.toml`, `_800.toml` for the standard grade's record,
`_pins.toml` for the drop fed over all M9 pins), its views folder
(`views/` for `gunnison_psb`, `views/gunnison_psb_c/` for the derivative)
and its rows in `runs/signoff.csv`. `make signoff` synthesizes once, then
builds both levels side by side from synthesis to GDS, makes their hand-off
views, runs every project check on each final layout, times each at
800 MHz, and runs the sign-off command on each in turn, the derivative's
main run first and beside the other level's drop and 800 MHz runs. `make
signoff-level LEVEL=...` does the same for one level, and ends with `make
macro-power`, each macro's open-gate share and power at both grades. `make
signoff` took 74 minutes at 8 threads for both levels in run rel23
(record: Release 2.3).

## Targets and results

The figures are from run rel23: a clean clone of commit 02a4e24 built with
`make signoff SIGNOFF_FLAGS=--record`, which gave SIGNOFF PASS for both
levels with every project check passing (record: Release 2.3). Its figures
are commit fd5a6b1 (`runs/signoff.csv`, the rows of `gunnison_psb_c` and
`gunnison_psb`; 2.2's rows stand in commit 34d97f5). The 800 MHz columns are
the same layouts timed with `clk` at 1,250 ps in the same run (`make
signoff-800`). The 2.2 columns are release 2.2's record (run rel22).
Figures that rest on the SRAMs' typical-only Liberty view (clock-to-output,
power and drop) are estimates.

Function and verification, the same RTL and bench for both blocks:

| target | specification | 2.3 (rel23) | 2.2 (rel22) |
| --- | --- | --- | --- |
| release latency | 5 cycles | 5 (`bench_release_latency_cycles`, bench at 1.111 ns) | 5 |
| same-station release interval | 2 cycles | 2.0 (`bench_release_interval_cycles`) | 2.0 |
| mixed enqueue and release interval | 2 cycles | 2.0 (`bench_op_interval_cycles`) | 2.0 |
| admission of a triggered SP | the microsecond in which an SP opens is not counted | met whatever edge writes its entry: the budget run's 13 aimed triggers and every entry of a full table held to its exact slack | one rate too many when the entry is written at the edge of a TSF change |
| register write at an AHB reset | done in full at its own word, or not at all | met: no fault in the crossing check's 14,540 steps | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.84% lines (1,219 of 1,221), 99.79% branches (468 of 469), every line of the repair covered; 96.67% and 95%, the two survivors of 2.2 that hold a gate open; gate-level runs 24 of 24 at 1.111 ns | 99.84%, 99.79%; 96.67%, 95% |
| SRAM gate enables known after reset | no unknown enable or macro clock after `clk` edge 1 of a core reset | met on the RTL and both netlists of each level (four-state check) | met |
| cells | planned about 37,300 synthesized (the limits' ceiling 75,000) | 36,061 synthesized | 36,733 |
| withdrawn 256x128 macro | absent from kit and netlists | absent (project check) | absent |

The compact derivative, `gunnison_psb_c`:

| target | specification | 2.3 at 900 MHz (rel23) | 2.3 at 800 MHz | 2.2 at 900 MHz (rel22) |
| --- | --- | --- | --- | --- |
| power, workload at TT | at most 48 mW at 900 MHz (release 2.2) | 37.88 mW, of which 1.572 mW leakage and 28.22 mW macros | 33.93 mW, 1.572 mW | 37.78 mW, 1.563 mW |
| core clock, setup at SS with 5% OCV and 37.5 ps uncertainty | 1,111 ps (1,250 ps standard grade) | +46.0 ps | +185.0 ps | +21.9 ps |
| hold at SS and FF, 10 ps uncertainty | 0 | +43.9 ps (SS), +12.9 ps (FF); port inputs +24.1 ps, macro inputs +18.7 ps at FF | the same | +37.5 ps (SS), +13.6 ps (FF); port inputs +23.7 ps, macro inputs +16.9 ps at FF |
| SRAM gate enables | setup and hold at every corner and mode | +161.7 ps setup at SS, +86.8 ps hold at FF | +300.7 ps, +86.8 ps | +115.8 ps, +88.0 ps |
| AHB clock 400 MHz, scan shift 100 MHz | 2,500 ps, 10,000 ps | met in both modes, shift setup +7.14 ns | the same | +7.16 ns |
| port budgets (east 500, west 625, north 1,125 ps) | met | met; port-register skew 13.7 ps | met | 18.8 ps |
| SLVT share | at most 25% | 1.23% of 47,914 final cells (LVT 20.61%) | the same cells | 0.60% of 48,539 (LVT 9.64%) |
| outline, utilization at placement | 174.420 x 134.730 um; 0.65 +- 0.005, spare cells included | the outline held; 0.6485 (0.6667 counting every placed cell) | the same | 0.6503 |
| pins and M8, M9 straps | the level's tables | 505 of 505 pins, 57 of 57 straps, feed points on the table's crossings | the same | 505, 57 |
| keep-out 30 x 30 um south-east | no cells or routing | none (floorplan check, keep-out checks of the abstract and of the GDS) | the same | none |
| static IR drop per rail | 3%, of which the block takes 1% | 0.62% (VDD) and 0.67% (VSS) fed as the integration notes state; 0.53% and 0.63% over all M9 pins | not run | 0.68%, 0.60%; 0.61%, 0.54% |
| clock slew | 55 ps on every tree pin, every corner and mode | 48.3 ps at SS, 38.5 ps at TT, 35.9 ps at FF, in both modes | the same tree | 52.3, 40.9, 36.2 ps |
| spare cells | about 1% of the final cells, on a grid, no row over 30 um from each kind | 456 in 24 islands, all unused, 26.6 um at worst | the same | 456, 26.6 um |
| cells, wire | | 47,914; 402,754 um, 534,665 vias | the same | 48,539; 417,042 um, 565,846 vias |
| DRC, LVS, antennas | clean | 0 markers beyond stock classes; LVS 7 of 7; the kit has no antenna rules | the same layout | the same |

`gunnison_psb` in release 1.3's outline:

| target | specification | 2.3 at 900 MHz (rel23) | 2.3 at 800 MHz | 2.2 at 900 MHz (rel22) |
| --- | --- | --- | --- | --- |
| power, workload at TT | at most 48 mW at 900 MHz (release 2.2) | 37.93 mW, of which 1.570 mW leakage and 28.21 mW macros | 33.97 mW, 1.570 mW | 38.14 mW, 1.571 mW |
| core clock, setup at SS with 5% OCV and 37.5 ps uncertainty | 1,111 ps (1,250 ps standard grade) | +21.9 ps | +160.9 ps | +23.1 ps |
| hold at SS and FF, 10 ps uncertainty | 0 | +31.2 ps (SS), +11.7 ps (FF); port inputs +23.7 ps, macro inputs +16.8 ps at FF | the same | +38.8 ps (SS), +12.8 ps (FF); port inputs +20.2 ps, macro inputs +18.0 ps at FF |
| SRAM gate enables | setup and hold at every corner and mode | +123.7 ps setup at SS, +107.8 ps hold at FF | +262.7 ps, +107.8 ps | +225.4 ps, +92.3 ps |
| AHB clock 400 MHz, scan shift 100 MHz | 2,500 ps, 10,000 ps | met in both modes, shift setup +7.14 ns | the same | +7.13 ns |
| port budgets (east 500, west 625, north 1,125 ps) | met | met; port-register skew 18.0 ps | met | 9.8 ps |
| SLVT share | at most 25% | 1.24% of 46,912 final cells (LVT 15.83%) | the same cells | 1.37% of 48,803 (LVT 17.68%) |
| outline, utilization at placement | 191.592 x 147.960 um; at most 0.55, spare cells included | the outline held; 0.5324 (0.5454 counting every placed cell) | the same | 0.5339 |
| pins and M8, M9 straps | 1.2's positions | 505 of 505 pins, 62 of 62 straps, feed points on the table's crossings | the same | 505, 62 |
| keep-out 30 x 30 um south-east | no cells or routing | none (floorplan check, keep-out checks of the abstract and of the GDS) | the same | none |
| static IR drop per rail | 3%, of which the block takes 1% | 0.49% (VDD), 0.49% (VSS) fed as the integration notes state; 0.39% and 0.40% over all M9 pins | not run | 0.56%, 0.52%; 0.46%, 0.42% |
| clock slew | 55 ps on every tree pin, every corner and mode | 45.1 ps at SS, 36.7 ps at TT, 34.2 ps at FF, in both modes | the same tree | 43.4, 36.1, 33.5 ps |
| spare cells | about 1% of the final cells, on a grid, no row over 30 um from each kind | 456 in 24 islands, all unused, 27.4 um at worst | the same | 456, 27.4 um |
| cells, wire | | 46,912; 420,879 um, 524,173 vias | the same | 48,803; 417,825 um, 525,012 vias |
| DRC, LVS, antennas | clean | 0 markers beyond stock classes; LVS 7 of 7; the kit has no antenna rules | the same layout | the same |

## What is closed and what is open

Closed in release 2.3, with its records in `runs/` (Release 2.3):

- An active-table entry takes a TSF tick only if it is open and was not
  loaded at the edge before, in its own budget, the table's copy and the
  held deduction, so a triggered SP is never charged for the microsecond in
  which it opens, whatever edge writes its entry and whether it replaces
  its station's SP.
- The bench's budget run aims triggers at the edge of a TSF change and
  holds every entry of a full table to its exact slack. Five of its cases
  fail on 2.2's RTL, and `make test-checks` keeps an entry charged
  whenever it is open as a bad input. Coverage and mutants pass their bars.
- Both levels are rebuilt on all layers and signed off at every target of
  2.2, with views and manifests rebuilt.

Closed in release 2.2, with its records in `runs/` (Release 2.2):

- Each of the twelve SRAM macros of both blocks is clocked through a clock
  gate of its own, opened for the edges at which the macro may be
  accessed: the pool's and the queue table's by the pipeline's plan with
  the admission decision left out, the parameter and calendar macros' by
  the calendar sequencer's state. The chip enables keep the final say, and
  eight assertions hold each gate open at every access and closed where
  nothing may access its macro, in functional operation only.
- The locked bench of release 2.1 passes unchanged at RTL and gate level,
  and coverage and mutants pass their bars.
- The project's four-state check watches every gate enable and macro clock
  pin on the RTL and both netlists from clk edge 1 of a core reset, and
  fails on its bad inputs.
- Each gate stands before its macro's BUFx24, every tree pin is at most
  55 ps at every corner and mode in both levels, and the gate enables meet
  setup and hold at every corner and mode.
- The workload draws 38.14 mW (`gunnison_psb`) and 37.78 mW (derivative)
  at 900 MHz, under the 48 mW that both sign-off configurations now hold,
  with every target of 2.1 met in both levels.

Closed in release 2.1 (Release 2.1, The crossing check on releases 2.0 and
2.1, Clock slew with margin in both levels): the AHB reset window, the
crossing check, both levels on all layers, 55 ps on every clock pin and
the feed points held to the strap tables.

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
  about 1,070 cells, twice the plan's figure, so the block is 36,061
  synthesized cells in 2.3 at the largest accepted table depth of 20. Nothing was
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
- `make signoff` took 74 minutes at 8 threads for both levels in rel23
  (59 minutes in rel22 with nothing else running, 124 minutes in rel21a
  beside a CI run). Each
  level's second drop measurement and standard grade's record repeat the
  main sign-off's workload runs, and the long calendar run, the AHB reset
  run at 800 MHz and the crossing check, which depend on the RTL alone, run
  once for each level.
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
- The saving of release 2.2 rests on the SRAMs' typical-only Liberty view,
  which charges 1.345 pJ to the clock pin on every clocked edge whatever
  the chip enable. A vendor view that charges a deselected edge less would
  show a smaller saving. The calendar walk's reads still cost the parameter
  and calendar macros 0.96 mW on their clock pins at 900 MHz on the
  workload, and the queue table's gates are open on 70% of the edges.
- `gunnison_psb`'s setup slack at 900 MHz is +21.9 ps (2.2: +23.1 ps,
  2.1: +44.5 ps), on the pool read into the active table's held deduction.
  The tap levels are steps of about 30 ps, so the pool's pins arrive about
  12 ps later against the registers than in 2.1, and the macro pins keep
  2.1's arrival only to within about 12 ps in both levels. No finer tap
  trim exists.
- Two mutants of the gates' logic survive the bench (an inverted test
  enable at one pool gate, and the table gate's enable stuck open),
  because a gate held open changes no function and the closed-gate
  assertions judge the enables, not the gate's pin; the bench judges only
  the ports. The mutant checks pass over their bars (96.67% and 95%), so no
  pending row can hold them.
- The bench's held admission cases (a trigger's load kept one edge behind
  another station's close notification) rely on arms waiting while any
  notification is pending, which the interface does not state. If that
  wait goes, those cases fail with a `bench:` message rather than pass.
- The bench releases the two resets together or alone, never apart with an
  address phase in the first two `hclk` cycles after `hresetn` rises. The
  interface's AHB timing rule for that case (served if `rst_n` is high at
  the third `hclk` edge, ERROR otherwise) was seen only in a one-off run of
  a copy of the bench outside the repository (commit c5d70d8's message).
- The derivative's global route leaves 28 tracks over the 20% reserve
  (3 in 2.2, 9 in `gunnison_psb`), with no edge beyond its tracks and no
  violation after detailed routing.
- The locked SRAM model scrambles its output only on clocked edges, so with
  gated clocks the bench's check that read data are sampled only in the
  cycle after the read sees fewer edges. The design samples read data only
  in that cycle.
- `table_gate_closed` takes the table's enable as its condition and passes
  on an unknown one; the four-state monitor covers that case from reset.
  The monitor samples each level of `clk` 0.2 ns after its edge, a fixed
  delay against the locked four-state bench's 0.625 ns half period.
- The derivative's worst clock pin reads 48.3 ps at SS against 55 ps (2.2:
  52.3 ps), a leaf buffer behind a register clock gate. The clock-tree
  stage raises small tree buffers that drive nets wider than 60 um, which
  the tree builder leaves behind some register gates.
- Releases up to 2.0 carry the AHB reset window, in which a write in flight
  at an `hresetn` can land on another word with part of its data. Release
  2.1 closes it in both levels: the crossing check finds no such write in
  14,540 steps on 2.1's RTL and finds 94 on 2.0's slave, and the capture
  assertion holds in every bench run (run records: The crossing check on
  releases 2.0 and 2.1, Release 2.1). The crossing check joins the RTL with
  delays drawn per bit, not the netlist with extracted delays; it delays
  only the direction into `clk`, sweeps four accesses, and draws each bit's
  delay at random below the bound rather than all combinations. Its bad
  input in `make test-checks` is a short sweep whose few faults depend on
  the simulator's seeded draws.
- The bench keeps `hclk` at one phase against `clk` at 1.25 ns, so moving
  `hresetn`'s fall within an `hclk` cycle gives the same first reset edge;
  only the crossing check reaches the other phases. The bench's cuts run
  with the TSF held and no traffic.
- One branch, the register block's `default` decode, is not reached by any
  bench run (branch coverage 468 of 469, 99.79%), because the AHB slave
  answers an unmapped address with ERROR itself.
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
  60 ps limit. Release 2.1's tree enters each SRAM branch through a buffer
  of its own and gives each macro its own BUFx24. The tap levels lie 19 to
  43 ps apart, so the macros arrive from 45 ps ahead to 1 ps behind the
  registers' mean rather than 20 ps ahead, nothing bounds the wire from a
  branch's entry buffer to its root (38.7 um in the derivative), and the
  register tree's own pins reach 48 ps at SS, held under 55 ps only by the
  slew check.
- The derivative's setup slack at 900 MHz fell from +48.3 ps (2.0) to
  +23.1 ps (2.1) and +21.9 ps (2.2), on the calendar's difference register
  from its parameter staging; no path was repaired for it. Release 2.3's
  placement gives +46.0 ps, on the `dma_valid` port into an enqueue
  buffer's clock gate.
- The derivative's corner pair of clock buffers stands on a row chosen for
  its grid (just above its last VDD feed row), not by a rule shared with
  1.3; beside the pins on the north edge it gave 1.04% of VDD drop (run
  rel21a). In 2.3 the derivative's worst VDD point is a pool pair buffer
  in the north row and its worst VSS point lies at (91.4, 91.3) um.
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
  and the largest distance to a spare is 26.6 um in release 2.1 (26.6 um in 2.0).
- Counting every placed cell, repair and port buffers included, the
  derivative is at 0.6667 at placement in 2.3 (0.668 in 2.0), and sign-off
  counts its final layout at 67.4% (67.8% in 2.0).
- Both levels share the kit's and the synthesis stamps, which record the
  thread count, so a build at any count other than 8 rebuilds both levels.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, mutant and coverage checks once for both levels, `gunnison_psb` built to GDS and compared with its manifest (`make gds-check`), and for the derivative synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the project's own floorplan (outline, utilization band, pins against the pin table, M8 and M9 straps and feed points against the strap table, keep-out, chains), withdrawn-macro and SLVT checks, the crossing check on the RTL, then the bad-input checks; it ends with a line `N passed, N failed` |
| `LEVEL=gunnison_psb_c` | with any target below, works on the derivative in `build/gunnison_psb_c`; the default is `gunnison_psb` in `build/gunnison_psb` |
| `make gds-check` | builds the level to GDS and compares its SHA-256 with the level's manifest |
| `make path-lengths [PSB_PATHS_STAGE=6_final]` | the worst setup path and its length for each data-flow path of the arrangement, on the placed or the final layout |
| `make ir-probe LEVEL=gunnison_psb_c` | the derivative's drop with the grid fed along every M8 strap, which leaves what the layers under M8 drop |
| `make signoff` | for both levels, one after the other for the sign-off runs and side by side for the rest: builds the design from a clean checkout, from synthesis to GDS, with its hand-off views, the long calendar run, the AHB reset run at 800 MHz, the project's own checks (on the RTL the crossing check, and on the final layout scan shift, four-state, clock slew at every corner and mode, spare cells, the metal-only stage's refusals and planted faults, the manifest of the views) and the static drop with the block fed over all its M9 pins, then the whole sign-off; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | GDS, the LEF abstract (the abstract and the GDS checked to leave the keep-out free), Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the scan chain list and the clock insertion per corner, in `build/LEVEL/views` |
| `make views-update` | builds the hand-off views and copies the text views into the level's views folder with the manifest of the GDS, SPEF and netlist; run after any change that reaches the layout, and commit `views/` with it |
| `make signoff-800` | the standard grade's record: the final layout's setup, hold, clocks and power with `clk` at 800 MHz (`signoff/gunnison_psb_800.toml`) |
| `make bench-long` | the long-interval calendar case, with both clock periods from `design.json` |
| `make macro-power` | each SRAM macro's share of workload edges with its clock gate open and its Liberty power, from the level's main and 800 MHz sign-off runs (`build/LEVEL/macro_power.txt`) |
| `make four-state` | the four-state run from a wholly unknown start on the RTL, the synthesized and the final netlist: no control output unknown after reset, and no SRAM gate enable or macro clock pin unknown from `clk` edge 1 of the core reset |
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
| `views/` | the committed hand-off views of `gunnison_psb` and the manifest of those that are not committed; the derivative's in `views/gunnison_psb_c/` |
