Release 2.2
===========

Release 2.2 recovers power in both blocks. Each of the twelve SRAM macros
is clocked through a clock gate of its own, which opens only for the edges
at which the macro may be accessed, so the workload at TT and 900 MHz draws
38.14 mW in ``gunnison_psb`` and 37.78 mW in the compact derivative
``gunnison_psb_c``, against 61.21 and 61.63 mW in release 2.1 and the
target of 48 mW. Function, latency, intervals, ports, register map and
outlines are 2.1's. Both levels are rebuilt on all layers, ``gunnison_psb``
in release 1.3's outline and the derivative in 2.0's, each at 900 MHz with
the 800 MHz standard grade's record. The release is commit 34d97f5: commit
a24a381 with the sign-off record of its own build. A clean checkout of
a24a381 was built with ``make signoff SIGNOFF_FLAGS=--record`` (run rel22,
59 minutes at 8 threads), which signed off both levels with every project
check passing. The sign-off command's release runs on each level's build
and that commit (runs rel22-release and rel22-1.3-rel, run one beside the
other with nothing else running) each gave SIGNOFF PASS with 30 checks
passed, release true, nothing not run and the record's 18 figures within
their bounds, so 2.2 is signed off. Release 2.1 is built from commit
6aff36a, as the README says.

What changed
------------

- Each SRAM wrapper holds a clock gate (``u_gate``, one ICGx3) in front of
  its macro, whose instance path is unchanged. The pool's and the queue
  table's gates open for the reads and writes that the pipeline plans, the
  admission decision left out, and the parameter and calendar gates in the
  calendar sequencer's access states. The chip enables are unchanged and
  keep the final say. Eight assertions state when each gate must be open
  and when closed, in functional operation only.
- In scan shift the macro gates open with every other gate, and the
  initialization pass after the next core reset rewrites the macros.
- The clock-tree stage takes the gates' clock pins off ``clk`` where it took
  the macro pins, and each gate stands before its macro's BUFx24 on the
  hand-built branch. A tree buffer smaller than BUFx12f that drives a net
  wider than 60 um is raised to BUFx12f.
- The project's four-state check watches every gate enable and macro clock
  pin on the RTL and both netlists.
- Both sign-off configurations hold workload power to at most 48 mW at
  900 MHz, and ``make macro-power`` gives each macro's open-gate share and
  power at both grades.

Nothing changes at the ports, and the hand-off views keep their pins and
outlines. The clock insertion at the pins moved with the new trees
(integration notes, Clocks and resets).

Figures
-------

All figures are from run rel22, those at 800 MHz from its layouts timed at
1,250 ps in the same run, beside 2.1's from run rel21. Figures that rest on
the SRAMs' typical-only Liberty view are estimates.

=================================== ==================== ==================== ==================== ====================
figure                              ``gunnison_psb_c``   2.1 (rel21)          ``gunnison_psb``     2.1 (rel21)
=================================== ==================== ==================== ==================== ====================
power at TT, 900 MHz                37.78 mW             61.63 mW             38.14 mW             61.21 mW
power at TT, 800 MHz                33.84 mW             54.95 mW             34.16 mW             54.58 mW
macros' Liberty clock-pin power     6.91 mW              29.20 mW             6.91 mW              29.20 mW
setup at SS, 900 MHz                +21.9 ps             +23.1 ps             +23.1 ps             +44.5 ps
setup at SS, 800 MHz                +160.9 ps            +162.1 ps            +162.1 ps            +183.5 ps
hold at SS, FF                      +37.5, +13.6 ps      +42.0, +11.1 ps      +38.8, +12.8 ps      +44.0, +13.1 ps
hold at FF, port and macro inputs   +23.7, +16.9 ps      +21.8, +16.6 ps      +20.2, +18.0 ps      +23.1, +20.8 ps
gate enables, setup SS, hold FF     +115.8, +88.0 ps     (no gates)           +225.4, +92.3 ps     (no gates)
clock slew, SS, TT, FF              52.3, 40.9, 36.2 ps  48.7, 40.2, 37.1 ps  43.4, 36.1, 33.5 ps  47.2, 39.9, 37.6 ps
static drop, VDD and VSS            0.68%, 0.60%         0.88%, 0.82%         0.56%, 0.52%         0.76%, 0.68%
cells in the layout, SLVT share     48,539, 0.60%        49,862, 0.71%        48,803, 1.37%        47,958, 1.39%
wire                                417,042 um           428,313 um           417,825 um           412,113 um
=================================== ==================== ==================== ==================== ====================

The power figures include the specification's per-macro figures (19.69 mW
at 900 MHz), which sign-off adds so that the drop covers any access
pattern. On the workload the queue table's gates are open on 70.2% of the
edges, the calendar's on 32.9%, the parameter macro's on 6.3% and the pool
macros' on 3.9 to 27.9%.

The saving rests on the SRAMs' Liberty view, which is typical only and
charges 1.345 pJ to the clock pin on every rising and falling edge whatever
the chip enable. A vendor view that charges a deselected edge less would
show a smaller saving. The calendar walk's reads are function and were not
changed: on this workload, which runs the walk throughout, the parameter
and calendar macros still cost 0.96 mW on their clock pins at 900 MHz and
1.22 mW in all, beside the 2.81 mW of the specification's figures for the
two.

The derivative's worst setup path is the calendar's ``next_diff`` from its
parameter staging, and that of ``gunnison_psb`` the pool read into the
active table's held deduction (bank 1's hi half to
``u_active.held_owed[24]``), at both grades. The run record gives the paths.

What is weak
------------

The README lists the weaknesses. Those of this release: ``gunnison_psb``'s
setup slack fell to +23.1 ps from 2.1's +44.5 ps, on the pool read whose
macro pins now come 12 ps later against the registers, since the tap levels
are steps of about 30 ps; two mutants of the new logic that hold a gate open
survive, as no function changes; the locked SRAM model scrambles its output
only on clocked edges, so with gated clocks the bench's late-sampling check
sees fewer edges; and the derivative's worst clock pin reads 52.3 ps
against 55 ps. CI passed its 11 steps in 11 minutes on commit ace1f45 with
nothing else running.
