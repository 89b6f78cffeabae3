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

![layout](doc/layout.png)

The picture, drawn by `make picture`, is the final layout of run rel1 (M1 to M4, cells and macros): the
pool's four facing pairs in two rows on the west side, the queue table at the
east end of the street between them, the TWT parameter and calendar pair in the
north-east corner, and the process monitor's keep-out in the south-east corner.

## Targets and results

The block is signed off: run rel2, a clean clone of commit 8e420f1 built from
the RTL to GDS with `make signoff`, gave SIGNOFF PASS (29 checks passed, none
open; frozen, antenna, rebuilt, levels and faults not applicable), and the
project's own checks in that run passed. The figures below are from rel1 and
rel2, which gave the same layout. Figures that rest on the SRAMs'
typical-only Liberty view (clock-to-output, power) are estimates.

| target | specification | measured (rel2) |
| --- | --- | --- |
| core clock, setup at SS with 5% OCV and 3% uncertainty | 1,250 ps | +50.4 ps slack |
| hold at SS and FF, 10 ps uncertainty | 0 | +33.3 ps (SS), +9.7 ps (FF) |
| AHB clock 400 MHz, scan shift 100 MHz | 2,500 ps, 10,000 ps | met in both modes, shift setup +7.16 ns |
| port budgets (east 500, west 625, north 1,125 ps) | met | met; port-register skew 17.5 ps |
| release latency | 5 cycles | 5 (`bench_release_latency_cycles`) |
| same-station release interval | 2 cycles | 2.0 (`bench_release_interval_cycles`) |
| mixed enqueue and release interval | 2 cycles | 2.0 (`bench_op_interval_cycles`) |
| SLVT share | at most 25% | 1.5% of 47,573 final cells |
| outline | 1.3:1, 53% | 191.592 x 147.960 um, 53.0% at placement by the specification's measure |
| keep-out 30 x 30 um south-east | no cells or routing | checked by the floorplan check and the routing stage |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used, M8 and M9 supply only |
| static IR drop per rail | 3% (block share 1%) | 0.75% |
| clock-pin slew | 60 ps at TT | 25.7 ps at the registers; 54.0 ps worst on the tree at TT |
| withdrawn 256x128 macro | absent from kit and netlists | absent (project check) |
| cells | about 50,000 planned | 37,317 synthesized, 47,573 after scan, tree and repair |
| DRC, LVS, antennas | clean | 0 markers beyond stock classes; LVS 7 of 7; the kit has no antenna rules |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 99.8% branches; 96.7% and 95% |

## RTL freeze

The RTL is frozen at commit dbcb45c. The outline that the specification's 53%
formula gives for the frozen netlist is a die of 191.592 x 147.960 um
(28,348 um2), a core of 189.432 x 145.800 um; the scan netlist's 6,076 um2 of
cells and 8,076 um2 of macros fill 53.0% of the core less the keep-out.

## Known weaknesses

- The planned 50,000 cells were an estimate: one active-table entry costs
  about 1,070 cells, twice the plan's figure, so the block is 37,317 cells at
  the largest accepted table depth of 20. Nothing was added to reach a size.
- Two mutants survive (an always-read enable of pool bank 3, and a walk state
  that only revisits a chain); no test found an effect of either at the ports.
- The long-interval case (an interval above 2^24 us) needs 16.8 million
  cycles, so it runs in `make signoff` (`make bench-long`), not in the
  sign-off bench.
- At SS, 11 clock pins of the SRAM pair buffers reach 78.6 ps of slew. The
  constraints set no clock-path slew limit, and sign-off's 60 ps applies at TT.
- More than about 31 stations due within the same 2 us are armed late, by up
  to 3 us when all 256 share one wake time.
- The four-state run of the final netlist from a wholly unknown start shows
  unknown outputs. It was traced to three AHB-side registers that reset over
  two edges, which the simulator cannot resolve; the check therefore runs the
  netlist from each of their eight start values, all clean, and reports the
  unknown start without judging it.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the project's own floorplan, withdrawn-macro, SLVT and bad-input checks; it ends with a line `N passed, N failed` |
| `make signoff` | rebuilds everything from the RTL to GDS and the hand-off views, runs the long calendar run and the project's own checks on the final layout (scan shift, four-state, clock slew), then the whole sign-off |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/gunnison_psb/views` |
| `make model` | the Murphi protocol models (outside CI) |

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
| `doc/` | specification, interface, design review, rebank and integration notes |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO, finishing and views |
| `scripts/` | kit set-up without the withdrawn macro and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the run table and the records of runs that decided something |
| `tests/cases/` | the project's own bad inputs, each failing its check |
