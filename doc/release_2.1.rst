Release 2.1
===========

Release 2.1 closes the AHB reset window in both blocks from one RTL change:
an AHB reset no longer lets a register write in flight land on another
word with part of its data. Both levels are rebuilt on all layers from the
changed netlist, ``gunnison_psb`` in release 1.3's outline as the block for
the next base-layer revision of today's chip and the compact derivative
``gunnison_psb_c``, each at 900 MHz with the 800 MHz standard grade's
record. The release is commit ed631b6: commit 6aff36a with the sign-off
record of its own build. A clean checkout of 6aff36a was built with ``make
signoff SIGNOFF_FLAGS=--record`` (run rel21), which signed off both levels
with every project check passing; a full disk stopped two of its runs,
which were started again on the same build. The sign-off command's release
runs on each level's build and that commit (runs rel21-release and
rel21-1.3-rel) each gave SIGNOFF PASS with 30 checks passed, release true,
nothing not run and the record's 18 figures within their bounds, so 2.1 is
signed off. Releases 1.3 and 2.0 are built from commit cfa0d82, as the
README says.

What changed
------------

- The AHB slave drops only the request at an AHB reset and keeps the
  address, direction and write data until the next access loads them. An
  address phase kept across the slave's release waits in 13 registers of
  its own and reaches the payload in the first cycle after the release. No
  access takes longer, and no counter holds the payload.
- The register block asserts at every capture that the payload has not
  changed in the ``clk`` period before it, the crossing bound. Release 2.0's
  slave fails it in the bench's ``ahb_reset`` run.
- The bench's ``ahb_reset`` run cuts writes to ``STA_REQ``, ``STATUS`` and
  a station's ``AGREE``, and reads, at every ``hclk`` cycle of their life,
  and writes left waiting through the initialization pass, and checks the
  written word and its bit-subset words. ``make bench-ahb-reset-800`` runs
  it at 1.25 ns.
- The crossing check, run by ``make signoff`` and CI, joins the slave and
  the register block through a delay on each bit, sweeps ``hclk``'s phase
  and the reset's first edge, and fails on release 2.0's slave.
- The SRAM clock branches enter the register tree through buffers of their
  own, each macro has its own BUFx24, and the constraints hold every clock
  pin to 55 ps. The derivative's corner pair of buffers stands just above
  its last VDD feed row.
- The floorplan check holds each level's feed points to its strap table.
- ``make signoff`` runs the derivative's main sign-off beside release 1.3's
  level's other runs.

The interface changes only in its reset rules, which no longer carry an
exception, and in chain 16, which has 107 ``hclk`` flip-flops and inverts.
Pins, outlines, straps, spares and register map are as in 1.3 and 2.0.

Figures
-------

All figures are from run rel21, those at 800 MHz from its layouts timed at
1,250 ps in the same run. Figures that rest on the SRAMs' typical-only
Liberty view are estimates.

=================================== ==================== ==================== ==================== ====================
figure                              ``gunnison_psb_c``   2.0 (rel20)          ``gunnison_psb``     1.3 (rel20-1.3)
=================================== ==================== ==================== ==================== ====================
setup at SS, 900 MHz                +23.1 ps             +48.3 ps             +44.5 ps             +18.6 ps
setup at SS, 800 MHz                +162.1 ps            +187.3 ps            +183.5 ps            +157.6 ps
hold at SS, FF                      +42.0, +11.1 ps      +44.3, +13.9 ps      +44.0, +13.1 ps      +33.3, +10.8 ps
hold at FF, port and macro inputs   +21.8, +16.6 ps      +15.8, +15.5 ps      +23.1, +20.8 ps      +23.5, +10.8 ps
clock slew, SS, TT, FF              48.7, 40.2, 37.1 ps  58.7, 44.3, 37.9 ps  47.2, 39.9, 37.6 ps  52.9, 37.6, 29.6 ps
static drop, VDD and VSS            0.88%, 0.82%         0.82%, 0.92%         0.76%, 0.68%         0.72%, 0.59%
power at TT, 900 and 800 MHz        61.63, 54.95 mW      61.24, 54.61 mW      61.21, 54.58 mW      61.37, 54.72 mW
cells in the layout, SLVT share     49,862, 0.71%        48,899, 0.59%        47,958, 1.39%        48,007, 0.86%
wire                                428,313 um           409,331 um           412,113 um           426,542 um
=================================== ==================== ==================== ==================== ====================

The derivative's worst setup path is the calendar's difference register
from its parameter staging, and that of ``gunnison_psb`` the active table's
slack copy from an entry's rate, at both grades (the run record has the
paths). The crossing into ``clk`` has
more than 800 ps to spare against its one-period bound.

What is weak
------------

The README lists the weaknesses. Those of this release: the derivative's
setup slack fell to +23.1 ps from 2.0's +48.3 ps; its corner clock buffers
stand on a row chosen for its grid; the crossing check joins the RTL with
drawn delays, not the netlist with extracted ones, and sweeps four
accesses; and branch coverage stays at 466 of 467. CI passed its 11 steps
in 18 minutes on commit 998ecbf with nothing else running, and in 21
minutes on commit e5f0bfe beside a release run; the function group's bench
compile is its longest part.
