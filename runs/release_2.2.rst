Release 2.2 (runs sf1, sf2, dev22a, dev22b, rel22, rel22-release, rel22-1.3-rel)
================================================================================

Release 2.2 clocks each of the twelve SRAM macros of both blocks through a
clock gate of its own, opened only for the edges at which the macro may be
accessed, and rebuilds both levels on all layers. This record has the
change, the function sign-off with the locked bench, the four-state
monitor, the clock tree, the power before and after, both closures and the
record and release runs.

The change
----------

Each SRAM wrapper holds ``u_gate`` (``psb_macro_gate``, one ICGx3) in front
of ``u_macro``, so every macro keeps its instance path. The chip enables
are as in 2.1 and each stays a subset of its gate's enable:

========================== ======================================================== ==================================
macros                     gate open for the edge when                              left out of the gate
========================== ======================================================== ==================================
pool bank *b*, lo and hi   an operation in E2 reads bank *b* (``read_low``,         the admission term
                           ``read_high``), or E3 plans a write into bank *b*        (``rel_e3_open``, ``rel_e3_fits``)
                           (``e3_pool_low``, ``e3_pool_high``,                      of the hi half's release write
                           ``e3_pool_release``), or the initialization pass
queue table, both halves   an operation issues (``issue_release``,                  the admission term of a release's
                           ``issue_enqueue``, ``issue_host``), or E3 pops or holds  record write
                           a release of a nonempty list, or the initialization pass
TWT parameters             the sequencer is in a state that may read or write it    the unlink step's choice, the
                           (initialization, visit, register and event reads,        position step's write, a register
                           unlink, link, position read, register reply)             write's select
calendar                   the same for the calendar macro (initialization, head    the unlink step's choice
                           and visit reads, register read, unlink, link, position
                           read and write)
========================== ======================================================== ==================================

Every term is a register or is decoded from registers of the cycle before
the edge. Eight assertions state the intent (``u_queue.pool_gate_open``,
``pool_gate_closed``, ``table_gate_open``, ``table_gate_closed``,
``u_calendar.param_gate_open``, ``cal_gate_open``, ``param_gate_closed``,
``cal_gate_closed``), disabled unless the synchronized reset is 1 and
``scan_en`` is 0. The synthesis script takes ICGx3 among the kit cells that
the RTL may name. Sign-off counts 36,733 synthesized cells, 252 more than
2.1's 36,481.

Function sign-off with the locked bench (runs sf1, sf2)
-------------------------------------------------------

The bench is the locked copy of release 2.1's commit, unchanged. The
sign-off command's design and bench groups on the changed RTL (run sf1)
passed the design's 14 items and the bench's 16 (every run, both clocks
and the reset), with release latency 5 and both intervals 2. The function
group (run sf2, ``--only lock,design,bench,mutants,coverage``) passed all
five checks:

============================ ============================ ============================
figure                       release 2.1 (rel21)          release 2.2 (sf2)
============================ ============================ ============================
lines                        99.84% (1,214 of 1,216)      99.84% (1,214 of 1,216)
branches                     99.79% (466 of 467)          99.79% (466 of 467)
mutants, all                 100%                         96.67% (29 of 30)
mutants, control             100%                         95% (19 of 20)
============================ ============================ ============================

The two lines and the branch left are ``psb_core_regs``'s unreachable
default decode, as in 2.1, so every line and branch of the new logic is
covered. Two mutants of the new logic survive, and both hold a gate open,
which changes no function:

.. code-block:: text

   survivor 12 (all): rtl/psb_macro_gate.sv:11: u_queue.u_pool.g_bank[0].u_high.u_gate.test_en inverted at pin SE of u_queue.u_pool.g_bank[3].u_high.u_gate.u_icg
   survivor 106 (control): rtl/psb_queue_manager.sv:514: 'issue_release | issue_enqueue | issue_host | e3_pop' stuck at 1 in 'issue_release | issue_enqueue | issue_host | e3_pop | (e3_release & e3_nonempty)', in the logic of u_queue.table_open

The locked bench cannot see either: its SRAM model treats every clocked
edge alike, and the closed-gate assertions judge the enables, not the pin
that a mutant at ``SE`` moves. Both mutant checks pass over their bars, so
no pending row can hold them (a row under which nothing fails must go);
they are listed in the README's weaknesses instead.

