Clock slew with margin in both levels (runs rel20-re, slew0 to slew4)
=====================================================================

Release 2.0's derivative read 58.7 ps of clock slew at SS on the input of
the pool's root buffer, 1.3 ps inside the 60 ps limit. For release 2.1 the
SRAM branches were redesigned so that every tree pin stays at or under
55 ps at every corner in both modes and both levels, and the constraints of
both modes now state 55 ps (``set_max_transition 55 -clock_path``), so that
repair and the clock-slew check both hold it. Every run below is a layout
from synthesis to GDS at 8 threads, about two and a half minutes a level.

Cause (rel20-re)
----------------

We rebuilt release 2.0's derivative in the working tree from commit
cfa0d82's RTL (run rel20-re). It gave rel20's GDS (``edb50ca8...``) and the
same 58.7 ps. The slews, wire lengths and places along the branch were then
read from its final DEF and SPEF at SS in the router's timer, with a short
query script that is not kept in the repository:

.. code-block:: text

   net clknet_3_0__f_clk, 171.9 um of wire, driver clkbuf_3_0__f_clk (BUFx12f) at (40.5, 37.7), 52.5 ps
      clkbuf_4_0_0_clk/A   at (11.0, 15.5)   54.9 ps
      clkbuf_4_1_0_clk/A   at (29.2, 15.8)   54.6 ps
      clkbuf_leaf_7_clk/A  at (41.7, 53.1)   54.4 ps
      clkbuf_leaf_8_clk/A  at (88.8, 32.8)   56.0 ps
      psb_cts_pool_root/A  at (76.1, 72.5)   58.7 ps

The root buffer hung on the tapped net itself. The tap search had taken the
net four levels above the nearest register's leaf, and that net's driver
stood in the active table's band under pool bank 2. The net already fed
four register-tree buffers spread over 78 um, and the root's wire up past
pool bank 2 into the street made it 172 um long. The slew was set by that
wire: the driver's own output read 52.5 ps, and the register-tree buffers on
the same net read up to 56.0 ps, also over 55 ps. On release 2.1's RTL with
release 2.0's tree (slew0) the tap search took another net and the root's
input read 21.6 ps, so the weakness was still there, only not hit.

The same reading showed two more weak pins. Rows were sorted by the side of
the street's middle on which a pair's clock pins lie. In the derivative the
queue table reaches up to the street and its pins (y = 74.7 um) stand above
the street's middle (72.5 um), so the table went with the north row. The
north row buffer, in pool bank 1's channel, drove 145 um of wire to pool
banks 0 and 1 and down to the table, and the table pair's input read
49.6 ps in rel20-re and 54.2 ps in slew1. And a BUFx24 between the two
25 fF pins of a pair read 52.0 to 53.4 ps on its output in every build,
whatever the placement.

Fix
---

The kept tree (slew4) changes the clock-tree stage in four places:

- Each SRAM branch starts at an entry buffer (BUFx16f) that the tap search
  places beside the driver of the tapped net, so the tapped net takes only
  a short stub. The search now goes up to eight levels, since the entry
  costs one buffer delay.
- A pair goes with the north or south buffer by its macros' centre, so the
  queue table is on the south side in both levels.
- Each macro gets a BUFx24 of its own, 2 um from its clock pin in the
  pair's channel, in place of one BUFx24 for the pair.
- The north and south buffers are BUFx24, since the south side's net runs
  the street's length to six macro buffers.

======== ============================ ================= ================== =========== ===== =====
run      change                       worst slew at SS, worst pin at SS    macros      setup hold
                                      TT, FF (ps)                          against the at SS at FF
                                                                           mean (ps)
======== ============================ ================= ================== =========== ===== =====
rel20-re release 2.0 rebuilt          58.7, 44.3, 37.9  pool root input    -32 to -5   +38.9 +14.2
slew0    2.1's RTL, 2.0's tree, 60 ps 53.0, 39.2, 35.5  table pair output  -38 to -6   +34.5 +13.9
slew1    55 ps in both modes'         54.2, 44.9, 41.4  table pair input   -33 to +6   +15.0 +10.5
         constraints
