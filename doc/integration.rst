Integration notes
=================

The SoC top places three copies of ``gunnison_psb``, one per radio. Each is a
hard block with its own clock trees, power grid up to M9 and scan chains.
This note gives what the top needs to instantiate, connect, time and check
it. Ports and registers are in the interface document (Interface). Two
blocks are built from one tree: release 1.3 and the compact derivative of
release 2.0, which has the same cell name and ports in a smaller outline.
The sections below describe 1.3, and the last one gives where the derivative
differs (The compact derivative).

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/gunnison_psb/views``, from the final layout, and then checks the abstract and the GDS against the keep-out
(``abstract_check.txt``, ``gds_keepout_check.txt``). The text
views are also committed in ``views/``, and the GDS, SPEF and netlist by their
SHA-256 in ``views/MANIFEST.sha256``. How they are kept up to date and
checked is in the note in that folder (Committed hand-off views).

================================= =======================================================
view                              content
================================= =======================================================
``gunnison_psb.gds``              layout, kit cells merged in; the SRAM macros stay as
                                  abstracts and are merged at the top from the memory
                                  release
``gunnison_psb.lef``              abstract with signal pins on M4 (east and west) and M5
                                  (north and south), supply pins on M9, and obstructions
                                  on every layer the block uses except over the process
                                  monitor's corner
``gunnison_psb_slow.lib``,        timing models at SS, TT and FF in functional mode, each
``_typical.lib``, ``_fast.lib``   written in a session with that corner alone
``gunnison_psb.v``                final netlist with scan stitched and the spare cells
``gunnison_psb.spef``             parasitics extracted from the final layout
``gunnison_psb.func.sdc``         functional-mode constraints as signed off, ``clk`` at
                                  900 MHz
``gunnison_psb_800.func.sdc``     the same for the standard grade, ``clk`` at 800 MHz
``gunnison_psb.shift.sdc``        scan-shift constraints as signed off, both grades
``gunnison_psb.scan_chains.txt``  each chain's clock, length, polarity, ports and cells
                                  from ``scan_in`` to ``scan_out``
``clock_insertion.txt``           clock insertion delay of each clock pin at each corner,
                                  read from the timing models
``abstract_check.txt``            the keep-out check of the abstract
``gds_keepout_check.txt``         the keep-out check of the GDS, every layer and cell
================================= =======================================================

Figures that rest on the SRAMs' typical-only Liberty view (with the 10%
derate that stands in for SS and FF) are estimates.

Release 1.3 is an all-layer revision of 1.2 with the same function, ports
and pin positions, closed with ``clk`` at 900 MHz. Parts that meet only
800 MHz are the standard grade, from the same masks and the same views but
the functional SDC, which has its own file for each grade. The LEF is 1.2's,
byte for byte, and the M8 and M9 straps, so the top's feed points, are 1.2's,
so a top built on 1.2's abstract needs no change of its wiring. Everything
else is new: the GDS, netlist and SPEF, the timing models, the SDC views and
the chain list, in which the chains keep their ports, lengths and polarity
but not their cells (the table under Scan).

The late-arm flag
-----------------

Release 1.2 added one register bit and changed one answer on the AHB port.
Nothing else at the ports changed.

=============== ===== ====== ======= ==================================================================
register        bit   access reset   meaning
=============== ===== ====== ======= ==================================================================
``STATUS``      [2]   W1C    0       ``LATE_ARM``: the calendar engine armed a scheduled SP after its
(0x000C)                             start; written 1 clears it, a set and a clear on one edge leave it
                                     set
=============== ===== ====== ======= ==================================================================

A write to ``STATUS`` is now answered OKAY; 1.1 answered ERROR. Its other
bits still ignore writes. Drivers written for 1.1 that never write
``STATUS`` see no difference, apart from bit 2 of a read. The interface's
"Late arming" section gives when the flag is set and how it is cleared. The
flag lives in the ``clk`` domain with the other core registers, so a core
reset clears it and an ``hresetn`` alone does not. In 1.2 its flip-flop was a
spare outside the scan chains; in 1.3 it is a scan flip-flop in chain 7,
like every other register.

