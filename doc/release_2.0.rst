Release 2.0
===========

Release 2.0 adds ``gunnison_psb_c``, the compact derivative of release 1.3:
1.3's RTL, synthesized netlist, function, ports, clocks, grades and
constraints in an outline sized for 65% by the specification's measure, 17%
less die area, for a chip that carries three copies. The 65% is the
derivative's own target, tighter than the requirements' 53%, and every other
target of the requirements holds for it unchanged. Release 1.3 stays the
block of today's chip and is rebuilt from the same tree to its released GDS.
The release is commit d6b80fe: commit cfa0d82 with the sign-off record of its
own build. A clean checkout of cfa0d82 was built with ``make signoff
SIGNOFF_FLAGS=--record`` (run rel20), which signed off both levels with
every project check passing and held 1.3's GDS to its manifest. The sign-off
command's release run on the derivative's build and that commit (run
rel20-release) then gave SIGNOFF PASS with 30 checks passed, release true, nothing
not run and the record's 18 figures within its bounds, so 2.0 is signed
off.

What changed
------------

The RTL, the testbench, the constraints and ``design.json`` are 1.3's, and
the derivative's ``synth.v`` is 1.3's byte for byte, since it is 1.3's
synthesis output. What changed is the layout:

- The floorplan, grid, pin, strap, spare and placement stages read the
  outline, the macro arrangement, the channel mouths, the pin ranges and
  table, the strap offsets, the spare grid and the placement density from
  a description per level (``flow/levels/``). This refactor landed first,
  alone, and 1.3 built from it gives 1.3's GDS (SHA-256 460ec045...).
- ``make gds-check`` builds a level to GDS and compares it with the level's
  manifest. CI runs it on 1.3 at every landing, and it was seen failing on a
  change of a shared stage that moved 1.3's layout.
- The derivative's core is 172.26 x 132.57 um (0.6496), its die 174.42 x
  134.73 um (23,499.6 um2). Its arrangement keeps 1.3's facing pairs and
  street, drops the lower pool row to 24.5 um now that the queue table
  sits on the keep-out's edge by itself, and puts the TWT parameter and
  calendar macros over the table's west part, so that the street runs on
  to the east pins.
- Its pins were first placed by a rule (1.3's edges, order and layers, on
  consecutive 0.096 um tracks, one run per edge where its logic stands),
  and its pin table is now the extract of its own abstract.
- Its M8 and M9 straps keep 1.3's widths and pitch with offsets of 1.35 um;
  VSS has four feed rows and VDD three.
- Its placement density is 0.85 against 1.3's 0.6.
- ``make signoff`` builds and signs off both levels, and each level has its
  own configurations, views folder, manifest and record rows.

No RTL change was made or needed: the derivative meets 900 MHz by 48.3 ps,
30 ps more than 1.3, because the smaller core shortens its wires.

Figures
-------

All figures of the derivative are from run rel20, those at 800 MHz from its
layout timed at 1,250 ps in the same run (``make signoff-800``), and those of
1.3 from rel13 (rel20 rebuilt 1.3 to the same GDS and figures). Figures that
rest on the SRAMs' typical-only Liberty view are estimates.

=================================== ==================== ==================== ====================
figure                              2.0, 900 MHz         2.0, 800 MHz         1.3, 900 MHz
=================================== ==================== ==================== ====================
die                                 23,499.6 um2         the same             28,348.0 um2
utilization at placement            0.6496               the same             0.5333
setup at SS                         +48.3 ps             +187.3 ps            +18.6 ps
hold at SS, FF                      +44.3, +13.9 ps      the same             +33.3, +10.8 ps
port-register skew                  23.2 ps              23.2 ps              10.2 ps
clock slew, SS                      58.7 ps              the same tree        52.9 ps
static drop, VDD and VSS            0.82%, 0.92%         not run              0.72%, 0.59%
power at TT, leakage                61.24, 1.566 mW      54.61, 1.566 mW      61.37, 1.565 mW
cells in the layout                 48,899               the same             48,007
SLVT, LVT, RVT                      0.59, 14.69, 84.72%  the same             0.86, 11.58, 87.57%
wire                                409,331 um           the same             426,542 um
spare distance, worst               26.6 um              the same             27.4 um
=================================== ==================== ==================== ====================

The worst setup path at SS is the calendar's wake compare into its state
register (the record has the path at both grades). Hold at FF is set by a
scan shift path of the active table; the port inputs meet it by 15.8 ps and
the macro inputs by 15.5 ps with their 50 ps included.

What is weak
------------

The README lists the weaknesses. Those of this release: the derivative's
clock slew is within 1.3 ps of the limit at one pin (the pool's root buffer
input at SS); the drop that decided the grid was run on the first routed
derivative, since sign-off's drop needs routed nets; VDD has one feed row
fewer than VSS; the planned path lengths were written after the first trial
placement; and ``make signoff`` now takes 92 minutes for both levels.
