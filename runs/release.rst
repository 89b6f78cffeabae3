Release 1.0 (runs rel3 and rel3-release)
========================================

Run rel3 cloned commit 8766dbb into a fresh folder with an empty build and
ran ``make signoff THREADS=8``: the flow from the RTL to GDS and the hand-off
views, the long calendar run, the project's own checks (withdrawn macro, SLVT
share, floorplan, scan shift, four-state from a wholly unknown start, clock
slew at every corner and mode, and the checks' bad inputs), the drop fed over
all M9 pins, and the whole sign-off. It took 60 minutes, of which about 20
went to the second drop measurement. Run rel3-release then ran the sign-off
command with ``--release`` on the same build, in 32 minutes.

.. code-block:: text

   rel3          SIGNOFF PASS gunnison_psb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rel3-release  SIGNOFF PASS gunnison_psb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                 (report: verdict PASS, release true, nothing not run)

   figures: bench_release_latency_cycles=5 bench_release_interval_cycles=2 bench_op_interval_cycles=2
            synth_cells=36705 die_area_um2=28348 core_area_um2=27619 cell_area_um2=7073.8
            wire_length_um=4.132e+05 power_mw=54.461 period_ns=1.25 setup_slack_ns=0.042106
            hold_slack_ns=0.012054 timed_endpoints=36144 exceptions=20 excepted_endpoints=17438

The project's checks in rel3:

.. code-block:: text

   utilization: cells 6040.5 um2, macros 8075.8 um2, core 189.432 x 145.800 um, 0.5283
   outline: die 191.592 x 147.960 um, frozen 191.592 x 147.960 um
   scan_shift_check: PASS 17 chains, 8489 cells
   four_state_check: build/gunnison_psb/6_final.v    0.8 s  clean
   clock_slew_check: func slow pins 11027 worst 56.0 ps at psb_cts_corner_pair/A limit 60 ps over 0
   clock_slew_check: shift slow pins 11027 worst 56.0 ps at psb_cts_corner_pair/A limit 60 ps over 0
   vt_share: SLVT      407   0.85%
   check_abstract: PASS gunnison_psb: 572 shapes of 507 pins and the obstructions on 16 layers,
                   none over the keep-out
   ir (all M9 pins): 0.53171 % VDD, 0.55186 % VSS

rel3 gave the same final DEF as the working-tree run int2, byte for byte, so
the int2 sign-off's figures equal rel3's. The worst clock-slew pin at SS is
now the input of the parameter and calendar pair's buffer (56.0 ps), which
the register tree drives, where tree1 read 52.8 ps at a pool pair buffer's
output on the earlier netlist. The sign-off record file (``runs/signoff.csv``)
was not renewed, because every main figure of rel3 lay within its 2% and the
record check passed.

Release 1.1 (runs rel4 and rel4-release)
========================================

Run rel4 cloned commit 8ae23b7 into a fresh folder with an empty build and
ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: the flow from the RTL
to GDS and the hand-off views, the long calendar run, the project's own
checks, the drop fed over all M9 pins, the manifest of the views, and the
whole sign-off with its figures written to ``runs/signoff.csv``. It took 70
minutes, 22 of them for the second drop measurement, beside a CI run on the
same machine. The record was committed in the clone as commit ea7b2a3, and
run rel4-release then ran the sign-off command with ``--release`` on the
same build and that commit, in 36 minutes.

.. code-block:: text

   rel4          SIGNOFF PASS gunnison_psb: 29 passed; not applicable: frozen, antenna, levels, faults, record
                 (record: 16 figures were written to runs/signoff.csv, not compared)
   rel4-release  SIGNOFF PASS gunnison_psb: 30 passed; not applicable: frozen, antenna, levels, faults
                 (report: verdict PASS, release true, nothing not run; record 18 of 18 items passed)

   figures: bench_release_latency_cycles=5 bench_release_interval_cycles=2 bench_op_interval_cycles=2
            synth_cells=36705 die_area_um2=28348 core_area_um2=27619 cell_area_um2=7109.5
            wire_length_um=4.0832e+05 power_mw=54.546 period_ns=1.25 setup_slack_ns=0.054345
            hold_slack_ns=0.012275 timed_endpoints=36144 exceptions=20 excepted_endpoints=17438

   rebuilt: views/gunnison_psb.lef equals build/gunnison_psb/views/gunnison_psb.lef
            views/gunnison_psb_slow.lib: 0 entries differ (and typical, fast)
            both SDCs, the scan chains and the clock insertion equal the build's

The project's checks in rel4:

.. code-block:: text

   utilization: cells 6040.5 um2, macros 8075.8 um2, core 189.432 x 145.800 um, 0.5283
   utilization with the spare cells: 54.2 um2 of spares, 0.5304
   outline: die 191.592 x 147.960 um, frozen 191.592 x 147.960 um
   check_spares: 456 spare cells in 24 islands (specification 456 in 24)
   check_spares: PASS
   scan_shift_check: PASS 17 chains, 8489 cells
   four_state_check: build/gunnison_psb/6_final.v    1.0 s  clean
   clock_slew_check: func slow pins 10965 worst 53.1 ps at psb_cts_pool_pair3/Y limit 60 ps over 0
   clock_slew_check: shift slow pins 10965 worst 53.1 ps at psb_cts_pool_pair3/Y limit 60 ps over 0
   vt_share: SLVT      340   0.71%
   check_abstract: PASS gunnison_psb: 572 shapes of 507 pins and the obstructions on 16 layers,
                   none over the keep-out
   check_keepout_gds: PASS gunnison_psb: no shape on any of 42 layers in the keep-out
   metal_eco: 11 refusals in tests/cases/metal_eco_bad.txt, nothing changed
   check_manifest: PASS 3 views in build/gunnison_psb/views match views/MANIFEST.sha256
   ir (all M9 pins): 0.54157 % VDD, 0.56157 % VSS

rel4 gave the same final DEF as the working-tree builds int1 and i2, byte
for byte, and the same figures as int1's sign-off; its views equal the
committed ones, which i2 wrote. The record renewed six of rel2's rows: the
wire length (408,321 um, 2.2% under rel2's, on which int1's record check
had failed), the cell area, the power, both slacks and the synthesized
cells (36,705 since the AHB slave's reset change).

Release 1.2 (runs rel5 and rel5-release)
========================================

Run rel5 cloned commit eaaf175 into a fresh folder with an empty build and
ran ``make signoff SIGNOFF_FLAGS=--record``. In this order it built the base
from the RTL to GDS at 8 threads and held its GDS to 1.1's SHA-256, patched
a copy of the sources and synthesized it, applied ``eco/late_arm.eco`` to the
base, built the hand-off views of the changed layout, ran the long calendar
run on the patched copy, the project's own checks on the changed layout and
the drop fed over all M9 pins, checked the manifest, and ran the whole
sign-off with ``signoff/gunnison_psb_late_arm.toml``, writing its figures to
``runs/signoff.csv``. It took 44 minutes, beside a CI run on the same
machine. The record was committed in the clone as commit dc20714, and run
rel5-release then ran the sign-off command with ``--release`` on the same
build and that commit, in 19 minutes.

.. code-block:: text

   rel5          SIGNOFF PASS gunnison_psb_late_arm: 30 passed; not applicable: antenna, levels, faults, record
                 (record: 16 figures were written to runs/signoff.csv, not compared)
   rel5-release  SIGNOFF PASS gunnison_psb_late_arm: 31 passed; not applicable: antenna, levels, faults
                 (report: verdict PASS, release true, nothing not run; record 18 of 18 items passed)

   figures: bench_release_latency_cycles=5 bench_release_interval_cycles=2 bench_op_interval_cycles=2
            synth_cells=37501 die_area_um2=28348 core_area_um2=27619 cell_area_um2=7109.5
            wire_length_um=4.0927e+05 power_mw=54.548 period_ns=1.25 setup_slack_ns=0.05384
            hold_slack_ns=0.012275 timed_endpoints=36146 exceptions=20 excepted_endpoints=17440
   frozen:  base_layers 0 changes, pins 0 changes, outline 0 changes
   goals:   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0); ir_drop_pct 0.688 (at most 1)

The project's checks in rel5:

.. code-block:: text

   base-check: PASS the base GDS is release 1.1's (fd69ec71..., 8 threads)
   metal_eco: 0 design-rule markers, 0 wiring faults, 0 touched nets unrouted, 0 shapes in the keep-out
   metal_eco: cells moved or resized 0, added 0, removed 0
   check_spares: PASS (456 placed; 28 used in c2r3, c3r3, c4r3; unused counts as specified less the used)
   scan_shift_check: PASS 17 chains, 8489 cells
   four_state_check: build/gunnison_psb/patched/6_final.v    1.0 s  clean
   clock_slew_check: func slow pins 10965 worst 53.1 ps at psb_cts_pool_pair3/Y limit 60 ps over 0
   clock_slew_check: shift slow pins 10965 worst 53.1 ps at psb_cts_pool_pair3/Y limit 60 ps over 0
   vt_share: SLVT      340   0.71%
   check_abstract: PASS gunnison_psb: 572 shapes of 507 pins and the obstructions on 16 layers,
                   none over the keep-out
   check_keepout_gds: PASS gunnison_psb: no shape on any of 42 layers in the keep-out
   test-metal-eco: every bad line refused, the sound change passed, every planted fault failed its check
   test-spare-eco: the spare check failed on the unchanged layout and the partial description,
                   passed on the changed layout
   check_manifest: PASS 3 views in build/gunnison_psb/patched/views match views/MANIFEST.sha256
   ir (all M9 pins): 0.54157 % VDD, 0.56157 % VSS

rel5's changed layout equals the working tree's eco2 (the same GDS hash in
the manifest), and its views equal the committed ones. 1.1's own
configuration was not run on the base, because the base's GDS is 1.1's byte
for byte. The record holds 1.2's figures under ``gunnison_psb_late_arm``
beside 1.1's rows, which stay as rel4 wrote them.
