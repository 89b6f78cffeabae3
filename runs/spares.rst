Spare cells in the layout (run int1)
====================================

Run int1 built the working tree with the spare-cell islands from the RTL to
the final layout with ``make final THREADS=8`` and ran the whole sign-off
command on it (``signoff run signoff/gunnison_psb.toml --out
build/gunnison_psb/signoff-int1``), before the committed views existed. It
is compared with rel3, release 1.0's layout, which has no spares. The same
tree built again in another folder (i2) gave int1's final DEF byte for byte,
and the project's own checks ran on that build.

Placement
---------

The islands are placed and fixed by ``flow/spares.tcl`` before the first
global placement. The first try tied the spare flip-flops' clock pins low
like their other inputs. The placement stage's constraint check then stopped
the flow:

.. code-block:: text

   Warning: There are 48 unclocked register/latch pins.
     spare_c0r0_sdfh_0/CLK
     ...

Sign-off's constrained check reads the same report, so the flip-flops' clock
pins were put on ``clk`` and the tree now reaches them; the specification
(Spare cells) gives the reason and the cost. The second try built through
to the final layout, but the routed repair of the ECO stage added 1,100 hold
buffers and resized 385 cells although hold met by 13.8 ps: one pin at its
slew limit started a round, and with a hold aim of 5 ps such a round pads
every end that meets hold narrowly. The ECO stage's hold aim is now just
under zero (-0.01 ps). With it the round fixed the one pin and added no
buffer, and setup and hold after the stage were the same as before it.

What sign-off made of the unused cells
--------------------------------------

============ ======== ================================================================
check        verdict  what it reported
============ ======== ================================================================
structure    PASS     0 unlisted constant outputs, unread inputs, undriven nets or
                      fighting drivers; the listed counts as in rel3 (12 and 13)
equiv        PASS     8,493 of 8,493 registers proved, 189 outputs, 868 macro inputs;
                      the spare flip-flops, whose outputs reach nothing, are not among
                      the registers compared
rtl          PASS     the same counts against the RTL
gatesim      PASS     24 of 24 runs, synthesized and final netlists
lvs          PASS     0 opens of 49,474 nets, 0 shorts, every port labelled
constrained  PASS     no unclocked register once the spare clocks are on ``clk``
============ ======== ================================================================

No check needed an entry in the configuration for the spares, and nothing
stands in ``signoff/pending`` for them. The only failing check of int1 was
record: its wire length (408,321 um) lay 2.2% under the record of rel2,
which the release run renews.

What the spares cost
--------------------

=================================== ================ ================ ============
figure                              rel3             int1             difference
=================================== ================ ================ ============
final cells                         47,881           47,931           +50
of them spare cells                 0                456              +456
cell area                           7,073.8 um2      7,109.5 um2      +35.7 um2
of it spare cells                   0                54.2 um2
utilization at placement            52.83%           53.04% with      +0.21 points
(the specification's measure)                        the spares
sign-off's utilization              55.36%           55.49%           +0.13 points
leakage power (TT)                  1.5653 mW        1.5637 mW        -0.0016 mW
clock power                         2.5754 mW        2.6102 mW        +0.035 mW
workload power                      54.461 mW        54.546 mW        +0.085 mW
clock skew                          44.7 ps          49.6 ps          +4.9 ps
port-register skew                  17.9 ps          22.7 ps          +4.8 ps
worst clock slew at SS              56.0 ps          53.1 ps          -2.9 ps
setup slack at SS                   +42.1 ps         +54.3 ps         +12.2 ps
hold slack at SS and FF             +39.7, +12.1 ps  +42.2, +12.3 ps
static drop, stated feed (VSS)      0.68%            0.69%
=================================== ================ ================ ============

The spares themselves are 456 cells and 54.2 um2. Every other figure moved
also because the fixed islands changed where the placer put the logic: the
tree has 57 fewer clock buffers and the router 4.9 mm less wire, so the rest
of the block came out 406 cells and 18.5 um2 smaller. The spares' own
leakage, from the kit's Liberty averaged over input states, is about 0.03 uW
at TT and 0.37 uW at SS, below the run-to-run spread of the leakage figure.
Their clock pins add 21.5 fF to the leaf nets, about 8 uW of switching at
800 MHz and 0.7 V; the clock power rose by 35 uW, which also holds the
flip-flops' internal clock power and the changed tree.

The spare check on the final layout (``make spare-check``):

.. code-block:: text

   check_spares: 456 spare cells in 24 islands (specification 456 in 24)
   largest distance from a row point to the nearest spare (63980 points every 1.0 um)
   sdfh       27.0 um at (94.3, 106.0)
   xor2       27.4 um at (96.3, 106.2)
   check_spares: PASS

Two grid points of the lower macro row fall on pool bank 3's macros, so
islands c2r1 and c3r1 both moved into the channel between bank 3's halves
and stand 2 um apart. The largest distance still stays under the
specification's 30 um.
