Release 1.2's metal-only change (runs eco2a, eco2b, eco2)
=========================================================

Release 1.2 adds ``STATUS.LATE_ARM`` to release 1.1's layout with spare
cells and metal only. The base was rebuilt from the unchanged tree at 8
threads, and its GDS has release 1.1's SHA-256
(``fd69ec71...``, ``make base-check``). The stage applied
``eco/late_arm.eco`` to it three times before the mapping was kept. Each try
was judged by sign-off on the changed layout.

============ ================================================ ==============================================
run          change description                               result
============ ================================================ ==============================================
eco2a        constant 1 from the islands' TIEHI cells; set    equivalence and rtl PASS; frozen: base layers,
             term in c4r3                                     pins and outline unchanged, but the goal
                                                              ``cells_added`` read 3
eco2b        constant 1 from spare inverters whose input      whole sign-off: every check passed but the
             stays tied low; set term in c4r3                 record, which had no row yet; setup at SS
                                                              +41.8 ps, 12.5 ps below 1.1
eco2         the gates on the calendar's state nets moved to  slack and frozen PASS, setup at SS +53.8 ps;
             c3r3, the upper address decode to c4r3           kept, and built again by rel5
============ ================================================ ==============================================

Cells added in eco2a
--------------------

Sign-off's frozen check found no change in the base layers, yet its figure
``cells_added`` was 3. The three TIEHI cells that the description used were
placed in 1.1's layout but had no connection, and the check counts a cell
that gains its first connection as added. Every other spare had its inputs
on a tie net already. The description now takes its constant 1 from a spare
inverter of each island, whose input stays on the island's TIELO net, and
``cells_added`` reads 0.

Setup in eco2b
--------------

With every check but the record passing, setup at SS had fallen from
+54.3 ps (rel4) to +41.8 ps. The worst paths all started at the calendar
engine's ``state[4]`` register and ended in its 64-bit adder:

.. code-block:: text

   slack max setup 0.041758 u_calendar.u_add.low_carry$_SDFF_PP0_/D  u_calendar.state[4]$_SDFFE_PP0P_/QN
   slack max setup 0.044056 u_calendar.u_add.low_sum[27]$_SDFF_PP0_/D u_calendar.state[4]$_SDFFE_PP0P_/QN
   slack max setup 0.048560 u_calendar.u_add.low_sum[23]$_SDFF_PP0_/D u_calendar.state[4]$_SDFFE_PP0P_/QN

The set term's NOR2 of ``state[4]`` and ``arming`` stood in island c4r3,
about 22 um east of the state registers, so the register's net carried that
wire as well. In eco2 the gates that read the calendar's state registers
(two NAND2 and the NOR2) moved to c3r3, 8 um from those registers, and the
upper address decode took their places in c4r3. The register block's
address nets time nothing close, so the longer wire there costs nothing
that shows.

================================ ======== ======== ========
setup at SS, ps                  rel4     eco2b    eco2
================================ ======== ======== ========
whole design (func)              +54.3    +41.8    +53.8
worst path from ``state[4]``     n/a      +41.8    above +53.8
================================ ======== ======== ========

The changed layout
------------------

The stage's own log for eco2:

.. code-block:: text

   metal_eco: 1207 clock nets, whose wires must not change
   metal_eco: 61 nets touched: spare_c3r3_lo_gates, _03083_, _03082_, late_arm_state_32, ...
   metal_eco: 0 design-rule markers, 0 wiring faults, 0 touched nets unrouted, 0 shapes in the keep-out
   metal_eco: cells moved or resized 0, added 0, removed 0
   metal_eco: 1 untouched nets routed again, 0 clock nets
   metal_eco: 7 s from the start database to the outputs

The 61 touched nets are the 28 new ones, the 23 register outputs and the two
reset-tree leaves that the spares tap, the two moved register inputs' old
nets and the six tie nets of the three islands, which lost pins. The router also moved one
untouched signal net (``_17704_``) beside them. No clock net changed.
Sign-off counted 62 nets rerouted.

The spares used, by island, from the spare check:

.. code-block:: text

   c2r3       8  ao32_0 aoi22_0 inv_0 nand2_0 nand2_1 nor2_0 nor2_1 oai22_0
   c3r3      12  ao32_0 ao32_1 aoi22_0 inv_0 inv_1 inv_2 nand2_0 nand2_1 nor2_0 nor2_1 oai22_0 sdfh_0
   c4r3       8  ao32_0 ao32_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1

Timing at the changed endpoints, from sign-off's own timing of eco2
(``timing/func/CORNER/sta.tsv``, the worst path into each pin):

================================== ============= ============ ============ ============================
endpoint                           setup SS, ps  hold SS, ps  hold FF, ps  worst setup start
================================== ============= ============ ============ ============================
``u_regs.xrdata[2]/D``             +205.8        +189.0       +86.5        ``u_regs.addr[4]``
``u_regs.xerror/D``                +395.3        +205.5       +91.4        ``u_regs.addr[4]``
flag, ``spare_c3r3_sdfh_0/D``      +608.4        +119.5       +49.8        the core reset synchronizer
================================== ============= ============ ============ ============================

Shift mode gives the same hold figures at each corner, and setup above
8.6 ns against the 10 ns shift clock. rel5 built the same layout from a
clean clone and gave the same figures. No hold miss arose, so the
description needed no spare buffer for hold.

What was not run
----------------

The paths through the changed pins were judged by sign-off's timing at SS,
TT and FF in both modes, not by the stage's own timing, which uses the
flow's extraction. eco2a and eco2b were not run through the whole sign-off
with the final bench; eco2's layout was, in rel5.
