Testbench at both speed grades (runs bench800, bench900)
========================================================

The 900 MHz grade runs ``clk`` at 1.111 ns with ``hclk`` still at 2.5 ns.
The bench used to set ``hclk`` to twice the core period, so a run at
``+period_ns=1.111`` would have toggled ``hclk`` at 2.222 ns, faster than the
SDC allows, and sign-off's bench and power checks could not both pass. The
bench now takes ``hclk``'s period from ``+hclk_period_ns`` (2.5 ns by
default), and ``+period_ns``, which sign-off appends with the first clock's
period, sets ``clk`` alone. ``make bench-long`` passes both from
``design.json``.

Clocks in whole picoseconds
---------------------------

Both periods are held in whole ps, and an odd period gives its extra
picosecond to the low phase, so 1.111 ns runs as 555 + 556 ps. The old
``#(period / 2)`` rounded 0.5555 ns to 0.556 ns in both simulators, which
made the core period 1.112 ns. At 1,111 and 2,500 ps the two clocks pass
through every relative phase (the periods share no factor), so no start
phase keeps their edges apart. An ``hclk`` edge that would fall within
20 ps of a ``clk`` edge is moved to 20 ps on its own side; at 1.111 ns that
is about 7% of the ``hclk`` edges (7,210 in ``order,late_arm``), at 1.25 ns
none, since the edges stay 162 ps apart. Single ``hclk`` periods then vary by
up to 40 ps (1.6%), and sign-off measured the applied ``hclk`` period at
2.500000 to 2.500008 ns. Reset pin changes keep 50 ps from every edge of
either clock; only a release waits, so a reset is never shorter than asked.
A monitor fails the run when two of these events fall within 20 ps. It was
seen failing with the edge move turned off at 1.111 ns (``clk edge at 1.667
ns within 20 ps of an hclk edge``) and with the reset guard turned off at
1.25 ns, where the power-up release had fallen exactly on a falling ``clk``
edge.

Figures tied to 800 MHz
-----------------------

The TSF at the specified rate took 800 cycles a microsecond; it now takes
the core clock's count (800 at 1.25 ns, 900 at 1.111 ns). Flush and polling
bounds that counted ``clk`` cycles for a number of ``hclk`` cycles now count
``hclk`` cycles (400 core cycles at 2:1 become 451 at 1.111 ns). The bound on
``FREE`` after a core reset was a fixed 760, which failed at 1.111 ns (759):
it now follows the enqueues counted since the reset. The scan run waited a
fixed 1 ns after both resets fell and now waits for the first ``clk`` edge.
The reset lengths stay in ns (25 ns, 20 cycles at 1.25 ns and 22.5 at
1.111 ns), and no reset is held for a count of cycles. The AHB time-out,
the watchdog, the sweeps in ``hclk`` cycles, the fast TSF (cycles a
microsecond) and the late-arm wait stay as they are, each with a comment
saying why a faster ``clk`` cannot break it.

Two bench faults showed once the reset timing moved by 87 ps. A flush cut
by an AHB reset and carried out late was taken for a station read, because
the check compared every enable at the operation's E3, where the next slot's
queue-table read also falls; it failed ``ahb_reset`` with 31 errors at
1.25 ns and now leaves the queue-table pair out at that edge. The second was
the fixed ``FREE`` bound above.

Cases added before the lock
---------------------------

- The ``late_arm`` run adds a staircase of clears across the arming edge on
  stations 246 to 253 (48 tries, each starting one edge later after a set
  outcome and one earlier after a cleared one). The same-edge set and clear
  is reached 8 times at 1.25 ns and 10 times at 1.111 ns, where the sweep
  alone reached it 2 times. The register block's ``late_arm_set_wins``
  assertion holds the order at each.
- The ordinary-traffic case of ``late_arm`` gives each station a 64 us slot
  of its own. Its smallest margin from the arming edge to the TSF reaching
  the start, over 22 arms, went from -5 cycles (6 of 24 arms came 2 to 5
  cycles after their start without setting the flag) to +10 cycles at
  1.25 ns and +13 cycles at 1.111 ns. These margins and the same-edge counts
  were read with a probe bound into the register block from outside the
  project, since the bench may not reach inside the design.
- The macro-enable check covers the TWT parameter and calendar macros: the
  initialization pass writes every word of both and reads none, a station
  register access must read (and for an AGREE or RATE write, write) its
  parameter word and, for WAKEPOS, read its calendar word, an event may read
  its station's parameter word, and any other enable fails. Once the walk
  runs (from the first ``CAL_EN`` write or station request until the next
  core reset) the specification gives no order or step lengths, so only the
  required accesses are checked there. It was seen failing on three changed
  engines (an idle parameter read, a register read without its calendar
  word, an initialization pass that skips a word).
- The ``budget`` run ends with a release aimed at the active table's held
  deduction that drains the slack to zero: 100 bytes of slack left at
  TSF = end - 1 and a 40-byte frame whose closing TSF step lands at E2, E3,
  E4 and E5 in turn. The branch is reached once (E4). The same TSF step
  closes the entry, so the drained slack itself is never seen at the ports.

Runs
----

bench800 is sign-off's ``--only lock,design,bench,mutants,coverage`` on the
tree at 1.25 ns; bench900 is ``--only design,bench`` on a scratch copy of the
tree whose ``design.json`` gives ``clk`` 1.111 ns (period and target) and
``hclk`` 2.5 ns, as 1.3's will.

.. code-block:: text

   bench900:
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 419 s
   clock/clk | period_ns is 1.111; the runs applied 1.111 ns
   clock/hclk | period_ns is 2.5; the runs applied 2.5 ns
   figures: bench_release_latency_cycles=5 bench_release_interval_cycles=2 bench_op_interval_cycles=2

======================= ============= ================
figure                  bench800      bench900
======================= ============= ================
runs passed             12 of 12      12 of 12
run time of all runs    5.3 s         6.1 s
release latency         5 cycles      5 cycles
release, op intervals   2.0, 2.0      2.0, 2.0
coverage, lines         99.8%         not run
coverage, branches      99.8%         not run
mutants, all / control  100% / 100%   not run
======================= ============= ================

Each run at 1.111 ns, with its run time and cycles: workload 0.37 s, 16,738;
init 0.21 s, 10,196; wake 1.05 s, 51,591; fill 0.10 s, 4,994; budget
0.52 s, 30,484; flush 0.08 s, 4,854; calendar 1.57 s, 87,050; ahb_reset
0.23 s, 10,480; core_reset 0.25 s, 13,284; order,late_arm 1.49 s, 115,797;
murphi 0.14 s, 6,875; scan 0.09 s, 3,900. The long-interval run passed at
both periods (16,871,090 cycles at 1.25 ns, 16,871,109 at 1.111 ns).
Gate-level simulation of the new bench ran only in run fold3, at 1.25 ns.
