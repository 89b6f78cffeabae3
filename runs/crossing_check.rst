The crossing check on releases 2.0 and 2.1
==========================================

Runs cross20 and cross21 (2026-12-27) ran ``scripts/crossing_check.py``
alone, with its defaults, on the RTL. cross20 took release 2.0's AHB slave
(``git show cfa0d82:rtl/psb_ahb_slave.sv``) beside every other file of
commit 1edc00d, the register block with ``capture_payload_settled``
included. cross21 took commit 1edc00d as it stands. No layout was built.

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

Each default run sweeps 16 phases of ``hclk`` across one ``clk`` period and
8 delay draws at each phase and reset edge, at 1,111 and 1,250 ps, in
eight simulations of four phases each, four at a time.

Results
-------

============================================ ===================== =====================
                                             cross20 (2.0 slave)   cross21 (2.1)
============================================ ===================== =====================
steps                                        11,589                11,468
accesses swept to their end                  1,024                 1,024
steps with a word that matches no outcome    49                    0
``capture_payload_settled`` failed, steps    931                   0
wall time, 4 simulations at once             13.1 s                13.9 s
verdict                                      FAIL                  PASS
============================================ ===================== =====================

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

The assertion fails in about 19 times as many steps as the words do. We
take it that most mixed captures become reads, land on a word that refuses
the write or on an unmapped one, or write a word with its own value, none of
which the words can show. The bad input of ``make test-checks`` edits the current slave
to clear ``xaddr``, ``xwrite`` and ``xwdata`` at reset again and runs a
short sweep (1,250 ps, four phases, one draw, 184 steps, about 1.5 s), which
gives three word faults and is held to its ``STA_REQ`` line.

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
- The core is never reset during a step, and no capture waits for
  ``init_done``, so that window is not covered here.
- The TSF steps every 8 ``clk`` cycles and the calendar is stopped during
  the steps, so nothing else moves the words.