Clocks and resets
-----------------

============ =========== ============ ===========================================
pin          period      edge         note
============ =========== ============ ===========================================
``clk``      1,111 ps    south        core; all ``mac_*`` and ``dma_*`` ports;
                                      1,250 ps in the standard grade
``hclk``     2,500 ps    south        AHB fabric, asynchronous to ``clk``
``rst_n``    async low   south        released inside the block
``hresetn``  async low   south        released inside the block
============ =========== ============ ===========================================

The top's clock tree must allow for the block's own insertion delay, from the
clock pin to the registers. The timing models of release 2.3 (run rel23)
give it as the minimum and maximum clock tree path for a rising edge with no
input slew (``clock_insertion.txt``), beside release 2.2's. The tree does
not depend on the period, so the figures hold for both grades. The SRAM
clock gates stand inside the block's tree and change nothing at the pins.

============ =================== =================== ===================
clock        SS                  TT                  FF
============ =================== =================== ===================
``clk``      272 to 338 ps       196 to 238 ps       152 to 183 ps
``hclk``     179 to 191 ps       130 to 138 ps       101 to 108 ps
2.2 ``clk``  308 to 371 ps       222 to 261 ps       172 to 201 ps
2.2 ``hclk`` 165 to 174 ps       120 to 126 ps       93 to 99 ps
============ =================== =================== ===================

Sign-off of the same run measured the mean arrival at the port registers,
which the port budgets count from, at 332 ps (``clk``) and 197 ps
(``hclk``) at SS, with every port register within 18.0 ps of it (2.2: 371
and 183 ps, within 9.8 ps).

=========== ============================ ============================ ==========================================
reset       minimum length               at 800 / 900 MHz ``clk``     what it must clear
=========== ============================ ============================ ==========================================
``rst_n``   25 ns                        20 / 23 ``clk`` cycles       the core and its request synchronizer, and
                                                                      the AHB side's view of the core through its
                                                                      own two-stage synchronizer on ``hclk``
``hresetn`` 25 ns                        10 ``hclk`` cycles in both   the slave's synchronizers and request
                                                                      register
=========== ============================ ============================ ==========================================

Both resets may be asserted alone or together, at any time. A core reset runs
a 256-cycle initialization pass before the ports open; the AHB side answers
ERROR to an access that the core reset meets, as the interface document gives
(AHB timing).

Port timing
-----------

The block was closed with these external delays, counted from the mean clock
arrival at the block's own port registers (so the top's clock must arrive at
the block's clock pin with the insertion delay that the timing models give).

============= ========= ============ ============ ======================
ports         clock     input delay  output delay edge
============= ========= ============ ============ ======================
``mac_*``     ``clk``   500 ps       500 ps       east, above the keep-out
``dma_*``     ``clk``   625 ps       625 ps       west
``ahb_*``     ``hclk``  1,125 ps     1,125 ps     north
============= ========= ============ ============ ======================

The ports' registers stand where timing-driven placement put them, not at
the edges: in both layouts the release's output registers, which drive
``mac_rel_desc``, stand beside the capture registers in the pool street,
about 107 um from the east pins, and the enqueue staging registers about
100 um from the west pins. The specification's path table (Compact
derivative, Arrangement) gives those paths' lengths and slack at placement.

Constraints by mode
-------------------

The SDC files were written from the routed block with its parasitics. The
functional mode has one file for each grade, ``gunnison_psb.func.sdc`` for
900 MHz and ``gunnison_psb_800.func.sdc`` for the standard grade, which
differ only in ``clk``'s period and the crossing bounds into ``clk``. The
shift file serves both grades. The timing models are the same for both
grades, since they hold the block's arcs and checks and no period. The
port budgets count from the mean clock arrival at the block's registers, and
each file names the register that stands for that mean (``-reference_pin``),
so the files need no other script. They refer to pins inside the block and
are read with the block's netlist and SPEF.

