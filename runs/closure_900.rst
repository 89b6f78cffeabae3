Closure at 900 MHz (runs r13a to r13d, adder1, asrt1, rel13, rel13-release)
===========================================================================

Release 1.3 times ``clk`` at 1,111 ps with the setup uncertainty kept at
37.5 ps and the port budgets kept in ps. Each run below built the whole flow
from synthesis to GDS in the working tree at 8 threads (about two minutes)
and then ran sign-off's ``slack``, ``clocks`` and ``electrical`` checks on
its final layout. Slacks are sign-off's unless a line says otherwise: setup
at SS, hold at FF, functional mode.

First build at 1,111 ps (r13a)
------------------------------

The constraints alone changed. Synthesis met its own estimate of the clock
with 4 ps to spare (36,660 cells, SLVT 10.4%, LVT 10.8%), placement ended at
-27.5 ps (TNS -41 ps) on ideal clocks, and global route after repair at
+25.8 ps with no edge beyond its tracks. The flow's final report gave one
failing endpoint, the calendar adder's ``sum[63]`` at -10.5 ps, and sign-off
passed every slack item:

.. code-block:: text

   setup SS  +32.3 ps  u_queue.g_buffer[1].u_gate.u_icg/ENA from dma_valid
             +46.8 ps  u_calendar.u_add.sum[63]/D
             +49.3 ps  u_calendar.u_remainder.remainder[31]/D
   hold FF   +13.4 ps  u_active.g_entry[8].u_entry.threshold[10]/SI

The 57 ps between the flow's and sign-off's figure on ``sum[63]`` was the
disagreement already seen at 800 MHz (+3.2 against +67.7 ps in fold3). The
plan asked for its cause before the closure leaned on it.

The adder figure (adder1)
-------------------------

The routed fold3 layout was timed in the router set up as the final stage,
changing one thing at a time, and in sign-off's own SS script run by hand.
The number of corners, the library order and the derates changed nothing.
The router's timer adds a delay wherever it judges that two inputs of a gate
switch together, 6.7 to 7.4 ps on each full adder and majority gate of the
carry chain before the late derate, and sign-off's timer has no such term.
With ``scan_en`` held at 0 the term landed on many more of the adder's cells
than with it free, which is why the final report and the repair stages also
disagreed with each other. With the term off the router gave +57.4 ps in
both views, and +67.6 ps with sign-off's parasitics, against sign-off's
+67.7 ps; the remaining 10 ps is the flow's own extraction, 3 to 7% more cell
load on that path. The tools folder keeps the runs (``tools/logs``).

Every layout stage, the views and the metal-only stage now turn the term off
once their design and constraints are read, so repair works against the
view that sign-off uses.

Term off (r13b)
---------------

The flow's final report and sign-off then agreed on the adder (+52.5 ps in
sign-off), and setup stayed met at +28.7 ps. Hold did not: repair no longer
saw the term's extra delay on short paths either, and the closest hold end
fell to +1.2 ps at FF, an input from a port whose minimum input delay is 0:

.. code-block:: text

   scan_in[0] -> u_active.g_entry[0].u_entry.u_budget.slack[21]/SI   +1.2 ps (sign-off), +5.2 ps (flow)

Port budgets count from the register whose clock arrives nearest the mean,
and each timer picks that register with its own parasitics. Sign-off's
reference arrived 4.4 ps earlier than the flow's, and its data path was 6 ps
slower. The repair's 15 ps hold margin after the tree did not survive
routing on these short port paths.

Port hold margin (r13c)
-----------------------

The layout stages now time every input's minimum delay 10 ps earlier than
the SDC's 0 (``hold_margin_at_inputs`` in ``flow/common.tcl``), so hold
repair pads the port paths past that difference. Sign-off gave +10.0 ps of
hold at FF (``scan_in[1]`` into the same register group) and +22.4 ps of
setup (the calendar remainder), but the project's clock slew check failed:

.. code-block:: text

   clock_slew_check: func slow psb_cts_corner_pair/A 60.8 ps over 60 ps

The TWT parameter and calendar pair's BUFx24 taps a net three levels above
the leaves, and that net's BUFx6f also drove the 60 um of wire out to the
pair.

Tap drivers (r13d)
------------------

The clock-tree stage raises the driver of each tapped net to BUFx12f. The
first build with it (r13d1) stopped at the gate before detailed routing: the
incremental global route after repair left one edge one track beyond its
capacity, over bank 3's lo macro at its pin edge (86.6, 45.0 um). The route
stage now routes every net again once when the incremental route leaves an
edge beyond its tracks, which left none (overflow 6, within the reserve).

.. code-block:: text

   placement  WNS +12.2 ps on ideal clocks, TNS 0
   setup SS   +18.6 ps  u_calendar.u_remainder.remainder[39]/D from param_stage[16]
              +26.8 ps  u_active.held_owed[20]/D from pool bank 2 hi rd_out[1]
   hold FF    +10.8 ps  pool bank 0 lo wd_in[46] from u_queue.g_buffer[1].desc[46]
   clock slew 52.9 ps (SS), 37.6 ps (TT), 29.6 ps (FF), both modes

No macro, strap or island moved, and no RTL change was needed for timing:
the worst path, the calendar remainder, meets by 18.6 ps, so the faster
adder that the plan foresaw for it was not built.

Crossing assertions (asrt1)
---------------------------

