Rebank from 256x128 onto 256x64 pairs
=====================================

The memory release that the block is built with withdraws the 256x128
single-port macro. The five 256x128 instances of the earlier plan are now ten
``fakeram_256x64`` macros, two per 128-bit word, with latency and throughput
unchanged.

============================= ============== =============== =======================
memory                        before         after           address
============================= ============== =============== =======================
descriptor pool, 1,024 x 128  4 x 256x128    8 x 256x64      node; bank = node[9:8]
queue table, 256 x 128        1 x 256x128    2 x 256x64      station
TWT parameters, 256 x 64      1 x 256x64     1 x 256x64      station
calendar, 256 x 32            1 x 256x32     1 x 256x32      wheel slot
============================= ============== =============== =======================

How a pair stands in for one macro
----------------------------------

Both halves of a word always take the same address, chip enable and write
enable, so a pair behaves as one 256x128 macro with the same clock-to-output
(218 ps typical, 240 ps with the 10% derate for a typical-only view). The lo
half holds bits [63:0] and the hi half bits [127:64]. Writes that touch only
one half (the freeing write of a released node's link, which lives in the hi
half) enable only that half, and the design never writes part of a word that
still holds live data.

The cost of the rebank is in the floorplan, not in the pipeline: each read
must bring 128 bits from two macros to one register. The pairs face each other
(lo in MY, hi in R0) across a 14 um channel that holds the bank's capture and
write staging, so the wire from either half to the capture register is a few
microns.

Keeping the withdrawn macro out
-------------------------------

The technology set-up is generated at build time from the installed kit with
every view of ``fakeram_256x128`` left out, so any reference to it fails at
synthesis, floorplan or sign-off. A project script reads the generated set-up
and every netlist and fails if the name appears anywhere. The script was run
once on a small netlist that names the macro, kept among the test cases, to
see it fail.
