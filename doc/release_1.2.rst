Release 1.2
===========

Release 1.2 of ``gunnison_psb`` is a metal-only change of release 1.1. It is
commit dc20714: commit eaaf175 with the sign-off record of its own build. A
clean checkout of eaaf175 was built with ``make signoff``, the sign-off
command run with ``--record`` (run rel5), and the record was committed. The
sign-off command's release run on that build and commit (run rel5-release)
then gave SIGNOFF PASS with nothing open, so 1.2 is signed off.

The change
----------

``STATUS[2]`` is a new flag, ``LATE_ARM``, write one to clear. The calendar
engine sets it at the edge after it arms a scheduled SP whose start is
earlier than the TSF sampled for that visit, which happens under load and to
the SP that the skip rule arms after it has started. A write to ``STATUS``
is now answered OKAY, where 1.1 answered ERROR, and changes only
``LATE_ARM``. The interface's "Late arming" section gives the rule, the
edges, the resets and what software sees. The late arming itself is
unchanged; 1.2 only makes it visible.

How it was made
---------------

The base layers are 1.1's. The unchanged tree rebuilds 1.1's layout at 8
threads, and ``make base-check`` holds its GDS to 1.1's SHA-256 from
``eco/base.txt`` before anything else. The change is written twice in
``eco/``: as a patch of a copy of the RTL (``late_arm_rtl.patch``, with the
bench and model in ``late_arm_bench.patch``) and as a description of the
same logic in spare cells (``late_arm.eco``). The metal-only stage applies
the description to the base into ``build/gunnison_psb/patched``; the copy's
synthesis is the reference that sign-off's equivalence holds the changed
layout to, register by register.

====================== ================================================================
layers touched         wires on M1 (pin access) to M7 and vias VIA12 to VIA67 of the
                       touched nets, as the changed DEF gives them; no cell, fill, tap,
                       pin, supply wire or the outline changed (sign-off's frozen check:
                       base layers, pins and outline, 0 changes)
spare cells used       28 in islands c2r3 (8), c3r3 (12) and c4r3 (8): 6 NAND2,
                       6 NOR2, 5 AO32, 6 INV, 2 AOI22, 2 OAI22, 1 SDFHx1
nets                   28 new nets (``late_arm_*``); 23 register outputs tapped; two
                       leaves of the core reset's buffer tree tapped; ``D`` of
                       ``u_regs.xrdata[2]`` and ``u_regs.xerror`` moved onto new nets;
                       61 nets routed, and one untouched signal net moved by the router;
                       no clock net changed
cells                  added 0, removed 0, moved 0, resized 0 (sign-off's goals)
====================== ================================================================

The flag is the spare flip-flop ``spare_c3r3_sdfh_0`` on ``clk``. It is in
no scan chain, so the chain list is 1.1's, and scan can observe the flag
through ``xrdata[2]`` but cannot load it.

Figures
-------

All figures of 1.2 are from run rel5, those of 1.1 from rel4. Figures that
rest on the SRAMs' typical-only Liberty view are estimates.

======================================= ============================ ========================= =========================
figure                                  specification                1.1 (rel4)                1.2 (rel5)
======================================= ============================ ========================= =========================
setup slack, ``clk`` at SS              0 or more                    +54.3 ps                  +53.8 ps
hold slack at SS and FF                 0 or more                    +42.2, +12.3 ps           +42.2, +12.3 ps
shift setup slack at SS                 0 or more                    +7.17 ns                  +7.17 ns
port-register skew, clock skew          within sign-off's bound      22.7, 49.6 ps             22.7, 49.9 ps
release latency, intervals              5 cycles, 2, 2               5, 2.0, 2.0               5, 2.0, 2.0
clock slew, worst tree pin (SS, TT, FF) 60 ps, every mode            53.1, 37.7, 29.9 ps       53.1, 37.7, 29.9 ps
static drop, stated feed from the top   1% (the block's share of 3%) 0.63% VDD, 0.69% VSS      0.63% VDD, 0.69% VSS
static drop, fed over all M9 pins       1%                           0.54% VDD, 0.56% VSS      0.54% VDD, 0.56% VSS
workload power                          none                         54.546 mW                 54.548 mW
wire length, vias                       none                         408,321 um, 516,618       409,272 um, 517,063
cells in the layout, cell area          none                         47,931, 7,109.5 um2       47,931, 7,109.5 um2
router violations, DRC, LVS             clean                        0, none beyond stock, 7/7 0, none beyond stock, 7/7
coverage, lines and branches            90%                          99.8%, 99.8%              99.8%, 99.8%
mutants, all and control                85%, 70%                     100%, 100%                100%, 100%
======================================= ============================ ========================= =========================

The patch itself costs 2.0 uW of workload power (0.5 uW of it clock power,
the flag's flip-flop having been clocked in 1.1 already), 951 um of wire and
445 vias. The paths through the changed pins meet setup at SS by 205.8 ps
(``xrdata[2]``), 395.3 ps (``xerror``) and 608.4 ps (the flag), and hold at FF
by 86.5, 91.4 and 49.8 ps (record: release 1.2's metal-only change). No hold
fix was needed.

Spares left
-----------

47 flip-flops, 43 AO32, 42 NAND2, 42 NOR2, 66 inverters, 22 AOI22, 22 OAI22
and all 24 XOR2, XNOR2, buffers and TIEHI cells are unused. Rows near the
north edge above islands c2r3 to c4r3 now lie up to 63.0 um from an unused
NAND2 or NOR2 and about 50 um from an unused AOI22, OAI22 or AO32; the
integration notes give the table by island.

Views
-----

The LEF abstract and the scan chain list are the same bytes as 1.1's. The
GDS, netlist and SPEF changed with the wires, and their hashes in
``views/MANIFEST.sha256`` with them. The timing models moved by at most a few
tenths of a ps, the largest clock insertion at SS from 368.8 to 369.2 ps, and
the SDC views name another register near the mean clock arrival as the
reference of the port budgets, as the constraints pick it from the layout.

Known weaknesses
----------------

1.0's and 1.1's weaknesses stand (README, Known weaknesses), except that
the metal-only stage's checks after routing have now been seen failing on
planted faults. The late arming under load stays listed, since 1.2 makes it
visible and does not remove it. New in 1.2:

- The flag cannot be loaded by scan, so its flip-flop and set and hold gates
  are not covered by the scan patterns.
- A late arm between a software read of ``STATUS`` and its write of 1 is
  cleared with the one that was read.
- An ``hresetn`` at the wrong moment can turn a register write in flight into
  a write to another word with part of its data, ``STATUS`` included; this
  window is in every release and needs the base layers to close.
- The islands' TIEHI cells gain their first connection when used, which
  sign-off's frozen check counts as an added cell; 1.2 took its constants
  from spare inverters instead.
