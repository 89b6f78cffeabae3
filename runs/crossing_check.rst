The crossing check on releases 2.0 and 2.1
==========================================

Runs cross20 and cross21 (2026-12-27) ran ``scripts/crossing_check.py``
alone, with its defaults, on the RTL. cross20 took release 2.0's AHB slave
(``git show cfa0d82:rtl/psb_ahb_slave.sv``) beside every other file of
commit 1edc00d, the register block with ``capture_payload_settled``
included. cross21 took commit 1edc00d as it stands. No layout was built.

Runs cross20-init and cross21-init (2026-12-27) ran the check again once
the init sweep below had been added, with the new defaults (both sweeps),
on the same two sets of RTL. The RTL has not changed since commit 1edc00d.

How the check works
-------------------

The script writes a copy of ``rtl/gunnison_psb.sv`` in which ``u_regs``
takes ``xreq``, ``xaddr``, ``xwrite`` and ``xwdata`` through
``crossing_delay``, a transport delay on each bit. The rest is the real
design with the SRAM models of ``tb/models``. Before each step the bench
draws every bit's delay from 0 to one ``clk`` period less 1 ps, the bound
of the crossing's ``set_max_delay``, and stretches one low phase of
``hclk`` so that the step's address phase comes a chosen phase after a
``clk`` edge. It then lets ``hresetn`` fall so that the reset's first
``hclk`` edge is the first, second, third and so on edge after the address
phase, one step each, until the access has ended before the reset. The
reset is held for its minimum of 25 ns.

Each run starts with a late arm, so that ``STATUS.LATE_ARM`` is set, and a
frame at stations 0, 4, 16 and 20, so that a stray flush moves
``STATUS.FREE``. The flag is set again before any ``STA_REQ`` or
``STATUS`` step that finds it clear. The accesses are:

================================ ====================== =========================================
access                           data                   words read after each step
================================ ====================== =========================================
write ``STA_REQ`` (0x01C)        0x114 or 0x214, the    the eight words 0x000 to 0x01C, ``SCHED``
                                 one that changes       of stations 0, 4, 16 and 20
                                 station 20
write ``AGREE`` of station 11    a new value each step  ``ID``, ``WAKE_LO``, ``AGREE`` of stations
(0x2160)                                                0 to 3 and 8 to 11
read ``STATUS`` (0x00C)          none                   ``ID``, ``CTRL``, ``TXOP_LIMIT``, ``STATUS``
write ``STATUS`` (0x00C)         0x804                  the same four
================================ ====================== =========================================

Bit 11 of the ``STATUS`` data makes a write that lands on ``CTRL`` legal
(``SLOT_SHIFT`` 8), so that it shows. Every word, 2,058 of them, is read
once at the end of each simulation. The judge follows the words with the
reference model's ``access_at_ahb_reset``. A write must leave the words as
before it or as after it in full, and a write answered OKAY before the
reset only as after it. A read must change nothing. ``SCHED`` is compared
on its enabled bit alone and ``WAKEPOS`` not at all, because the calendar
engine fills in the rest after an enable.

A write that reaches the register block during the initialization pass is
not captured until ``init_done`` rises, so its request can be waiting at
any phase of ``hclk`` when an AHB reset comes. The init sweep covers that
case. Each step gives a core reset (``rst_n``) of 25 ns, releases it at a
falling ``clk`` edge and issues its write four ``hclk`` cycles later, once
the AHB side sees the core running. The request then waits for the rest of
the pass. The pass runs for 256 cycles after the synchronizer, so
``init_done`` rises at the 258th rising ``clk`` edge after the release, and
the register block captures the waiting request at the edge after that.
The bench stretches one low phase of ``hclk`` so that the AHB reset's first
``hclk`` edge falls a chosen phase into a chosen ``clk`` cycle, from three
cycles before the rise (cycle -3) to two after it (cycle +2). Cycle 0 is the
one that starts at the rise. The bench also watches ``init_done`` inside the
design copy and reports where the reset fell against it, and the judge
fails a step whose edge came anywhere else. With the pass set one cycle
short in a scratch copy of the bench, every step failed that way.