The crossing bounds of one period of the capturing clock rest on the
payload being launched with or before its request or acknowledge and held
while that is up. Two assertions now say so in the RTL. All twelve bench runs
passed with them at 1.111 ns in the simulator, and a copy of each module whose
payload flips during the handshake fails its assertion in ``make
test-checks``. Synthesis ignores them: the netlist was the same bytes.

=========== =============== ======= ======= ======== ============= ======== ======
run         change          setup   hold    flow's   clock slew SS overflow area
                            SS      FF      setup
=========== =============== ======= ======= ======== ============= ======== ======
r13a        1,111 ps        +32.3   +13.4   -10.5    not run       3        7,317
r13b        term off        +28.7   +1.2    +24.1    not run       3        7,320
r13c        port margin     +22.4   +10.0   +17.2    60.8, fails   3        7,339
r13d        tap drivers     +18.6   +10.8   +12.6    52.9          6        7,342
=========== =============== ======= ======= ======== ============= ======== ======

Area is the standard-cell area in um2 without the macros.

The record (rel13)
------------------

rel13 is a clean clone of commit 9662931 built with ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads in 69 minutes, beside a CI run for
part of it. The clone stood beside the locked limits' folder, so its lock
check ran and passed. Every project check passed: the long calendar run
(16.9 million cycles at ``clk 1111 ps``, ``hclk 2500 ps``), the withdrawn
macro, SLVT, the floorplan (0.5333 at placement, 505 pins and 62 straps in
place), the spares (456 in 24 islands, 27.4 um at worst), scan shift (17
chains, 8,490 cells), four-state, clock slew at every corner and mode, the
metal-only stage's refusals, sound change and planted faults, the spare
check's own test, the drop fed over all M9 pins and the manifest. The
standard grade's record then passed its slack, clocks and power checks, and
the sign-off command gave

.. code-block:: text

   PASS  slack        42 of 42 items passed, 256 s
   PASS  bench        16 of 16 items passed, 723 s
   PASS  gatesim      24 of 24 items passed, 1159 s
   PASS  ir           2 of 2 items passed, 1536 s
   PASS  clocks       16 of 16 items passed, 1573 s
   SIGNOFF PASS gunnison_psb: 29 passed; not applicable: frozen, antenna, levels, faults, record

Gate-level simulation ran every bench run on both netlists with ``clk`` at
1,111 ps and ``hclk`` at 2,500 ps. The GDS had the SHA-256 that the committed
manifest holds, so the working-tree build r13d and the clean build are the
same layout. The figures went to ``runs/signoff.csv`` (commit c30e3b9).

Worst paths at both grades, from sign-off's SS reports of the functional
mode (times in ns):

.. code-block:: text

   900 MHz (rel13)
   Startpoint: u_calendar.param_stage[16]$_SDFFE_PP0P_
   Endpoint: u_calendar.u_remainder.remainder[39]$_SDFFE_PP0P_
     0.3759 ^ u_calendar.param_stage[16]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_R)
     0.4714 v u_calendar.param_stage[16]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_R)
     0.6521 ^ _44520_/Y (NAND2x1_ASAP7_75t_L)
     0.9740 v _48096_/CON (FAx1_ASAP7_75t_R)
     1.2712 v _48113_/CON (FAx1_ASAP7_75t_L)
     1.3640 ^ u_calendar.u_remainder.remainder[39]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
     1.3825   data required time
     0.0186   slack (MET)

   800 MHz (rel13, make signoff-800)
   Startpoint: u_calendar.param_stage[16]$_SDFFE_PP0P_
   Endpoint: u_calendar.u_remainder.remainder[39]$_SDFFE_PP0P_
     1.3640 ^ u_calendar.u_remainder.remainder[39]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
     1.5215   data required time
     0.1576   slack (MET)

The path leaves the staging register, passes the subtractor's carry logic in
LVT and two SLVT gates, then six full adders of the carry chain, and ends in
the remainder's select. The next worst ends are the held deduction of the
active table fed from pool bank 2's read data (+26.8 ps) and the table's
copy registers (+31.4 ps). Hold is closest at a pool macro's write data
(+10.8 ps at FF), then at shift paths between active-table entries
(+13.2 ps). The closest port input is ``ahb_hwrite`` at +23.5 ps at FF, where
fold3 had ``scan_in[3]`` at +4.4 ps.

=========================== =============== =============== ===============
figure                      900 MHz         800 MHz         1.2 at 800 MHz
=========================== =============== =============== ===============
setup SS, TT, FF            +18.6, +173.6,  +157.6, +312.6, +53.8 at SS
                            +246.1 ps       +385.1 ps
hold SS, TT, FF             +33.3, +22.9,   +33.3, +22.9,   +42.2, +12.3 ps
                            +10.8 ps        +10.8 ps        (SS, FF)
shift setup SS              +7.14 ns        +7.14 ns        +7.17 ns
port-register skew (SS)     10.2 ps         10.2 ps         22.7 ps
workload power, leakage     61.37, 1.565 mW 54.72, 1.565 mW 54.55, 1.564 mW
=========================== =============== =============== ===============

What was not run at 800 MHz: the bench, the drop and every layout and
function check, which the main configuration runs at 900 MHz on the same
layout.

The release run (rel13-release)
-------------------------------

``signoff run signoff/gunnison_psb.toml --release`` on rel13's build with the
record commit c30e3b9 checked out took 24 minutes:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gunnison_psb: 30 passed; not applicable: frozen, antenna, levels, faults

with ``release`` true and nothing left unrun in its report.
