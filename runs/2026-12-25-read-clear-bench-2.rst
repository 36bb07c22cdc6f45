Read-and-clear bench, carries and second verdicts (read-clear-bench-2)
======================================================================

Three cases of the read-and-clear run were not covered: counter 7 at its wrap,
a carry below the wrap read in the next cycle, and a second verdict of the
same counter in the header cycle after a wrap. Commit d797c0d adds the last two
to the testbench patch and gives the reason why the first cannot occur in the
verification notes (read-and-clear run). The bench keeps twelve runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter 7 at its wrap
     - Cannot occur. Counter 7 counts index errors, which need a child index
       of ``CHILDREN`` or more, and a 9-bit index cannot carry one at 512
       children. Only a preset inside the top could reach the wrap, and
       sign-off allows no bench to reach inside the design. Counters 0, 1, 2
       and 6 are the same generated 40-bit counter and cover it.
   * - Carry below the wrap, read in the next cycle
     - Added: 4 trials with reads and 4 with read-and-clears, among them a
       bytes counter written to 0x00FFFF in its high part, whose carry
       reaches bit 40.
   * - Second verdict in the header cycle after a wrap
     - Added: 3 trials with reads and 3 with read-and-clears, one each on a
       frames, bytes and dropped counter.

The trials use the wrap part's task, which now takes the value to write and an
optional second descriptor in the next cycle, and fails the run when the
written value does not carry or the second verdict lands in another cycle than
the header's. Their values are checked by the bench's existing checks: the
model's counter in the header cycle and the sum rule.

Errors
------

Each error was put into a copy of the sources in a private folder and never
committed. The RTL errors are in ``policer_top_counters`` of the patched RTL.
The bench before is the testbench patch of the parent commit. The cycles below
are those of the sources of 9eddd74, and the RTL errors gave the same lines on
those of e51afc7.

.. list-table::
   :header-rows: 1

   * - Error
     - Bench before (Verilator)
     - Bench now (Verilator)
   * - ``read_high = counter_carry[read_index] ? 24'd0 : counter_high[read_index]``
     - pass
     - fail, cycle 13014
   * - ``low <= carry ? 24'd0 : increment`` in the clear branch
     - pass
     - fail, cycle 14763
   * - ``{1'b0, low} + {1'b0, carry ? 24'd0 : increment}`` in the count branch
     - pass
     - fail, cycle 13326
   * - bench: second descriptor sent one cycle late
     -
     - fail, cycle 13350
   * - bench: second descriptor left out
     -
     - fail, cycle 13350
   * - bench: low part written one count or one frame short of the carry
     -
     - fail, cycle 12975

.. code-block:: text

   BENCH FAIL cycle 13014: pipe 3 counter 1: 0 read-and-clears returned 0 and 0 is read, against 859832320000 counted
   BENCH FAIL cycle 13020: read of target 8 table 1 index 25 (header at 13012): seen 0000000000000000, expected 000000c832000000
   BENCH FAIL cycle 14763: pipe 7 counter 2: 1 read-and-clears returned 0 and 0 is read, against 1 counted
   BENCH FAIL cycle 14769: read of target 8 table 1 index 58 (header at 14761): seen 0000000000000000, expected 0000000000000001
   BENCH FAIL cycle 13326: pipe 5 counter 2: 0 read-and-clears returned 0 and 0 is read, against 1 counted
   BENCH FAIL cycle 13332: read of target 8 table 1 index 42 (header at 13324): seen 0000000000000000, expected 0000000000000001
   BENCH FAIL cycle 13350: pipe 5 counter 2: second verdict 2 cycles after the one that carries, expected 1
   BENCH FAIL cycle 13350: pipe 5 counter 2: 1 verdicts of the counter around its carry, expected 2
   BENCH FAIL cycle 12975: pipe 3 counter 1: an increment of 1 does not carry from 00c831fffffe

The simulator gave the same verdicts for the first two RTL errors, at other
cycles, since it draws the bench's random numbers in another order. With the
third error its run of the bench before failed as well, in the counters part,
where a wrap written to red frames of pipe 1 was followed by a second verdict
of that counter in the next cycle (header at cycle 1771). Verilator's draw
had no such pair there.

Built on the frozen RTL, the new run fails in the wrap part as before (first at
cycle 12270), and also at the reads beside a second verdict of 40-bit counters
(cycles 13320 and 13470). The reads after a carry below the wrap pass there,
because release 1.0 adds the pending carry correctly below the wrap. The other
eleven runs pass on the frozen RTL.

Passing runs
------------

``signoff run signoff/policer_top_eco.toml --only bench -j 4`` was run in a
clean copy of the repository with its own ``build/`` and its own ``--out``
folder, once with the testbench patch of the parent commit and once with the
new one. The sources were those of commit 9eddd74 and again those of commit
e51afc7, whose slice RTL gates the SRAM clocks. Every run passed all 15 items.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 111 s
           pass run/test=read_clear: BENCH PASS

.. list-table::
   :header-rows: 1

   * - Sources
     - Bench
     - ``test=read_clear`` cycles
     - ``test=read_clear`` time
     - All twelve runs
   * - 9eddd74
     - before
     - 21,515
     - 0.49 s
     - 10.3 s
   * - 9eddd74
     - now
     - 22,500
     - 0.52 s
     - 10.5 s
   * - e51afc7
     - before
     - 21,515
     - 0.55 s
     - 11.6 s
   * - e51afc7
     - now
     - 22,500
     - 0.58 s
     - 11.9 s

Times are sign-off's wall time of each run (``rtl_simulation_s`` for all
twelve) on a machine shared with other jobs. A repeat of the same bench under
heavier load took 13.7 s, most of it in ``test=ages``. The other eleven runs
have the same cycle counts before and after, since only the read-and-clear
run's code changed.

The simulator ran all twelve runs of the new bench on both sources with four
threads, and each ended with BENCH PASS (``test=read_clear`` in 22,602 cycles
and 0.55 s with the build). It exits 0 whatever the bench prints, so its runs
were judged by their last line, as sign-off judges them.

Not run
-------

Sign-off's coverage, mutant and gate-level checks were not run with the new
trials, so the coverage and mutant figures of the verification notes are still
those from before them. The bench was not run at 256 or 1,024 children, and no
whole sign-off or CI run was made. The frozen RTL was run on the sources of
9eddd74 only, where the simulator failed the new run at the same kinds of read.