A core reset clears ``LATE_ARM``, the queues and every station word, so the
init sweep writes only ``STA_REQ`` and ``STATUS``. The ``STA_REQ`` data is
always 0x114, which enables station 20, and a mixed capture can land on
``TXOP_LIMIT`` or enable station 0, 4 or 16. The ``STATUS`` data of 0x804
can land on ``CTRL`` (``SLOT_SHIFT`` 8) or ``TXOP_LIMIT``. After each step
the words of the table above are read, and the judge starts every step from
the reset values.

Each default run sweeps 16 phases of ``hclk`` across one ``clk`` period and
8 delay draws at each phase and reset edge, at 1,111 and 1,250 ps. Each
sweep runs in eight simulations of four phases each, and the sixteen
simulations run four at a time.

Results
-------

=========================================== ========= ========= ============= =============
run                                         cross20   cross21   cross20-init  cross21-init
RTL                                         2.0 slave 2.1       2.0 slave     2.1
=========================================== ========= ========= ============= =============
access sweep: steps                         11,589    11,468    11,589        11,468
access sweep: accesses swept to their end   1,024     1,024     1,024         1,024
access sweep: word faults, steps            49        0         49            0
access sweep: assertion failed, steps       931       0         931           0
init sweep: steps                           not run   not run   3,072         3,072
init sweep: accesses swept, cycles -3 to +2 not run   not run   512           512
init sweep: word faults, steps              not run   not run   45            0
init sweep: assertion failed, steps         not run   not run   863           0
wall time, 4 simulations at once            13.1 s    13.9 s    19.9 s        18.7 s
verdict                                     FAIL      PASS      FAIL          PASS
=========================================== ========= ========= ============= =============

A word fault is a step after which a word read matches no allowed outcome,
and the assertion is ``capture_payload_settled``.

Every word fault in cross20 came with the reset's first edge at the second
``hclk`` edge of the access, one ``hclk`` cycle after ``xreq`` rose, which
is the window that every release up to 2.0 carried. Of the 49, 14 were
``STA_REQ`` writes (eight landing on ``STATUS``, four of which cleared
``LATE_ARM`` and four flushed a station, and six on ``TXOP_LIMIT`` or
another station's ``SCHED``), 26 were ``AGREE`` writes (17 on another
station's ``AGREE``, four on ``WAKE_LO``, five on their own word with part
of the data) and 9 were ``STATUS`` writes (on ``TXOP_LIMIT`` or ``CTRL``).
The flushed frames also show at the final read. Some lines from cross20:

.. code-block:: text

   crossing_check: FAIL write of 0x00000114 to STA_REQ (0x001c) changed STATUS (0x000c) from 0x02fc0005 to 0x02fc0001 (clk 1111 ps, hclk phase 937 ps, reset at hclk edge 2 of the access, delay seed 9812188)
   crossing_check: FAIL write of 0x1c68d024 to AGREE of station 11 (0x2160) left AGREE of station 11 (0x2160) at 0x18088024, neither 0x1109a549 nor the write's 0x1c68d024 (clk 1111 ps, hclk phase 243 ps, reset at hclk edge 2 of the access, delay seed 9801431)
   crossing_check: FAIL write of 0x00000804 to STATUS (0x000c) changed CTRL (0x0004) from 0x00000a00 to 0x00000800 (clk 1250 ps, hclk phase 742 ps, reset at hclk edge 2 of the access, delay seed 10909520)
   crossing_check: FAIL simulator: assertion u_regs.capture_payload_settled failed 117 times in 117 steps, first after the write of 0x00000114 to STA_REQ (0x001c) (clk 1250 ps, hclk phase 664 ps, reset at hclk edge 2 of the access, delay seed 10907003)

The access sweep gave the same steps and faults in cross20-init and
cross21-init as in cross20 and cross21. The assertion fails in about 19
times as many steps as the words do. We take it that most mixed captures
become reads, land on a word that refuses the write or on an unmapped one,
or write a word with its own value, none of which the words can show.

In the init sweep of cross20-init every word fault came in cycle 0, with
the reset's first edge in the ``clk`` period that ends at the capture. Of
the 45, 25 were at 1,111 ps and 20 at 1,250 ps. Twelve were ``STA_REQ``
writes (six enabled station 16, two station 4, and four landed on
``TXOP_LIMIT``) and 33 were ``STATUS`` writes (23 on ``TXOP_LIMIT``, 10 on
``CTRL``). The assertion failed in 428 steps of cycle -1 and 435 of cycle 0.
By the timing, every payload bit has been cleared before the capture in
cycle -1, so the register block takes a read of ``ID``, which changes no
word, and only the assertion sees it. Some lines from cross20-init:

.. code-block:: text

   crossing_check: FAIL write of 0x00000114 to STA_REQ (0x001c) changed SCHED of station 16 (0x2208) from 0x00000000 to 0x00000700 (clk 1111 ps, AHB reset's first hclk edge at init_done's rise +0 clk cycles + 729 ps, delay seed 10309873)
   crossing_check: FAIL write of 0x00000114 to STA_REQ (0x001c) changed TXOP_LIMIT (0x0008) from 0x0000ffff to 0x00000110 (clk 1111 ps, AHB reset's first hclk edge at init_done's rise +0 clk cycles + 312 ps, delay seed 10302145)
   crossing_check: FAIL write of 0x00000804 to STATUS (0x000c) changed CTRL (0x0004) from 0x00000a00 to 0x00000800 (clk 1111 ps, AHB reset's first hclk edge at init_done's rise +0 clk cycles + 520 ps, delay seed 10306467)
   crossing_check: FAIL simulator: assertion u_regs.capture_payload_settled failed 123 times in 123 steps, first after the write of 0x00000114 to STA_REQ (0x001c) (clk 1111 ps, AHB reset's first hclk edge at init_done's rise -1 clk cycles + 590 ps, delay seed 10306268)

On release 2.1 the sweep crosses the capture as intended. The ``STA_REQ``
enable was never carried out in cycle -3, was carried out in 127 of 256
steps in cycle -2, depending on the phase and the request's delay, and was
carried out in every step from cycle -1 on. The slave that
``tests/cases/slave_clears_payload.py`` writes gives the same 45 word faults
and 863 assertion steps in the init sweep as release 2.0's slave.

The init sweep adds about 6.7 s. Run alone just after cross21-init, the
access sweep took 12.1 s against the whole check's 18.7 s. The machine is
shared with other jobs, and under a heavier load the whole check took up to
27 s.

The bad input of ``make test-checks`` edits the current slave to clear
``xaddr``, ``xwrite`` and ``xwdata`` at reset again and runs both sweeps
short (1,250 ps, four phases, one draw, 184 and 48 steps, about 2 s). The
access sweep gives three word faults and is held to its ``STA_REQ`` line.
The init sweep gives one, a ``STATUS`` write that lands on ``TXOP_LIMIT`` in
cycle 0, and is held to its ``STATUS`` line.

A probe outside the check drew the delays up to three ``clk`` periods on
release 2.1, with two draws. It failed with 99 word faults, at later reset
edges too, so the result rests on the crossing bound, as it should.

What it does not cover
----------------------

- It runs the RTL with delays put in by hand, not a netlist with extracted
  delays, and only on the crossing into ``clk``; the acknowledge and answer
  into ``hclk`` are not delayed.
- Each step draws one delay per bit, at random. The draws are not all
  combinations, and a draw at exactly one period is never made.
- Only the four accesses above are swept. Other registers, reads of station
  words and back-to-back accesses are not.
- A core reset is given only at the start of an init step, with nothing
  in flight. A core reset that meets an access, which the AHB side answers
  with ERROR, is not covered here.
- The init sweep writes only ``STA_REQ`` and ``STATUS``. Since a core reset
  clears ``LATE_ARM`` and the queues, a mixed capture that lands on
  ``STATUS`` or ``FLUSH`` there changes nothing that can be read, and only
  ``CTRL``, ``TXOP_LIMIT`` and the ``SCHED`` words of stations 0, 4 and 16
  show one. The ``AGREE`` write and the read are not swept there.
- The init sweep's write is always issued four ``hclk`` cycles after the
  core reset ends, so its request has waited about 250 ``clk`` cycles when
  ``init_done`` rises. A request that rises in the last few cycles of the
  pass is not placed, and neither is an AHB reset earlier than cycle -3 or
  later than cycle +2.
- The TSF steps every 8 ``clk`` cycles and the calendar is stopped during
  the steps, so nothing else moves the words.