=========================== ============================ ============================
item                        ``func``                     ``shift``
=========================== ============================ ============================
``scan_en``, ``scan_mode``  0 and 0                      1 and 1
``clk``                     1,111 ps (``_800``: 1,250)   10,000 ps
``hclk``                    2,500 ps, asynchronous       10,000 ps, no fixed phase
setup uncertainty           37.5 ps (clk), 75 ps (hclk)  300 ps on both
hold uncertainty            10 ps                        10 ps
``mac_*``                   500 ps in and out on clk     2,000 ps on clk
``dma_*``                   625 ps on clk                2,000 ps on clk
``ahb_*``                   1,125 ps on hclk             2,000 ps on hclk
``scan_in``/``scan_out``    625 ps on clk, [16] 1,125 ps 2,000 ps, [16] on hclk
                            on hclk
into ``clk``, ``rst_n``     1,111 ps (``_800``: 1,250)   10,000 ps without clock
                            without clock latency, no    latency, no hold check
                            hold check
into ``hclk``               2,500 ps without clock       10,000 ps without clock
                            latency, no hold check       latency, no hold check
``hresetn``                 2,500 ps, no hold check      10,000 ps, no hold check
=========================== ============================ ============================

Minimum input and output delays are 0 in both modes. Inputs are driven by
BUFx2_ASAP7_75t_R (BUFx4_ASAP7_75t_R on the clocks), outputs see 4 fF, and
the derates are 5% on cells and nets and 10% on the SRAM macros.

Note that the ASAP7 sequential Liberty puts a ``when`` condition on the
clock-gate cells' CLK to GCLK arc that OpenSTA cannot resolve with
``scan_en`` held at 1. Every register behind a clock gate then has no rising
clock in shift mode, and 6,409 endpoints of the block go untimed. Remove
that condition from the top's copy of the Liberty before timing shift mode.

Floorplan and keep-out
----------------------

The outline is a rectangle of width to height 1.3 to 1. The process
monitor's 30 x 30 um keep-out in the south-east corner of the core has no
cells, no routing and no grid on M1 to M9. In the abstract the corner from
(160.512, 0) to (191.592, 31.08) um, which reaches the die's south and east
edges, is free of obstructions and pins on every layer. The top places the
monitor there as a fixed instance and reaches it from the south or east only,
on any layer, since the block obstructs the corner's west and north sides.
Because the abstract's SIZE is still the whole rectangle, ``place_macro``
needs ``-allow_overlap`` for the monitor, and the router's placement check
reports the overlap with the block, which is expected. Standard cells
cannot be legalized into the corner.

The GDS has no shape in the same corner on any layer, in the top cell or in
any cell placed under it. Its die outline (``DIEAREA``, 235/0) is the
rectangle less that corner, like the abstract's obstructions. The router's
placement and routing blockages are not streamed, since the kit defines no
layer for them.

Power
-----

Supply pins are VDD and VSS straps on M9, 2 um wide every 10.8 um, with VSS
centred at x = 3.78 + 10.8 i um and VDD at x = 9.18 + 10.8 i um from the
block's lower left corner. M8 and M9 carry power only, and signals use M1 to
M7. The specification allows 3% of static drop per rail for the whole path.
The block takes 1% of it (7 mV) when it is fed as below, and the top's Pad
straps and bumps must keep to the other 2%.

The top must feed the block from its Pad layer, in horizontal VDD and VSS
straps that cross the block in pairs every 43.2 um: VSS centred at
y = 3.78 + 43.2 j um and VDD at y = 9.18 + 43.2 j um (j = 0 to 3), each 2.0
to 3.4 um wide. Each Pad strap needs a V9 array onto every M9 strap of its own
net that it crosses. The rows lie over the block's M8 straps of the same net,
so the current goes straight down a via stack. The lowest pair stops at
x = 159 um, short of the keep-out, where the block has no M9 strap. At
37.9 mW (run rel23, 900 MHz) each pair carries about 14 mA per rail and
each crossing about 0.8 mA.

