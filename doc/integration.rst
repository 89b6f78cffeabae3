Integration notes
=================

The SoC top places three copies of ``gunnison_psb``, one per radio. Each is a
hard block with its own clock trees, power grid up to M9 and scan chains.
This note gives what the top needs to instantiate, connect, time and check
it. Ports and registers are in the interface document (Interface).

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/gunnison_psb/views``.

============================ ==========================================================
view                         content
============================ ==========================================================
``gunnison_psb.gds``         layout, kit cells merged in; the SRAM macros stay as
                             abstracts and are merged at the top from the memory
                             release
``gunnison_psb.lef``         abstract with pins and obstructions on M1 to M7 and the
                             supply pins on M9
``gunnison_psb_slow.lib``,   timing models at SS, TT and FF, each written in a session
``_typical.lib``,            with that corner alone
``_fast.lib``
``gunnison_psb.v``           final netlist with scan stitched
``gunnison_psb.spef``        parasitics extracted from the final layout
``gunnison_psb.sdc``         the constraints as the block was signed off, by mode
============================ ==========================================================

Figures that rest on the SRAMs' typical-only Liberty view (with the 10%
derate that stands in for SS and FF) are estimates.

Clocks and resets
-----------------

============ =========== ============ ===========================================
pin          period      edge         note
============ =========== ============ ===========================================
``clk``      1,250 ps    south        core; all ``mac_*`` and ``dma_*`` ports
``hclk``     2,500 ps    south        AHB fabric, asynchronous to ``clk``
``rst_n``    async low   south        at least 25 ns; released inside the block
``hresetn``  async low   south        at least 25 ns; released inside the block
============ =========== ============ ===========================================

Both resets may be asserted alone. A core reset runs a 256-cycle
initialization pass before the ports open; the AHB side answers ERROR while
the core is in reset.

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

Every port has its own register near its edge. The release bus
(``mac_rel_desc``) leaves from one register bank against the east edge.

Floorplan and keep-out
----------------------

The outline is a rectangle of width to height 1.3 to 1. The process
monitor's 30 x 30 um keep-out in the south-east corner has no cells, no
routing and no grid on M1 to M9, so the top may route to the monitor only
from outside the block.

Power
-----

Supply pins are VDD and VSS straps on M9, every 21.6 um. M8 and M9 carry
power only; signals use M1 to M7. The specification allows 3% of static drop
per rail for the whole path. The block takes 1% of it, judged with the block
fed over all its M9 pins, and measured 0.75% at 54.3 mW (workload power with
each SRAM at its Liberty figure plus 1.5 mW, or 1.0 mW for the 256x32). The top
must keep its grid and bumps to the other 2%, which means feeding every M9
strap: with twelve feed points per rail of the block's own choosing the drop
inside the block alone was 5.4%.

Scan
----

Seventeen chains: 16 on ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``)
and one on ``hclk`` (``scan_in[16]`` to ``scan_out[16]``). ``scan_en`` selects
shift and opens every clock gate; ``scan_mode`` makes each internal reset
follow its reset pin. Both must be 0 in functional mode. ASAP7's scan
flip-flop has only an inverting output, so a chain may invert; the chain list
written by the flow gives each chain's length and polarity. In the signed-off
build the 16 ``clk`` chains hold 524 or 525 flip-flops and the ``hclk`` chain
94. ``scan_out`` is defined only while shifting.
