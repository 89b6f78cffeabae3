Release 1.3
===========

Release 1.3 of ``gunnison_psb`` is the SoC's 900 MHz speed grade: release
1.2's function on all layers, closed with ``clk`` at 1,111 ps and ``hclk`` at
400 MHz. Parts that meet only 800 MHz ship as the standard grade from the
same masks, so 1.3 replaces 1.2 as the block. It is commit c30e3b9: commit
9662931 with the sign-off record of its own build. A clean checkout of
9662931 was built with ``make signoff SIGNOFF_FLAGS=--record`` (run rel13),
which gave SIGNOFF PASS with every project check passing, and the record was
committed. The sign-off command's release run on that build and commit (run
rel13-release) then gave SIGNOFF PASS with 30 checks passed, release true,
nothing not run and the record's 18 figures within its bounds, so 1.3 is
signed off.

What changed
------------

The ports, the pin positions, the outline, the M8 and M9 straps and the
top's feed points are 1.2's, and the LEF is 1.2's byte for byte. The RTL is
1.2's patched sources with three assertions and no change of logic: the
register block's ``late_arm_set_wins`` from the groundwork, and
``request_payload_held`` and ``answer_held`` beside the clock crossing, which
hold the premise of its bounds. The testbench is the groundwork's, locked.
The rest changed as timing asked:

- The constraints time ``clk`` at 1,111 ps with the setup uncertainty kept
  at 37.5 ps, and bound each crossing by one period of the capturing clock
  (1,111 ps into ``clk``, 2,500 ps into ``hclk``). The port budgets stay in ps,
  which leaves the block 611 ps on the east ports and 486 ps on the west.
- Every layout stage turns off a delay term of the router's timer that the
  sign-off timer does not have, so repair works against sign-off's view.
  That term was the 64 ps by which the flow's final report and sign-off
  disagreed on the calendar adder at 800 MHz.
- The layout stages time the port inputs' minimum delay 10 ps earlier than
  the SDC's 0, so that hold repair pads the port paths past the difference
  between the two timers' reference registers.
- The clock tree raises the driver of each net that an SRAM branch taps to
  BUFx12f where it is smaller, and global routing routes every net again
  once when the incremental route after repair leaves an edge beyond its
  tracks.

No macro, M5 strap or spare island moved, and no RTL change was needed for
timing. The calendar remainder, which the plan expected to need a faster
adder (about -85 ps), is the worst path at +18.6 ps: synthesis at the
1,111 ps constraint gave it a faster structure on its own. Because RTL
changes are made only for a path that timing shows and that the layout
cannot fix, the remainder keeps its subtractor.

Threshold voltages follow a plan by stage (specification, Threshold
voltages): synthesis may use SLVT and LVT where its estimate of a path
falls short of the clock, the layout stages only LVT and only for repair,
and registers, clock gates and the clock tree stay RVT.

Figures
-------

All figures of 1.3 are from run rel13, those of the standard grade from the
same layout timed at 1,250 ps in the same run (``make signoff-800``), and
those of 1.2 from rel5. Figures that rest on the SRAMs' typical-only Liberty
view are estimates.