Fed this way the block drops 0.49% on VDD and 0.49% on VSS in run rel23
(2.2: 0.56% and 0.52%), and fed over all its M9 pins 0.39% and 0.40% (the
same run, with the second sign-off configuration; 2.2: 0.46% and 0.42%),
with each 256x64 macro at 1.6875 mW and the 256x32
at 1.125 mW, one access a cycle at 900 MHz. A feed at the block's edges alone, or with rows more
than 49 um apart, goes past the block's 1% by the estimate in the
specification (Power grid). These drops rest on the SRAMs' typical-only
power and the specification's macro figures, so they are estimates.

The sign-off workload, which releases at the specified rate, draws the
following at TT (runs rel23, rel22, rel21, and rel13 for release 1.3; the standard
grade runs the same workload with ``clk`` at 1.25 ns and 1.2's macro
figures). The macros' column holds the specification's per-macro figures
(19.69 mW at 900 MHz, 17.50 mW at 800 MHz), which sign-off adds so that the
drop covers any access pattern, and what the SRAMs' Liberty view charges
on the workload.

========================= ============ ============ ============== ==========
grade                     total        leakage      clock network  macros
========================= ============ ============ ============== ==========
2.3, 900 MHz              37.93 mW     1.570 mW     2.88 mW        28.21 mW
2.3, 800 MHz (standard)   33.97 mW     1.570 mW     2.57 mW        25.32 mW
2.2, 900 MHz              38.14 mW     1.571 mW     3.19 mW        28.21 mW
2.2, 800 MHz (standard)   34.16 mW     1.572 mW     2.85 mW        25.31 mW
2.1, 900 MHz              61.21 mW     1.570 mW     2.99 mW        50.93 mW
2.1, 800 MHz (standard)   54.58 mW     1.570 mW     2.66 mW        45.44 mW
1.3, 900 MHz              61.37 mW     1.565 mW     3.06 mW        50.96 mW
1.3, 800 MHz (standard)   54.72 mW     1.565 mW     2.72 mW        45.46 mW
release 1.2, 800 MHz      54.55 mW     1.564 mW
========================= ============ ============ ============== ==========

From release 2.2 each macro is clocked only at the edges at which it may be
accessed, and the Liberty view charges its clock pin 1.345 pJ on every
clocked edge whatever the chip enable, so most of the saving is there. The
macros' share of edges with the gate open and their Liberty power on the
workload at 900 MHz, in both levels alike (run rel23, ``make
macro-power``, the same as in 2.2; every macro was clocked on every edge in
2.1, 2.42 to 2.44 mW on its clock pin):

=============================== ============ ============ ============
macros                          gate open    clock pins   all Liberty
=============================== ============ ============ ============
queue table, each half          70.2%        1.72 mW      1.85 mW
calendar                        32.9%        0.80 mW      0.94 mW
TWT parameters                  6.3%         0.15 mW      0.28 mW
pool, eight macros              3.9 to 27.9% 2.52 mW      3.59 mW
all twelve                                   6.91 mW      8.52 mW
=============================== ============ ============ ============

The saving rests on that view, which is typical only and charges the clock
pin on every edge whatever the chip enable. A vendor view that charges a
deselected edge less would show a smaller saving. The calendar walk's reads
still cost the parameter and calendar macros 0.96 mW on their clock pins at
900 MHz on this workload, which enables stations 16 to 23 and runs the
walk throughout.

Scan
----

Seventeen chains: 16 on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``)
and one on ``hclk`` (``scan_in[16]`` to ``scan_out[16]``). ``scan_en`` selects
shift and opens every clock gate; ``scan_mode`` makes each internal reset
follow its reset pin. Both must be 0 in functional mode. ASAP7's scan
flip-flop has only an inverting output, so a chain with an odd number of
cells inverts. ``scan_out`` is defined only while shifting. The chains of
release 2.3, the same in both levels (run rel23, from
``gunnison_psb.scan_chains.txt``):

