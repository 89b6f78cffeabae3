Release 1.1
===========

Release 1.1 of ``gunnison_psb`` is an all-layer revision of release 1.0. It
is commit ea7b2a3: commit 8ae23b7 with the sign-off record of its own build.
A clean checkout of 8ae23b7 was built with ``make signoff THREADS=8``, the
sign-off command run with ``--record`` (run rel4), and the record was
committed. The sign-off command's release run on that build and commit (run
rel4-release) then gave SIGNOFF PASS with nothing open, so 1.1 is signed off.

The RTL, the testbench and the limits are 1.0's. What changed:

- Spare cells for metal-only fixes: 456 cells in 24 islands on a 6 by 4
  grid over the rows, placed and fixed before global placement, inputs tied
  through their islands' tie cells, flip-flops clocked from ``clk`` and in no
  scan chain (the specification, Spare cells). A project check holds the
  final layout to the mix, the tie-offs and a largest distance of 30 um from
  any row to each kind.
- A scripted metal-only change stage, ``make metal-eco ECO=FILE``, tried once
  on a copy of the layout (run eco1) and judged by sign-off's frozen check
  with base layers, pins and outline kept, and its routing check.
- A GDS with no shape inside the process monitor's keep-out on any layer,
  and a keep-out check of the GDS beside the abstract's.
- Hand-off views committed in ``views/``, compared with the build by
  sign-off's rebuilt check, and a manifest of the GDS, SPEF and netlist
  hashes that ``make signoff`` checks. The GDS now carries no dates, so two
  builds at one thread count give the same bytes.
- The ECO stage's hold aim is just under zero, so that a repair round run for
  one slew limit no longer pads 1,100 ends that already meet hold.

What it contains
----------------

The release is the whole repository at that commit. The text views that the
top reads are committed in ``views/``; everything else generated is rebuilt
from the checkout.

================================== ======================================================
view                               where
================================== ======================================================
abstract, timing models at SS, TT  ``views/`` (``make views-update`` writes them;
and FF, SDC of each mode, scan     ``make handoff`` builds them into
chains, clock insertion            ``build/gunnison_psb/views``)
GDS, SPEF, final netlist           ``make handoff``; SHA-256 in ``views/MANIFEST.sha256``
synthesized netlist                ``make synth``
final database                     ``make final``
floorplan picture                  ``make picture``
a metal-only change                ``make metal-eco ECO=FILE``
everything, and sign-off           ``make signoff``
================================== ======================================================

Each stage reruns only when the content of its inputs changes. Runs repeat
exactly at a fixed thread count (``THREADS``, 8 for this release, as the
manifest states).

Figures
-------

All figures are from run rel4. Figures that rest on the SRAMs' typical-only
Liberty view are estimates. The differences to 1.0 are the spares' own cost
and the changed placement around the fixed islands (run record: Spare cells
in the layout).

============================================== ============================ ================================
figure                                         specification                rel4 (1.0: rel3)
============================================== ============================ ================================
setup slack, ``clk`` at SS                     0 or more                    +54.3 ps (+42.1)
hold slack at SS and FF                        0 or more                    +42.2, +12.3 ps (+39.7, +12.1)
shift setup slack at SS                        0 or more                    +7.17 ns
port-register skew                             within sign-off's bound      22.7 ps (17.9)
release latency, intervals                     5 cycles, 2, 2               5, 2.0, 2.0
outline                                        fixed at the RTL freeze      191.592 x 147.960 um
utilization at placement                       53% at the freeze            52.8%, 53.0% with the spares
synthesized and final cells                    about 37,300 synthesized     36,705 and 47,931 (47,881)
spare cells                                    about 1% of the final cells  456 in 24 islands, 54.2 um2
largest distance from a row to each kind       30 um                        27.4 um
cell area                                      none                         7,109.5 um2 (7,073.8)
SLVT share of final cells                      at most 25%                  0.71%
clock slew, worst tree pin                     60 ps, every corner and mode 53.1 (SS), 37.7 (TT), 29.9 (FF)
static drop, stated feed from the top          1% (the block's share of 3%) 0.63% VDD, 0.69% VSS
static drop, fed over all M9 pins              1%                           0.54% VDD, 0.56% VSS
workload power                                 none                         54.5 mW (54.5)
leakage, clock power                           none                         1.564 mW, 2.610 mW (1.565,
                                                                            2.575)
router violations, DRC, LVS                    clean                        0, none beyond stock classes, 7
                                                                            of 7
shapes in the keep-out, GDS and abstract       none                         none
coverage, lines and branches                   90%                          99.8%, 99.8%
mutants, all and control                       85%, 70%                     100%, 100%
============================================== ============================ ================================

Known weaknesses
----------------

1.0's weaknesses stand (README, Known weaknesses). 1.1 removes the
placement-blockage marker that 1.0's GDS carried over the keep-out. New in
1.1:

- The spare flip-flops are clocked from ``clk`` only; a fix on ``hclk`` must
  move a spare's clock pin to an ``hclk`` leaf in metal.
- The metal-only change stage repairs no timing, and its checks after
  routing have been seen only to pass.
- Islands c2r1 and c3r1 stand 2 um apart, since both grid points fell on
  pool bank 3.
- The committed views are compared only with builds at the manifest's
  thread count.
- The final netlist is not committed, as the requirements rule out
  committed netlists; its hash stands in the manifest.
