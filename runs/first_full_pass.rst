First full pass to GDS and sign-off
===================================

The frozen RTL went from synthesis to GDS with ``make signoff`` twice. The
first whole run (run3, a working tree) gave SIGNOFF FAIL with three open
items; the second (rel1, a clean clone of the committed project, 8 threads)
failed only on rows of the open-items list under which nothing failed any
more.

Open items of run3
------------------

==================== =============================================================================
class                sign-off line
==================== =============================================================================
gate simulation      ``final/test=scan``: ERROR edge 3231: release response with no release in
                     flight, from seeds 1 to 3 and from all ones; ``synth.v`` passed all twelve runs
static drop          ``drop/VDD`` 5.37 % (37.6 mV at 88.6, 43.5 um), ``drop/VSS`` 4.79 % at the
                     calendar macro, against 3 %, fed at twelve points per rail on the M9 straps
record               ``runs/signoff.csv`` has no row for ``gunnison_psb``
==================== =============================================================================

Every other check passed: setup +50.4 ps at SS, hold +9.7 ps at FF, 0 router
violations, 0 DRC markers beyond the stock classes, LVS 7 of 7, equivalence
and the RTL match proved, crossings 7 of 7.

Causes and fixes
----------------

The scan run of the testbench raised ``scan_en`` for 40 cycles while the
clocks ran. On the final netlist that shifts every chain, and the run turned
its port checks on again 1 ps after both resets were asserted, while the
``mac_*`` registers may keep chain data until the first edge of the reset.
The checks now start from that edge. The RTL did not change.

The drop was measured with feed points that we had chosen ourselves, twelve
per rail, in the absence of a bump map. The block is fed by the SoC top over
its M9 supply pins, and the specification's 3% is shared between the levels.
The block now takes 1% of it (a goal on ``ir_drop_pct`` in the sign-off
configuration) and is fed over its M9 pins, leaving 2% to the top's grid and
bumps. With a feed point on every M9 strap the drop was 2.91% on VDD, so the
figure depends mainly on where the top feeds the straps.

The record was written by the rel1 run with ``--record``. With the rows
removed, run rel2 (a clean clone of commit 8e420f1, ``make signoff``, 8
threads, 21 minutes) gave SIGNOFF PASS with 29 checks passed, and the same
figures.

Figures of rel1
---------------

========================= ==================== =====================
figure                    value                limit
========================= ==================== =====================
setup slack, SS           +50.4 ps             0
hold slack, FF            +9.7 ps              0
clock skew                42.9 ps
clock-pin slew, TT        25.7 ps              60 ps
port skew                 17.5 ps              62.5 ps
pool SRAM clock spread    17.2 ps at SS        50 ps, one branch
static drop               0.75 % (5.2 mV)      1 % (block share of 3 %)
power, workload           54.3 mW              estimate (SRAM views)
cell area                 7,031 um2
die                       191.592 x 147.960 um
synthesized cells         37,317               100,000
router violations         0                    0
========================= ==================== =====================

Not judged by sign-off and run by the project's own checks in the same build:
scan shift through all 17 chains (8,489 cells) passed, the four-state run
passed on the RTL and the final netlist, and the clock-pin slew was 54.0 ps at
TT, 50.1 ps at FF and 78.6 ps at SS (11 pins over 60 ps at SS, all at the
SRAM pair buffers; the constraints set no clock-path slew limit, and
sign-off's limit is 60 ps at TT).