======================================= ============================ ========================= ========================= =========================
figure                                  specification                1.2 (rel5), 800 MHz       1.3 (rel13), 900 MHz      1.3 layout at 800 MHz
======================================= ============================ ========================= ========================= =========================
setup slack, ``clk`` at SS              0 or more                    +53.8 ps                  +18.6 ps                  +157.6 ps
hold slack at SS and FF                 0 or more                    +42.2, +12.3 ps           +33.3, +10.8 ps           +33.3, +10.8 ps
shift setup slack at SS                 0 or more                    +7.17 ns                  +7.14 ns                  +7.14 ns
port-register skew, clock skew          within sign-off's bound      22.7, 49.9 ps             10.2, 29.7 ps             10.2, 29.7 ps
release latency, intervals              5 cycles, 2, 2               5, 2.0, 2.0               5, 2.0, 2.0               bench at 900 MHz only
clock slew, worst tree pin (SS, TT, FF) 60 ps, every mode            53.1, 37.7, 29.9 ps       52.9, 37.6, 29.6 ps       the same tree
static drop, stated feed from the top   1% (the block's share of 3%) 0.63% VDD, 0.69% VSS      0.72% VDD, 0.59% VSS      not run
static drop, fed over all M9 pins       1%                           0.54% VDD, 0.56% VSS      0.54% VDD, 0.45% VSS      not run
workload power at TT                    none                         54.55 mW                  61.37 mW                  54.72 mW
leakage at TT                           none                         1.564 mW                  1.565 mW                  1.565 mW
SLVT, LVT, RVT of the final cells       SLVT at most 25%             0.71%, 10.94%, 88.35%     0.86%, 11.58%, 87.57%     the same cells
utilization at placement, spares in     at most 0.55                 0.530                     0.533                     the same layout
cells synthesized, in the layout        none                         36,705, 47,931            36,648, 48,007            the same cells
cell area, wire, vias                   none                         7,109.5 um2, 409,272 um,  7,202.5 um2, 426,542 um,  the same layout
                                                                     517,063                   534,743
router violations, DRC, LVS             clean                        0, none beyond stock, 7/7 0, none beyond stock, 7/7 the same layout
coverage, lines and branches            90%                          99.8%, 99.8%              99.8%, 99.8%              not run
mutants, all and control                85%, 70%                     100%, 100%                100%, 100%                not run
======================================= ============================ ========================= ========================= =========================

1.2's LVT and RVT shares and its leakage come from a rebuild of 1.2's layout
whose GDS has the hash of 1.2's manifest, since rel5's report gave SLVT
alone. The drop uses 1.6875 mW for each 256x64 macro and 1.125 mW for the 256x32,
the specification's figures at 900 MHz (the same energy an access, one
access a cycle), where 1.2's used 1.5 and 1.0 mW. Power at 800 MHz runs the
same workload with ``clk`` at 1.25 ns and the 800 MHz macro figures, so its
54.72 mW stands beside 1.2's 54.55 mW. Leakage is the same as 1.2's to a
microwatt because the added LVT and SLVT cells are few and the registers,
clock gates and tree stay RVT.

The worst setup path at 900 MHz runs from a parameter staging register
through the remainder's trial subtraction (run rel13, sign-off's SS report,
functional mode):

.. code-block:: text

   Startpoint: u_calendar.param_stage[16]$_SDFFE_PP0P_
   Endpoint: u_calendar.u_remainder.remainder[39]$_SDFFE_PP0P_
     0.4714 v u_calendar.param_stage[16]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_R)
     0.9740 v _48096_/CON (FAx1_ASAP7_75t_R)
     1.2712 v _48113_/CON (FAx1_ASAP7_75t_L)
     1.3640 ^ u_calendar.u_remainder.remainder[39]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
     1.3825   data required time
     0.0186   slack (MET)

At 800 MHz the same path is the worst, at +157.6 ps. The run record
(Closure at 900 MHz) gives the worst paths of both grades in full and the
builds that led to this one.

Views
-----

The LEF is 1.2's. The GDS, netlist and SPEF are new, and their hashes in
``views/MANIFEST.sha256`` with them. The timing models are new: the largest
clock insertion at SS is 356.5 ps (1.2: 369.2 ps). ``gunnison_psb.func.sdc``
is the 900 MHz grade's, and ``gunnison_psb_800.func.sdc`` the standard
grade's, the same constraints with ``clk`` at 1,250 ps. The shift SDC serves
both. The chains keep their ports, lengths and polarity, and the late-arm
flag is in chain 7.

Known weaknesses
----------------

1.2's weaknesses stand (README, Known weaknesses), except that the flag is
now in a scan chain and the flow's final report now agrees with sign-off on
the calendar adder. New in 1.3:

- Setup margin at 900 MHz is 18.6 ps (1.7% of the period), on the calendar
  remainder. The RTL keeps its subtractor because the path meets.
- Hold at FF is +10.8 ps, at a pool macro's write data. The port inputs meet
  hold by 23.5 ps or more (``ahb_hwrite``) because the layout stages time
  them with a 10 ps margin; the two timers still pick different reference
  registers for the port budgets.
- The standard grade's record times setup and hold and measures power at
  800 MHz. The bench, the drop and every other check run at 900 MHz only,
  which is the harder case for each of them.
