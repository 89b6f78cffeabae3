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

The picture is drawn by `make picture` from the final layout of run rel3. The
pool's four banks stand as facing pairs in two rows on the west side, the
queue table at the east end of the lower row beside the street, and the TWT
parameter and calendar macros in the north-east corner. Cells are shaded by unit; synthesis keeps
hierarchical names only on registers, so every other cell takes the unit of
the cells it connects to. The process monitor's keep-out is the hatched
south-east corner, and each edge is labelled with its interface.

## Targets and results

Release 1.0 is run rel3: a clean clone of commit 8766dbb built from the RTL
to GDS and the hand-off views with `make signoff` at 8 threads, which gave
SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable) with every project check passing, followed by the sign-off
command's release run on that build (rel3-release), which gave SIGNOFF PASS
with nothing open. The release note is in `doc/release_1.0.rst`. Later commits
touch only the README, `doc/` and `runs/`. Figures that rest on the
SRAMs' typical-only Liberty view (clock-to-output, power and drop) are
estimates.

| target | specification | measured (rel3) |
| --- | --- | --- |
| core clock, setup at SS with 5% OCV and 3% uncertainty | 1,250 ps | +42.1 ps slack |
| hold at SS and FF, 10 ps uncertainty | 0 | +39.7 ps (SS), +12.1 ps (FF) |
| AHB clock 400 MHz, scan shift 100 MHz | 2,500 ps, 10,000 ps | met in both modes, shift setup +7.17 ns |
| port budgets (east 500, west 625, north 1,125 ps) | met | met; port-register skew 17.9 ps |
| release latency | 5 cycles | 5 (`bench_release_latency_cycles`) |
| same-station release interval | 2 cycles | 2.0 (`bench_release_interval_cycles`) |
| mixed enqueue and release interval | 2 cycles | 2.0 (`bench_op_interval_cycles`) |
| SLVT share | at most 25% | 0.85% of 47,881 final cells |
| outline | 1.3:1, 53%, fixed at the RTL freeze | 191.592 x 147.960 um (28,348 um2, the limits' goal); 52.8% at placement of this netlist |
| keep-out 30 x 30 um south-east | no cells or routing | none, by the floorplan check, the routing stage and the abstract check |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 used, M8 and M9 supply only |
| static IR drop per rail | 3%, of which the block takes 1% | 0.62% (VDD) and 0.68% (VSS) fed as the integration notes state, 0.53% and 0.55% fed over all M9 pins |
| clock slew | 60 ps on every tree pin, every corner and mode | 56.0 ps at SS, 38.4 ps at TT, 32.7 ps at FF, in both modes |
| withdrawn 256x128 macro | absent from kit and netlists | absent (project check) |
| cells | planned about 37,300 synthesized (the limits' ceiling 75,000) | 36,705 synthesized, 47,881 after scan, tree and repair |
| DRC, LVS, antennas | clean | 0 markers beyond stock classes; LVS 7 of 7; the kit has no antenna rules |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 99.8% branches; 100% and 100%, no survivor |

## What is closed and what is open

Closed in rel3, each with its record in `runs/`:

- The outline is fixed at the frozen die and core in the floorplan stage, and
  sign-off's goal on the die area passes (28,348 um2).
- Both modes' constraints hold every clock-tree pin to 60 ps at every corner.
  The SRAM pool branch is split by macro row with BUFx24 pair buffers, and
  the project's slew check, which fails `make signoff` on any pin over the
  limit, reads 56.0 ps at worst at SS (78.6 ps before).
- The M8 and M9 straps are sized for the block's 1% share of the drop, under
  a feed that the integration notes state for the top (0.68% at worst).
- The AHB slave settles from an unknown start, and the four-state check
  judges the final netlist from a wholly unknown start.
- No mutant survives, and the worst paths and what each timing exception
  covers are on record.
- The hand-off carries the constraints of both modes, an abstract that
  leaves the keep-out free (with its own check), the chain list and the
  clock insertion per corner.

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
- `make signoff` takes about an hour at 8 threads, 20 minutes of it for the
  second drop measurement, whose workload run repeats the main sign-off's.

## Using it

| command | what it does |
| --- | --- |
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, mutant and coverage checks, synthesis and the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the project's own floorplan, withdrawn-macro, SLVT and bad-input checks; it ends with a line `N passed, N failed` |
| `make signoff` | rebuilds everything from the RTL to GDS and the hand-off views, runs the long calendar run, the project's own checks on the final layout (scan shift, four-state, clock slew at every corner and mode) and the static drop with the block fed over all its M9 pins, then the whole sign-off |
| `make handoff` | GDS, the LEF abstract (checked to leave the keep-out free), Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the scan chain list and the clock insertion per corner, in `build/gunnison_psb/views` |
| `make model` | the Murphi protocol models (outside CI) |
| `make metal-eco ECO=FILE` | a metal-only change on the final database: connects spare cells as the change description says, routes the touched nets and writes the changed layout to `build/gunnison_psb/metal_eco` (or `ECO_OUT`); the format is described at the top of `flow/metal_eco.tcl` |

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
