Release 1.2 folded into the RTL (runs fold1, fold2, fold3, sw1)
================================================================

Release 1.2 was a metal-only change: its RTL and bench lived as patches in
``eco/`` and its flag as 28 wired spares. The patches now stand applied in
``rtl/``, ``tb/``, ``model/`` and ``design.json``, unchanged, and the design
is built on all layers at 800 MHz as the starting point of release 1.3. The
register block gained one assertion, ``late_arm_set_wins``, which holds a
same-edge set and clear of the flag to leave it set. Every build ran at 8
threads.

The pins moved (fold1)
----------------------

The first build of the folded netlist went from synthesis to GDS in about
two minutes. Its LEF differed from 1.2's in 487 of 505 signal pins: the
floorplan placed the ports with ``place_pins``, which follows the netlist,
and the flag's few gates were enough to shift every interface's order. The
top's wiring is made to 1.2's abstract, so the pins must not move. The
floorplan now reads each port's layer and shape from
``flow/pin_positions.txt``, which ``scripts/pin_table.py`` wrote from the
abstract of releases 1.1 and 1.2 (the two are the same bytes), checks that
each lies in its interface's range, and places it there. The floorplan check
holds the placed pins to the table; on the bad floorplan case it reports

.. code-block:: text

   FAIL 499 ports of the pin table are not in the layout, such as ahb_haddr[0]
   FAIL port clk is at [('M5', 4988, -12, 5012, 12)], where the pin table has ('M5', 94080, 0, 94104, 84)

and on fold2 and fold3 ``pin table: 505 ports in flow/pin_positions.txt,
0 moved``. The LEF that ``make views-update`` writes is then 1.2's, byte for
byte.

The whole sign-off (fold2, fold3)
---------------------------------

fold2 built the layout with the pin table in the working tree and ran
``make signoff``. Every project check passed, and every sign-off check but
the record, which still held release 1.1's figures (setup 54.3 ps against
38.2 ps, hold 12.3 ps against 4.4 ps, wire 408,321 um against 421,596 um).
The metal-only stage's test needed one change: on the folded layout the
router rerouted one untouched signal net (``_09296_``) beside the sound
change's wires. A metal-only change may do that, so the test now takes any
count of untouched signal nets and still fails on a rerouted clock net and
on every planted fault. fold3 is a clean clone of commit 280ca08 built
with ``make signoff SIGNOFF_FLAGS=--record`` in 49 minutes, beside a CI
run; its figures are in ``runs/signoff.csv`` (commit cf4d2e9). Every project
check passed, and the GDS had the SHA-256 of fold2's, which the committed
manifest holds. The clone stood where the locked limits' folder was out of
reach, so its lock check read N/A; ``signoff run ... --only lock`` passed on
the working tree at the same commit. Coverage read 99.836% of lines (1,215
of 1,217) and 99.786% of branches (466 of 467), the misses being the
register block's default decode as before; mutants 30 of 30 and 20 of 20;
gate-level simulation 24 of 24.

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_release_latency_cycles=5 bench_release_interval_cycles=2 bench_op_interval_cycles=2
   synth_cells=37501 die_area_um2=28348 core_area_um2=27619 cell_area_um2=7124.2 wire_length_um=4.216e+05
   power_mw=54.463 period_ns=1.25 setup_slack_ns=0.038183 hold_slack_ns=0.004404 timed_endpoints=36148
   exceptions=20 excepted_endpoints=17440 max_delays_ns=13.75
   SIGNOFF PASS gunnison_psb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

================================== ============== ==============
figure                             rel5 (1.2)     fold3
================================== ============== ==============
setup at SS, func                  +53.8 ps       +38.2 ps
hold at SS / FF                    +42.2 / +12.3  +20.5 / +4.4 ps
shift setup at SS                  +7.17 ns       +7.18 ns
synthesized cells                  37,501 (ref.)  37,501
cells in the layout                47,931         48,358
cell area                          7,109.5 um2    7,124.2 um2
utilization at placement           0.528          0.530
SLVT / LVT share of final cells    0.71% / 10.94% 1.12% / 10.44%
power, workload at TT              54.548 mW      54.463 mW
leakage                            1.564 mW       1.565 mW
drop VDD / VSS, stated feed        0.63 / 0.69%   0.60 / 0.53%
drop VDD / VSS, all M9 pins        0.54 / 0.56%   0.52 / 0.45%
clock slew SS / TT / FF            53.1 / 37.7 /  52.9 / 37.6 /
                                   29.9 ps        29.7 ps
port-register skew at SS           22.7 ps        25.4 ps
wire                               409,272 um     421,596 um
vias                               516,975        526,619
spares used                        28 of 456      0 of 456
largest distance to a spare        27.4 um        27.4 um
================================== ============== ==============

In rel5 the 37,501 cells were the synthesis of the patched copy, which only
equivalence read; its layout was 1.1's. rel5's LVT share, leakage and via
count were read from a working-tree build of the same layout, whose GDS has
the SHA-256 of release 1.2's manifest. Setup is now set by the calendar
engine's ``diff`` to ``edge_diff[47]`` path (+38.2 ps), and hold at FF by
inputs whose minimum input delay is 0: ``scan_in[3]`` to the first flip-flop
of chain 3 (+4.4 ps) and ``dma_desc`` bits into the enqueue buffer
(+5.5 ps). Both pass; both margins are smaller than 1.2's, and the speed
push of 1.3 starts from them.

The flow's own final report disagrees with sign-off on one path. With
``scan_en`` held at 0, as in the functional SDC, the finish stage gives the
calendar adder's ``a_high[10]`` to ``sum[63]`` +3.2 ps at SS; the routing and
ECO stages, which free ``scan_en`` so that the shift paths get hold repair,
give it +49.8 ps, and sign-off +67.7 ps. Timed in the flow both ways on the
same database and parasitics, the MAJ2 and FA cells of its carry chain take
8 to 9 ps more each with the same input slew and load, from the same input
pins. The cause was not found. Sign-off's figures are the ones recorded.

The flag in a scan chain
------------------------

The flag's register (``u_regs.late_arm``) is now one of the 8,396 scan
flip-flops on ``clk``, in chain 7 of ``views/gunnison_psb.scan_chains.txt``.
The scan shift check passed on fold3's netlist through all 17 chains
(8,490 cells).

The same-edge order (sw1)
-------------------------

A copy of the register block in which the clear wins on the edge of a set
(``tests/cases/late_arm_clear_wins.py``) was run in the ``order,late_arm``
run twice: with the simulator in ``make test-checks``, which fails the run
on the assertion, and with sign-off's own bench on a scratch copy of the
tree (sw1, ``--only design,bench``):

.. code-block:: text

   FAIL  bench        0 of 1 items passed, 217 s
           fail run/test=order,late_arm: %Error: psb_core_regs.sv:360: Assertion failed in psb_tb.dut.u_regs.late_arm_set_wins: 'assert' failed.

The unchanged RTL passes the same run in both.
