First synthesis and the choice of ACTIVE_DEPTH
==============================================

The first synthesis of the full RTL (all five units, SS corner, ``make synth``)
counted the cells before the outline was computed, as the specification asks.
One RTL snapshot was synthesized at three table depths.

=============== ========= =========== ============== ============================
ACTIVE_DEPTH    cells     registers   area (um2)     estimated miss of 1,250 ps
=============== ========= =========== ============== ============================
8               28,110    5,304       11,840         181 ps
16              36,561    7,288       13,161         221 ps
20              41,962    8,280       13,934         194 ps
=============== ========= =========== ============== ============================

Area includes 7,912 um2 of macros as the synthesis Liberty gives them. One
active entry costs about 1,070 cells, twice the plan's estimate of 400 to
500. Most of it is the 64-bit time comparator, the reset of the clock-gated
fields and the per-entry budget arithmetic (slack, TXOP budget, owed bytes).

The planned size was about 50,000 cells. No depth from 8 to 20 reaches it, so
we set ``ACTIVE_DEPTH`` to 20, the nearest, and report the corrected estimate
instead of padding the design: about 35,000 synthesized cells at depth 20 on
the RTL of 19:24 UTC (35,290 cells, 8,377 registers, 13,286 um2), before scan,
clock tree and repair buffers. The locked ceiling of 100,000 cells is far
away.

The latest path in all three runs came from ``rst_n`` through the reset
synchronizer's bypass multiplexer, which synthesis had mapped into a gate with
a redundant term. That term also let the raw reset pin reach about 2,200
registers directly, which the crossing check rejects. The bypass is now built
from two kit cells in the synchronizer wrapper and the wrapper is kept whole
in synthesis. On the depth-16 snapshot that took the estimated miss from
221 ps to 17 ps, and the latest path moved to the calendar engine's remainder
unit. Log lines are kept with the synthesis tool's files (tools/logs).