The four-state monitor
----------------------

The project's four-state check now binds a monitor into the locked
four-state bench that reads each gate's ``ENA`` pin and each macro's
``clk`` pin by name, on the RTL and, under their flat escaped names, on the
synthesized and the final netlist. It samples both levels of ``clk`` and
fails on an unknown value from edge 1 of the core reset on (the enables'
registers are reset there, and a gate's latch opens on the low level after
it), on a missing name and on a run whose monitor did not reach the
bench's last edge. On all three the enables were unknown only before edge
1 and the macro clock pins only in the high level of edge 1; 12 macros were
watched over 442 edges (884 samples). ``make test-checks`` runs two bad
inputs, a queue manager whose table gate also takes a flag without reset,
and a netlist without the names:

.. code-block:: text

   four_state_check: RTL    0.2 s  FAIL
         unknown: u_queue.u_table.u_low clock from clk edge 283 (high, init), 146 times
         unknown: u_queue.u_table.u_high clock from clk edge 283 (high, init), 146 times
         unknown: u_queue.u_table.u_low enable from clk edge 282 (high, init), 5 times
   four_state_check: FAIL netlist tests/cases/four_state_x/gunnison_psb.sv has no instance \u_queue.u_pool.g_bank[0].u_low.u_gate.u_icg  and 23 more of the gates and macros

The bench's own port check stayed clean on the first input, so only the
monitor caught it. The table's ``table_gate_closed`` assertion takes
``table_open`` as its condition and passes on an unknown one.

Development layouts (runs dev22a, dev22b)
-----------------------------------------

Run dev22a built both levels in the working tree from commit 30e8a81, the
first with the clock-tree stage's gates. Global routing left an overflow of
1 in each level and detailed routing no violation. The main sign-off run of
``gunnison_psb`` (dev22a-1.3) passed 29 checks and failed only the record
check, since its figures were no longer 2.1's (38.13 mW against 61.21 mW
recorded). The derivative's slack, clocks, power, electrical and sdc checks
(dev22a) passed, with +28.8 ps of setup and 37.79 mW. The project's checks
on the derivative's layout then failed twice, and each cause was fixed:

- The crossing check failed every sweep on ``u_queue.pool_gate_open`` and
  ``pool_gate_closed`` in its setup, where the synchronized reset is still
  unknown. A ``disable iff`` on an unknown reset does not disable, and the
  pool assertions, which compare a vector with zero, fail on unknown bits.
  The eight assertions are now disabled unless the reset is 1 and
  ``scan_en`` is 0 (commit b288ad7, no logic changed), and the check passes
  all 14,540 steps.
- The derivative's clock-slew check read 55.4 ps at SS on
  ``clkbuf_leaf_0__09245_/A``. Behind active-table entry 18's clock gate
  the tree builder had left a BUFx8 driving three leaf buffers over 84 um.
  The clock-tree stage now raises a BUFx4, BUFx6f or BUFx8 of the built tree
  that drives a net wider than 60 um, its buffer distance, to BUFx12f
  (commit dd9fc2c: 11 buffers in the derivative, 5 in ``gunnison_psb``), and
  the worst pin reads 52.3 ps.

Run dev22b rebuilt both levels from commit dd9fc2c and ran the project's
checks. On ``gunnison_psb`` the metal-only stage's planted-fault test looked
for the moved cell ``u_regs.addr[11]$_SDFF_PP0_`` by its plain name, while
the stage printed it escaped; the stage now prints plain names (commit
577e7c0), and the test passed on the same layout. Every other check passed
on both levels. dev22b's layouts are the ones that run rel22 built again
from the clean clone, to the same GDS.

The clock tree
--------------

Each gate's clock pin now hangs on the branch where the macro pin hung, and
the macro's BUFx24 follows the gate. In ``gunnison_psb``'s worst path at SS
the pool's north row buffer switches at 279.6 ps, the gate's output at
315.1 ps and the macro pin at 360.1 ps, so the gate adds 35.5 ps and its
clock pin leads the macro pin by 80.5 ps. The tap search keeps its aim,
the macros 20 ps ahead of the registers' mean at SS, and picks its level
with the gate included:

=========================== ================= ================= ================= =================
branch                      ``gunnison_psb``  ``gunnison_psb``  derivative        derivative
                            2.1 (rel21)       2.2 (rel22)       2.1 (rel21)       2.2 (rel22)
=========================== ================= ================= ================= =================
pool entry, tap level       6                 7                 6                 6
corner entry, tap level     3                 4                 4                 4
registers' mean, SS         356.1 ps          378.7 ps          361.1 ps          313.5 ps
pool and table, SS          -45 to -36 ps     -33 to -24 ps     -8 to +1 ps       -18 to -9 ps
corner pair, SS             -17, -16 ps       -11, -8 ps        -28, -26 ps       -24, -20 ps
pool and table, FF          -19 to -10 ps     -14 to -6 ps      +0 to +9 ps       -4 to +3 ps
=========================== ================= ================= ================= =================

The macro figures are against the registers' mean, from the clock-tree
stage's log. With steps of about 30 ps between levels the arrival keeps
2.1's to within about 12 ps. Every tree pin is within 55 ps at every corner
and mode in both levels (the project's clock-slew check in rel22):

================== ==================================================== ========= =========
level              SS                                                   TT        FF
================== ==================================================== ========= =========
``gunnison_psb``   43.4 ps (the queue table hi half's gate, ``CLK``)    36.1 ps   33.5 ps
derivative         52.3 ps (a leaf buffer behind entry 17's clock gate) 40.9 ps   36.2 ps
================== ==================================================== ========= =========

Both modes are the same tree, since ``scan_en`` only opens the gates.

Power before and after
----------------------

``make macro-power`` reads each macro's clock-pin activity and Liberty
power from the main and the 800 MHz sign-off runs. On the workload at TT
and 900 MHz (run rel22, ``gunnison_psb``; the derivative's figures are
within 0.01 mW a macro, and both levels' 2.1 figures are 2.42 to 2.44 mW of
clock-pin power a macro, every edge open):

.. code-block:: text

   macro                                                         900MHz                    800MHz
                                                 open    clock    total    open    clock    total
   u_calendar.u_calendar.u_macro                32.9%    0.804    0.935   32.9%    0.715    0.846
   u_calendar.u_param.u_macro                    6.3%    0.154    0.285    6.3%    0.136    0.267
   u_queue.u_pool.g_bank[0].u_high.u_macro       6.1%    0.160    0.293    6.9%    0.160    0.293
   u_queue.u_pool.g_bank[0].u_low.u_macro        3.9%    0.107    0.239    4.3%    0.104    0.236
   u_queue.u_pool.g_bank[1].u_high.u_macro      27.9%    0.689    0.829   29.0%    0.637    0.776
   u_queue.u_pool.g_bank[1].u_low.u_macro       14.7%    0.371    0.502   15.3%    0.342    0.473
   u_queue.u_pool.g_bank[2].u_high.u_macro      19.9%    0.494    0.635   15.0%    0.334    0.471
   u_queue.u_pool.g_bank[2].u_low.u_macro       10.7%    0.273    0.409    8.3%    0.189    0.324
   u_queue.u_pool.g_bank[3].u_high.u_macro      10.6%    0.269    0.401   14.5%    0.324    0.457
   u_queue.u_pool.g_bank[3].u_low.u_macro        6.1%    0.160    0.290    8.1%    0.185    0.315
   u_queue.u_table.u_high.u_macro               70.2%    1.716    1.848   71.1%    1.544    1.676
   u_queue.u_table.u_low.u_macro                70.2%    1.716    1.853   71.1%    1.544    1.680
   all macros, Liberty                                   6.913    8.518            6.215    7.813
   macro_power_mw                                                 28.21                     25.31
   power_mw                                                       38.14                     34.16

=============================== ============= ============= ============= =============
figure at TT                    ``gunnison``  ``gunnison``  derivative    derivative
                                2.1 (rel21)   2.2 (rel22)   2.1 (rel21)   2.2 (rel22)
=============================== ============= ============= ============= =============
power, 900 MHz                  61.21 mW      38.14 mW      61.63 mW      37.78 mW
power, 800 MHz                  54.58 mW      34.16 mW      54.95 mW      33.84 mW
macros' Liberty, 900 MHz        31.24 mW      8.52 mW       31.34 mW      8.53 mW
of it on the clock pins         29.20 mW      6.91 mW       29.20 mW      6.91 mW
specification's macro figures   19.69 mW      19.69 mW      19.69 mW      19.69 mW
clock network                   2.99 mW       3.19 mW       3.20 mW       2.79 mW
leakage                         1.570 mW      1.571 mW      1.566 mW      1.563 mW
=============================== ============= ============= ============= =============

The macros' clock pins fell by 22.3 mW. The queue table is open on most
edges, because every operation reads it at issue and most write it at E4.
The pool macros differ by how often the workload's nodes fall in their
bank. The calendar walk's reads of the parameter and calendar macros still
cost 0.96 mW on their clock pins and 1.22 mW in all. Both levels are under
the 48 mW goal, which sign-off's goals check holds (``power_mw`` 38.141 and
37.778, at most 48). The saving rests on the SRAMs' typical-only Liberty
view, which charges the clock pin on every clocked edge whatever the chip
enable.

Closure of both levels (run rel22)
----------------------------------

Both levels were built from the clean clone at 8 threads and judged by
every sign-off check and every project check. Global routing left an
overflow of 1 in ``gunnison_psb`` and 3 in the derivative, and detailed
routing no violation. The worst setup paths at SS, the same at 900 and
800 MHz:

- ``gunnison_psb``, +23.1 ps (+162.1 ps at 800 MHz): the pool read into
  the active table's held deduction, from ``u_queue.u_pool.g_bank[1].u_high``
  (clock at 360.1 ps, 239.8 ps clock-to-output) through the length's
  carry chain to ``u_active.held_owed[24]``, arriving at 1,383.8 ps. In 2.1
  this path had +63.2 ps; its macro pin now comes 12 ps later against the
  registers, and the placement moved.
- The derivative, +21.9 ps (+160.9 ps at 800 MHz): the calendar's
  ``next_diff[30]`` from ``param_stage[19]`` through two carry chains, as
  in 2.1 (+23.1 ps on ``diff[43]``).

Hold at FF is +12.8 ps (``gunnison_psb``) and +13.6 ps (derivative), on
scan paths within the active table. The gate enables have +225.4 and
+115.8 ps of setup at SS and +92.3 and +88.0 ps of hold at FF. The port
budgets hold with the port registers within 9.8 ps (``gunnison_psb``) and
18.8 ps (derivative) of their mean at SS. Utilization at placement is
0.5339 (at most 0.55) and 0.6503 (0.645 to 0.655), the pin tables 505 of
505 and the strap tables 62 of 62 and 57 of 57, with the feed points on
their crossings, and 456 spares free in 24 islands at most 27.4 and 26.6 um
from any row point. SLVT is 1.37% of 48,803 cells and 0.60% of 48,539.

.. image:: ../doc/layout.png

.. image:: ../doc/layout_c.png

The pictures are drawn by ``make picture`` from run rel22's final layouts,
``gunnison_psb`` first. The clock gates stand in the pairs' channels beside
their macro buffers and are too small to show at this scale.

Record and release runs (rel22, rel22-release, rel22-1.3-rel)
-------------------------------------------------------------

Commit a24a381 carries both levels' views from dev22b's layouts. A clean
clone of it beside the lock folder was built with ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads (run rel22, 59 minutes, nothing else
running). Every project check passed on both levels, both manifests
matched the rebuilt views, and the sign-off command gave:

.. code-block:: text

   SIGNOFF PASS gunnison_psb_c: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gunnison_psb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record was committed in the clone as 34d97f5. The release runs on each
level's build and that commit ran side by side, about 25 minutes each:

.. code-block:: text

   SIGNOFF PASS gunnison_psb_c: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS gunnison_psb: 30 passed; not applicable: frozen, antenna, levels, faults

Both gave release true, nothing not run, and the record's 18 figures within
their bounds. Nothing stands in ``signoff/pending``.

Not run or left open
--------------------

- The locked bench cannot kill the two surviving mutants, which hold a
  gate open; no pending row holds them, since both mutant checks pass.
- The tap levels leave the macro pins within about 12 ps of 2.1's arrival,
  not at it, and ``gunnison_psb``'s setup slack fell to +23.1 ps.
- The power saving is measured on the SRAMs' typical-only Liberty view
  only.