======== ========== ======= ================ =====================================
chain    clock      length  polarity         ports
======== ========== ======= ================ =====================================
0        ``clk``    526     non-inverting    ``scan_in[0]`` to ``scan_out[0]``
1        ``clk``    526     non-inverting    ``scan_in[1]`` to ``scan_out[1]``
2        ``clk``    526     non-inverting    ``scan_in[2]`` to ``scan_out[2]``
3        ``clk``    526     non-inverting    ``scan_in[3]`` to ``scan_out[3]``
4        ``clk``    526     non-inverting    ``scan_in[4]`` to ``scan_out[4]``
5        ``clk``    526     non-inverting    ``scan_in[5]`` to ``scan_out[5]``
6        ``clk``    526     non-inverting    ``scan_in[6]`` to ``scan_out[6]``
7        ``clk``    526     non-inverting    ``scan_in[7]`` to ``scan_out[7]``
8        ``clk``    526     non-inverting    ``scan_in[8]`` to ``scan_out[8]``
9        ``clk``    526     non-inverting    ``scan_in[9]`` to ``scan_out[9]``
10       ``clk``    526     non-inverting    ``scan_in[10]`` to ``scan_out[10]``
11       ``clk``    526     non-inverting    ``scan_in[11]`` to ``scan_out[11]``
12       ``clk``    526     non-inverting    ``scan_in[12]`` to ``scan_out[12]``
13       ``clk``    526     non-inverting    ``scan_in[13]`` to ``scan_out[13]``
14       ``clk``    526     non-inverting    ``scan_in[14]`` to ``scan_out[14]``
15       ``clk``    526     non-inverting    ``scan_in[15]`` to ``scan_out[15]``
16       ``hclk``   107     inverting        ``scan_in[16]`` to ``scan_out[16]``
======== ========== ======= ================ =====================================

Release 2.1 adds 13 ``hclk`` flip-flops to the AHB slave, which hold an
address phase kept across the slave's reset release, so chain 16 grew from
94 cells (non-inverting, releases 1.3 and 2.0) to 107 and now inverts. The
``clk`` chains were as in 1.3 and 2.0 up to release 2.2. Release 2.3 adds
one flip-flop to each of the 20 active-table entries, so each ``clk`` chain
grew from 524 or 525 cells to 526 and none inverts; the cell order follows
each layout. In
shift every SRAM clock gate is open, so the macros are clocked with their
chip enables and addresses driven by the shifted registers, and their
contents are undefined after shift. The initialization pass after the next
core reset rewrites them.


Spare cells
-----------

The block carries 456 spare cells for a metal-only fix after tape-out, in 24
islands of 19 cells on a 6 by 4 grid over its standard-cell rows (the
specification, Spare cells). Every island holds the same mix:

============ ======================== ========= =======
kind         cell                     island    block
============ ======================== ========= =======
flip-flop    ``SDFHx1_ASAP7_75t_R``   2         48
AND-OR       ``AO32x1_ASAP7_75t_R``   2         48
NAND         ``NAND2x1_ASAP7_75t_R``  2         48
NOR          ``NOR2x1_ASAP7_75t_R``   2         48
inverter     ``INVx1_ASAP7_75t_R``    3         72
XOR          ``XOR2x2_ASAP7_75t_R``   1         24
XNOR         ``XNOR2x2_ASAP7_75t_R``  1         24
AOI          ``AOI22x1_ASAP7_75t_R``  1         24
OAI          ``OAI22x1_ASAP7_75t_R``  1         24
buffer       ``BUFx2_ASAP7_75t_R``    1         24
tie high     ``TIEHIx1_ASAP7_75t_R``  1         24
tie low      ``TIELOx1_ASAP7_75t_R``  2         48
============ ======================== ========= =======

Their instances are named ``spare_c<column>r<row>_<kind>_<n>``, with column
0 to 5 from west to east and row 0 to 3 from south to north, and the tie
cells ``spare_c<column>r<row>_tielo_flops`` and ``_tielo_gates``. Every input
is on the net of one of its island's two TIELO cells, outputs are open, and
each flip-flop's clock is on a leaf of the ``clk`` tree. ``SE`` and ``SI`` are
tied low, so no spare is in a scan chain and the chain list above is
unchanged. The spares add 54.2 um2 of cells, and in rel4 the block's clock
power was 0.035 mW above 1.0's (rel3). The islands, from the spare check of
run rel13 (the same places as in rel4), in block coordinates:

========= ======================= =======================
island    lower left (um)         upper right (um)
========= ======================= =======================
c0r0      (14.256, 18.900)        (18.468, 19.440)
c1r0      (45.846, 18.900)        (50.058, 19.440)
c2r0      (77.382, 18.900)        (81.594, 19.440)
c3r0      (108.972, 18.900)       (113.184, 19.440)
c4r0      (140.562, 18.900)       (144.774, 19.440)
c5r0      (172.098, 34.290)       (176.310, 34.830)
c0r1      (14.256, 55.350)        (18.468, 55.890)
c1r1      (45.468, 55.350)        (49.680, 55.890)
c2r1      (88.452, 55.350)        (92.664, 55.890)
c3r1      (94.878, 55.350)        (99.090, 55.890)
c4r1      (140.562, 55.350)       (144.774, 55.890)
c5r1      (172.098, 55.350)       (176.310, 55.890)
c0r2      (14.256, 91.800)        (18.468, 92.340)
c1r2      (45.468, 91.800)        (49.680, 92.340)
c2r2      (77.382, 83.430)        (81.594, 83.970)
c3r2      (108.972, 83.430)       (113.184, 83.970)
c4r2      (140.562, 91.800)       (145.368, 92.340)
c5r2      (172.098, 91.800)       (176.310, 92.340)
c0r3      (14.256, 128.250)       (18.468, 128.790)
c1r3      (45.468, 126.360)       (49.680, 126.900)
c2r3      (77.382, 128.250)       (81.594, 128.790)
c3r3      (108.972, 128.250)      (113.184, 128.790)
c4r3      (140.562, 128.250)      (144.774, 128.790)
c5r3      (172.098, 128.250)      (176.310, 128.790)
========= ======================= =======================

No point of any standard-cell row lies more than 30 um from the nearest
spare of each kind (27.4 um at worst in rel4, fold3 and rel13). The spares are fixed in place, and the top must not
move, resize or remove them.

Release 1.2's layout used 28 of the spares, in the three islands of the top
row nearest the register block (run rel5, spare check). The tree's
release 1.3 has the flag in its own logic and uses no spare, so all 456
are free again. On 1.2's layout:

=========== ====== ======= ======= ======= ======= ======= ======= =====
island      NAND2  NOR2    AO32    INV     AOI22   OAI22   SDFHx1  total
=========== ====== ======= ======= ======= ======= ======= ======= =====
c2r3        2      2       1       1       1       1       0       8
c3r3        2      2       2       3       1       1       1       12
c4r3        2      2       2       2       0       0       0       8
=========== ====== ======= ======= ======= ======= ======= ======= =====

1.2 left 47 flip-flops, 43 AO32, 42 NAND2, 42 NOR2, 66 inverters, 22 AOI22,
22 OAI22 and every XOR2, XNOR2, buffer and tie cell for later fixes, and near
the north edge above those three islands a row lay up to 63.0 um from an
unused NAND2 or NOR2.

A fix is made by ``make metal-eco ECO=FILE``, which reads the released final
database and a change description, one pin a line, such as
``connect spare_c2r1_nand2_0/A net _07859_`` or
``connect spare_c2r1_sdfh_0/D new eco_net_1``. A ``connect`` line cuts a
spare's pin off its tie net and wires it to the named net. A ``reconnect``
line moves an input of another cell onto a net, which is how a new term
enters a register's data input (``reconnect u_regs.xrdata[2]/D new
eco_net_2``). Since synthesis names gates and nets differently in every
run, a line can also find its net from a register (``reg u_regs.addr[3]``
gives the register's QN, its complement), from a pin (``pin
u_regs.xerror/D``) or from the leaf of a buffer tree nearest to the pin
being wired (``tree u_core_reset.u_bypass/Y``). The stage routes only the
nets it touched and writes the changed layout beside the release's. It
refuses anything but a spare's pin or an input of another cell that is
neither a clock nor a scan pin, any clock, supply or tie-off net as a target, and any change that would add,
move or remove a cell, and it fails when the router changes a clock net.
Its trial (run eco1, run record: Trial of the metal-only change stage) passed
sign-off's frozen check with the base layers, pins and outline kept, and its
routing check. The stage repairs no timing: the paths through the changed
The compact derivative
----------------------

