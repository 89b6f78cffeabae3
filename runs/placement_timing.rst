Placed timing at SS
===================

These runs took the full RTL at ``ACTIVE_DEPTH`` 20 through synthesis and
placement (``make place``, 4 threads, SS, ideal clocks, 5% OCV and 37.5 ps of
setup uncertainty) to bring placed timing within 5% of the 1,250 ps period
before any clock tree was built.

Cause
-----

The first placed runs missed by 204 to 231 ps, with 1,414 of 1,596 failing
endpoints in the active table. Two causes showed in the paths.

First, every granted release fanned the pool's read data out to all 20
entries' budget registers (20 x 84 flops) in the E3 to E4 cycle, and each
entry's 64-bit TSF compare started from a multiplexer on its open flag. We
now register the deduction in the table at E4 and let the entry take it over
at E5, and each entry compares the TSF against a threshold register that holds
the start until the entry opens and the end after that. The copy that the
E3 to E4 decision reads is still exact, so no cycle at the ports moved.

Second, once the reset synchronizer was kept whole in synthesis (so that its
scan bypass stays one AND-OR cell), synthesis timed the core reset from the
``rst_n`` pin through that bypass, a path that case analysis on
``scan_mode`` removes in functional mode. Every synchronous reset then missed
by about 140 ps, synthesis relaxed the whole clock, and the E3 to E4 adders
and compares came out as ripple chains.

Figures
-------

=========== ============================================= ======== ======== ========= ========
run         change                                        WNS ps   TNS ns   failing   cells
=========== ============================================= ======== ======== ========= ========
run1        first RTL, reset wrapper not kept             +10.0    0        0         39,400
run6        same RTL, reset wrapper kept                  -136.0   -125.2   1,921     41,112
run9        table restructured, wrapper kept              -118.6   -5.8     257       42,561
run10d      table restructured, wrapper not kept          +20.1    0        0         41,101
=========== ============================================= ======== ======== ========= ========

Failing endpoints in run6 were 1,713 in the active table, 77 in the calendar
engine and 30 in the queue manager; in run9, 96, 38 and 38. The worst path
left in run9 is the designed macro-to-macro stage, from the pool's bank 0 hi
half through the length compare and grant to that macro's ``ce_in``
(-118.6 ps). In run10d the same path has +26.6 ps.

run10d used a scratch copy of the synthesis script and is a diagnosis, not a
flow result. The fix of the synthesis script is recorded with the next run.

The synthesis fix
-----------------

Synthesis does not carry case analysis through cells, so with the
synchronizer kept whole it saw the scan bypass as a real path from the pin.
The synthesis script now leaves the synchronizer flat and marks the four
bypass cells (an INVx1 and an AO22x1 in each reset synchronizer) as not to be
touched, and stops if it does not find exactly four. The cells survive
unmerged, the raw resets reach only the bypass and the synchronizers' reset
pins, and sign-off's crossing and structure checks pass on the placed netlist
(7 of 7 items each).

============= ========= =========== ============================= ======== ========
build         cells     area um2    synthesis estimate            WNS ps   TNS ns
============= ========= =========== ============================= ======== ========
before (run0) 38,292    13,601      misses 1,250 ps by 163 ps     -118.6   -5.82
after (run2)  37,329    13,369      met with 17 ps to spare       +20.1    0
============= ========= =========== ============================= ======== ========

Both are placed at SS with ideal clocks on the same RTL. The SLVT share fell
from 18.9% to 8.3% of cells.