slew2    entries, rows by macro       53.2, 37.7, 30.1  pair output        -37 to +2   +18.6 +13.5
         centre, taps up to eight
         levels
slew3    one BUFx24 for each macro    51.1, 40.3, 36.1  far south input    -12 to -1   +23.3 +13.0
slew4    BUFx24 north and south       48.2, 37.8, 34.8  register-tree leaf -12 to +1   +13.9 +13.3
         buffers
======== ============================ ================= ================== =========== ===== =====

The table is the derivative's. Slews are the project's clock-slew check
(``make clock-slew``), identical in both modes. The macros' column is the
clock of the twelve macros against the registers' mean at SS in ps, from
the clock-tree stage. Setup and hold are the flow's finish figures in ps.
Release 1.3's level, with release 2.1's RTL:

========= ================= =============== =========== ===== =====
run       worst slew at SS, worst pin at SS macros      setup hold
          TT, FF (ps)                       against the at SS at FF
                                            mean (ps)
========= ================= =============== =========== ===== =====
slew0-1.3 53.4, 37.9, 30.4  pair output     -36 to -22  +28.0 +12.7
slew1-1.3 52.8, 37.5, 31.8  pair output     -26 to -3   +11.4 +14.5
slew2-1.3 52.9, 37.6, 30.5  pair output     -44 to -10  +20.0 +14.4
slew3-1.3 51.8, 42.2, 38.7  far south input -17 to +6   +26.5 +14.0
slew4-1.3 47.2, 39.9, 37.6  far south input -45 to -16  +38.0 +14.1
========= ================= =============== =========== ===== =====

slew1 changed only the constraints, and the layout moved with them. The
timing-driven placement's repair reads the clock-path limit, and its
placement differs from slew0's. slew1 to slew4 share that placement, and
their setup figures still move by 9 ps in the derivative and 27 ps in 1.3.
The worst path moves between the calendar's adder, difference and remainder
registers, the active table and the enqueue valid into a clock gate's
enable. Only slew3's starts at a macro (a pool read into ``held_owed``,
+23.3 ps), so we read the spread as that of the flow's repair and routing.

What it cost
------------

The SRAM branches have 17 buffers (three BUFx16f, fourteen BUFx24, 7.1 um2)
in place of 9 (3.6 um2). The pool and queue-table clock pins now lie within
8.7 ps of each other at SS in the derivative (26.5 ps in release 2.0), and
9.0 ps in 1.3. Insertion from the timing models (``clock_insertion.txt``,
``make handoff`` in the build folder) and skew from sign-off's clock check:

================================== ============== ============== ============== ==============
figure                             2.0 derivative derivative     1.3 (rel13)    1.3 slew4
                                   (rel20)        slew4
================================== ============== ============== ============== ==============
``clk`` insertion at SS (ps)       282.3 to 344.9 326.0 to 385.4 281.5 to 356.5 275.4 to 361.9
``clk`` insertion at TT (ps)       201.1 to 242.3 230.7 to 276.9 202.9 to 252.4 199.2 to 254.0
``clk`` insertion at FF (ps)       153.1 to 184.4 177.0 to 215.2 158.3 to 193.2 154.2 to 194.0
registers' mean arrival at SS (ps) 326.2          362.0          352.3          351.7
clock skew, sign-off (ps)          45.4           42.7           29.7           37.1
port-register skew at SS (ps)      23.2           20.6           10.2           15.0
================================== ============== ============== ============== ==============

Most of the derivative's added insertion is the register tree, not the
branch. On slew1's placement, which slew4 shares, the tree builder made
1,241 buffers in 10 to 12 levels, against 1,089 in 8 to 9 levels in
rel20-re, and slew1 with release 2.0's branches already read 314.9 to
394.0 ps at SS. Against slew1 the new branches moved the derivative's range
by +11.1 ps at the low end and -8.6 ps at the high end, and 1.3's by -19.5
and +1.5 ps (slew1-1.3: 294.9 to 360.4 ps). ``hclk``'s insertion rose too
(169.6 to 178.4 ps at SS in the derivative against 153.9 to 163.5), since
release 2.1 adds flip-flops to that tree.

Sign-off on slew4
-----------------