Release 2.0 adds ``gunnison_psb_c``, the same block in a 65% outline. Its
cell is ``gunnison_psb`` with the same ports, clocks, modes, constraints,
scan chains and function as release 1.3, so the top swaps one abstract and
its views for the other. Its views are in ``views/gunnison_psb_c/`` with
their own manifest, and ``make handoff LEVEL=gunnison_psb_c`` builds them
into ``build/gunnison_psb_c/views``.

================================ ================================== ==================================
item                             release 1.3 (``gunnison_psb``)     release 2.0 (``gunnison_psb_c``)
================================ ================================== ==================================
die (um)                         191.592 x 147.960                  174.420 x 134.730
die area                         28,348 um2                         23,499.6 um2
keep-out corner free in the      (160.512, 0) to                    (143.340, 0) to
abstract (um)                    (191.592, 31.08)                   (174.420, 31.08)
``mac_*`` pins, east, M4         y 33.1 to 102.8                    y 72.108 to 94.764
``dma_*`` pins, west, M4         y 33.1 to 127.0                    y 65.868 to 79.212
``ahb_*`` pins, north, M5        x 21.1 to 121.9                    x 92.940 to 101.292
clocks, resets, scan, south, M5  x 94.1 to 153.0                    x 70.284 to 74.028
M9 supply straps                 VSS x = 3.78 + 10.8 i,             VSS x = 2.43 + 10.8 i,
                                 VDD x = 9.18 + 10.8 i              VDD x = 7.83 + 10.8 i
================================ ================================== ==================================

Every pin of the derivative stands on consecutive 0.096 um tracks in one
run per edge, in release 1.3's order along that edge, so a top that routes
to 1.3 keeps the order of its buses and shortens their fan-out. Each pin's
position is in the abstract and in ``flow/levels/gunnison_psb_c.pins.txt``.

The top feeds the derivative as it feeds 1.3, from Pad strap pairs every
43.2 um, but the derivative's core is 132.57 um high, so VSS gets four rows
and VDD three: VSS centred at y = 2.43 + 43.2 j um (j = 0 to 3) and VDD at
y = 7.83 + 43.2 j um (j = 0 to 2), each with a V9 array onto every M9 strap
of its net. The lowest pair stops short of the keep-out, at x = 133 um for
VSS and 138.4 um for VDD. Fed this way release 2.3's derivative drops
0.62% on VDD and 0.67% on VSS (run rel23; 2.2: 0.68% and 0.60%), under the
block's 1% share, and fed over all its M9 pins 0.53% and 0.63% (2.2: 0.61%
and 0.54%), with 1.3's macro figures. At 37.9 mW each VSS row carries about
13 mA and each VDD row about 18 mA, about 0.9 and 1.2 mA a crossing. VDD's three rows leave
its straps north of y = 94.2 um fed from below only. The worst points lie
near there, so the clock buffers of the TWT parameter and calendar macros
stand just above VDD's last row and not beside those macros' clock pins on
the north edge, where they gave 1.04% (run rel21a).

The sign-off workload draws, at TT (runs rel23, rel22 and rel21; the standard
grade as in Power, and the macros' shares and Liberty power as there to
within 0.02 mW a macro):