Both final layouts were judged by sign-off's slack, clocks and electrical
checks (``--only slack,clocks,electrical``), side by side, in 18.3 and 17.0
minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 247 s
   PASS  slack        42 of 42 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 1099 s
   figures: period_ns=1.111 setup_slack_ns=0.022018 hold_slack_ns=0.012569
   SIGNOFF PARTIAL gunnison_psb_c (not signed off): 3 passed

   PASS  electrical   13 of 13 items passed, 240 s
   PASS  slack        42 of 42 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 1017 s
   figures: period_ns=1.111 setup_slack_ns=0.044461 hold_slack_ns=0.013128
   SIGNOFF PARTIAL gunnison_psb (not signed off): 3 passed

============================== ========================== =========================
figure                         derivative                 1.3
============================== ========================== =========================
setup, func, SS, TT, FF        +22.0, +176.3, +241.1 ps   +44.5, +179.6, +249.0 ps
hold, func, SS, TT, FF         +30.6, +19.6, +12.6 ps     +44.0, +26.4, +13.1 ps
setup, shift, SS, TT, FF       +7,151, +7,340, +7,441 ps  +7,097, +7,302, +7,415 ps
hold, shift, SS, TT, FF        as in func                 as in func
port inputs, hold at FF        +20.2 ps, ``dma_desc[71]`` +23.6 ps, ``ahb_hwrite``
(flow's parasitics)
macro inputs, hold at FF       +17.3 ps, pool bank 1 hi   +22.9 ps, pool bank 1 hi
(flow's parasitics)            ``wd_in[13]``              ``ce_in``
clock slew, every tree pin, SS 48.2 ps                    47.2 ps
clock slew, register pins, TT  26.6 ps                    26.2 ps
(sign-off)
============================== ========================== =========================

The derivative's worst setup path is the calendar's 64-bit adder
(``u_add.a_high[0]`` into ``u_add.sum[62]``), whose capture clock arrives
52 ps before its launch clock. Both ends are registers of the tree
builder's own tree, so the SRAM branches do not reach it. Release 2.0 had
+48.3 ps there, and the drop came with slew1's placement: with release
2.0's branches slew1 already read +15.0 ps at the flow's finish, against
+13.9 ps for slew4. 1.3's worst is the active table's rate into
``copy_slack`` at +44.5 ps (+18.6 ps in release 1.3).

The port and macro input figures are not sign-off's: sign-off's hold report
lists only the ten worst paths. They are the flow's final parasitics timed
in the router with the plain constraints. On rel20-re the same query read
+18.6 ps at ``dma_desc[78]`` and +17.7 ps at the parameter macro's
``wd_in[55]``, where sign-off's record has +15.8 and +15.5 ps for the same
pins, so sign-off can read 2 to 3 ps less than these.

Both levels also passed ``make clock-slew``, ``make test-clock-slew``,
``make floorplan-check`` (utilization 0.6491 and 0.5329 at placement) and
``make spare-check`` (26.6 and 27.4 um at worst), and ``make test-checks``
and the derivative's ``make early`` passed with the new constraints.

What was not run or stays open
------------------------------

- Power, the drop and the rest of sign-off were not run on slew4. The
  branches carry eight more buffers on the clock, so clock power will rise
  a little.
- The committed views and manifests are still release 2.0's, and the
  layout pictures in ``doc/`` were not redrawn.
- slew2 and slew3 were judged by the flow's figures and the clock-slew
  check only, with no views and no sign-off run.
- The tap levels lie 19 to 43 ps apart at SS, so the macros land anywhere
  from 45 ps ahead of the registers' mean to 1 ps behind it, rather than
  the 20 ps ahead aimed at (1.3's pool in slew4 is 37 to 45 ps ahead).
- The worst branch pin is now the far end of the south side's net, which
  runs the street's length (120 um in the derivative) to six macro buffers:
  45.9 ps at SS in the derivative and 47.2 ps in 1.3. A wider pool would
  lengthen it. The wire from an entry buffer to the pool root (38.7 um in
  slew4) is not bounded either and follows the tapped driver's place.
- The register tree's own pins reach 48.2 ps at SS in the derivative. The
  builder aims at 50 ps by its estimate, and nothing but the check holds
  its routed slews under 55 ps.