========================= ============ ============ ============== ==========
grade                     total        leakage      clock network  macros
========================= ============ ============ ============== ==========
2.3, 900 MHz              37.88 mW     1.572 mW     2.86 mW        28.22 mW
2.3, 800 MHz (standard)   33.93 mW     1.572 mW     2.55 mW        25.33 mW
2.2, 900 MHz              37.78 mW     1.563 mW     2.79 mW        28.22 mW
2.2, 800 MHz (standard)   33.84 mW     1.563 mW     2.49 mW        25.33 mW
2.1, 900 MHz              61.63 mW     1.566 mW     3.20 mW        51.03 mW
2.1, 800 MHz (standard)   54.95 mW     1.566 mW     2.85 mW        45.53 mW
2.0, 900 MHz              61.24 mW     1.566 mW     2.89 mW        51.03 mW
2.0, 800 MHz (standard)   54.61 mW     1.566 mW     2.57 mW        45.53 mW
========================= ============ ============ ============== ==========

Clock insertion at the clock pins from the timing models of release 2.3
(run rel23, ``clock_insertion.txt``), beside releases 2.2, 2.1 and 2.0:

=========== =================== =================== =================== ===================
clock, SS   release 2.3         release 2.2         release 2.1         release 2.0
=========== =================== =================== =================== ===================
``clk``     271.2 to 345.5 ps   238.2 to 312.6 ps   304.0 to 387.7 ps   282.3 to 344.9 ps
``hclk``    154.1 to 163.7 ps   154.2 to 163.5 ps   170.8 to 180.0 ps   153.9 to 163.5 ps
=========== =================== =================== =================== ===================

At TT the derivative's ``clk`` insertion is 196.1 to 243.7 ps and at FF
152.4 to 187.2 ps; ``hclk``'s is 111.6 to 118.8 and 87.4 to 93.2 ps
(2.2: 174.3 to 219.6, 135.7 to 168.9, 111.9 to 119.1 and 87.8 to
93.8 ps). The ``clk`` tree follows each placement's register tree, about
33 ps later at SS than 2.2's and 70 ps earlier than 2.1's. The
scan chains have the same lengths, clocks and polarities as 1.3's (the
table in Scan), stitched by location in the derivative's own layout, so
their cell order differs; ``views/gunnison_psb_c/gunnison_psb.scan_chains.txt``
lists it. The spare islands keep 1.3's names, mix and rules on the derivative's own
grid. Their places, from the spare check of run rel20, in the derivative's
block coordinates:

========= ======================= =======================
island    lower left (um)         upper right (um)
========= ======================= =======================
c0r0      (12.852, 17.280)        (17.064, 17.820)
c1r0      (41.526, 17.280)        (45.738, 17.820)
c2r0      (70.254, 17.280)        (74.466, 17.820)
c3r0      (98.982, 17.280)        (103.626, 17.820)
c4r0      (127.656, 17.280)       (131.868, 17.820)
c5r0      (160.542, 34.290)       (164.754, 34.830)
c0r1      (6.750, 50.490)         (10.962, 51.030)
c1r1      (37.476, 50.490)        (41.688, 51.030)
c2r1      (80.406, 50.490)        (84.618, 51.030)
c3r1      (86.886, 50.490)        (91.098, 51.030)
c4r1      (129.870, 50.490)       (134.082, 51.030)
c5r1      (160.542, 50.490)       (164.754, 51.030)
c0r2      (6.750, 83.700)         (10.962, 84.240)
c1r2      (37.476, 83.700)        (41.688, 84.240)
c2r2      (70.254, 75.870)        (74.466, 76.410)
c3r2      (98.982, 75.870)        (103.680, 76.410)
c4r2      (127.656, 83.700)       (131.868, 84.240)
c5r2      (156.384, 83.700)       (160.596, 84.240)
c0r3      (12.852, 120.690)       (17.064, 121.230)
c1r3      (37.476, 116.910)       (41.688, 117.450)
c2r3      (70.254, 120.690)       (74.466, 121.230)
c3r3      (98.982, 120.690)       (103.680, 121.230)
c4r3      (129.870, 116.910)      (134.082, 117.450)
c5r3      (156.384, 116.910)      (160.596, 117.450)
========= ======================= =======================

pins are written to its reports and must be judged before the fix is
released.
