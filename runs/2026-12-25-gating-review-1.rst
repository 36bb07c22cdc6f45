Review of the SRAM clock gates (gating-review-1)
================================================

Release 1.2 puts a clock gate of its own on each of the slice's 18 SRAM clock
pins. The review worked the cases of the design review's section on these
gates through the RTL, the locked testbench and the routed slice, with the
checks of ``tests/gating`` (``make gating`` and ``make gating-failures``). None
of the cases showed a fault.

The RTL is that of release 1.2, unchanged since the gating change (6d56142
and a45f9b0), on commit e51afc7 with the checks of commit b5f3fc5. The routed
slice was laid out again in the main build folder while the review ran, so its
files were copied first and every run below reads the copy: ``6_final.v`` (sha256 ``c8cb0e96``),
``6_final.spef`` (``24c65569``), ``6_final.odb`` (``872b46ed``) and
``scan_chains.tsv`` (``f3a304af``). Every run used 4 threads.

.. code-block:: text

   make gating GATING_OUT=$WORK/run5 GATING_RESULTS=$WORK/layout
   make gating-failures GATING_OUT=$WORK/run5 GATING_RESULTS=$WORK/layout

.. code-block:: text

   PASS prove: PASS, 19 asserts, 18 of 18 clock pins, smtbmc yices
   PASS cover: PASS, 42 covers, 18 of 18 clock pins, smtbmc yices
   gating formal: 2 passed, 0 failed in 2 s
   gating slice: 20 passed, 0 failed in 0 s
   children 256: gating formal: 2 passed, 0 failed in 1 s
   children 256: gating slice: 20 passed, 0 failed in 0 s
   children 1024: gating formal: 2 passed, 0 failed in 4 s
   children 1024: gating slice: 20 passed, 0 failed in 1 s
   gating bench: 12 passed, 0 failed in 37 s
   slow     gates   18  worst setup slack at an enable   140.7 ps
   slow     gates   18  worst hold slack at an enable   245.5 ps
   fast     gates   18  worst hold slack at an enable   118.9 ps
   gating timing: 2 passed, 0 failed in 29 s
   PASS shift_every_pin (820872 pulses in 45604 shift cycles at 18 pins)
   PASS capture_follows_enable (24 capture cycles, 18 pins seen open, 18 seen closed, 0 unknown enables)
   PASS functional_follows_enable (18 pins open for the sweep, 18 closed after it)
   gating scan: 4 passed, 0 failed in 1 s

``make gating`` took 4 min 5 s, of which the Verilator build of the bench with
the checkers took about 2 min 15 s. ``make gating-failures`` took 4 min 31 s,
most of it for one more bench build. Neither target is in CI or in
``make signoff``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``gating-formal``
     - sby on the slice, smtbmc with Yices (the cone holds no wide sum). The
       meter, ages and parent map are cut to free outputs and the macros to
       their pins. Checkers bound into the RAM wrappers assert that each
       macro enable implies its gate's enable and that each write gate's
       enable equals ``wen_in``, from any state after one edge. Covers reach
       each gate open with and without an access and closed.
   * - ``gating-slice``
     - two slices on one stimulus, the reference with ``scan_en`` held high,
       which opens every gate. Every output is compared in every cycle and
       every macro word at the end. The directed cases are the init sweep
       with nonzero macros before reset, ring accesses and parent map moves
       beside descriptors, nine resets in traffic and scan shift and capture.
   * - ``gating-sizes``
     - the two targets above on copies with 256 and 1,024 children
   * - ``gating-bench``
     - the twelve sign-off runs of the locked testbench with the checkers
       bound into every wrapper of the eight slices. The checkers also see
       that each gated clock rises exactly in the cycles in which its gate is
       open.
   * - ``gating-timing``
     - the timer on the routed slice: setup and hold of each gate's enable at
       SS, hold at FF, each macro clock pin traced back to the gate of its own
       bank and port, and each test enable to ``scan_en`` through buffers
   * - ``gating-scan``
     - ``make scan-shift`` on the routed slice, then its 18 pins in the
       simulator through shift, single capture cycles after each full fill of
       the chains, reset and the init sweep

Bad inputs
----------

Each check failed on a bad input. The RTL copies differ from ``rtl/`` in one
line, and the netlist copies from the routed netlist at one gate.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Checks that failed
   * - refresh pointer's term left out of the child read and configuration
       gates
     - proof (counterexample at step 2), slice testbench, bench run
       ``contention`` (``BENCH FAIL`` and 27,356 checker errors)
   * - child state write gate closed for words 64 to 127
     - proof, slice testbench (sweep words left nonzero)
   * - child configuration gate held open
     - cover (``gate closed`` unreached), slice testbench (``4 of 18 gates
       never closed``)
   * - parent configuration gate's test enable tied low
     - proof, slice testbench (``test enable 0 with scan_en 1``)
   * - parent gates' bank taken from the child index
     - proof, slice testbench (after the parent map moves)
   * - child state read clock taken from ``clk`` around its gate
     - slice testbench (``gated clock rose with the gate closed``)
   * - tracker's ``hold_refresh`` without the refresh of the last cycle
     - proof, slice testbench
   * - 40 buffers in front of the enable of child bank 0's write gate
     - timing (``setup slack -832.172791 ps at slow``)
   * - that gate's test enable tied to 0 in the netlist
     - timing (``SE is not driven by scan_en through buffers``), scan
       (``799555 pulses in 45604 shift cycles``)

.. code-block:: text

   PASS refresh gating-bench: exit 2, FAIL +test=contention: BENCH FAIL stopping after 12 errors, gating FAIL 27356 errors, 133 s
   PASS open gating-slice: exit 2, FAIL gates_close_after_init (4 of 18 gates never closed), 10 s
   PASS bypass gating-slice: exit 2, - gating FAIL gating_slice_tb.gated.u_memory.g_child_bank[2].u_state.u_gating_read: gated clock rose with the gate closed at 136000, 10 s
   PASS late gating-timing: exit 2, FAIL u_memory.g_child_bank[0].u_state.u_write_gate.u_gate/ENA setup slack -832.172791 ps at slow, 28 s
   gating-failures: 17 passed, 0 failed

The copy with the parent gates' bank taken from the child index was also run
through all twelve bench runs. The bench passed every run on its own verdicts,
and the bound checkers failed ``workload``, ``config`` and ``ages`` with
10,628, 256 and 3,628 errors.

The issue stage alone
---------------------

The same checkers on ``policer_slice_issue`` and ``policer_slice_memory``
alone, with every other input free, fail at step 2. In the counterexample a
refresh issued in the step before (``refresh_issued_last`` 1), ``hold_refresh``
is low, ``refresh_go`` reads parent bank 1 for child 320 and the parent gates
open bank 0 for the ring request. In the slice ``hold_refresh`` is high in
every cycle after a refresh issues, so the slice proof holds, and the tracker
copy above shows that it depends on that term.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst enable setup slack at SS, read and configuration gates
     - 140.7 ps (read gate of child bank 2, from ``u_init.done``)
   * - worst enable setup slack at SS, write gates
     - 209.3 ps (child bank 2)
   * - worst enable hold slack
     - 245.5 ps at SS, 118.9 ps at FF
   * - gated pins against the mean register arrival
     - -4.0 to +10.9 ps at SS, -1.1 to +11.6 ps at TT, +0.2 to +12.6 ps at FF
   * - worst slew at a gated pin
     - 33.4 ps at SS
   * - child read gates open, bench run ``workload``
     - 406,082 of 2,936,192 bank cycles, 31,319 of them without a read

The pin offsets come from the slice's clock report script with its release 1.2
settings on the copied layout. On the layout before it the worst enable setup
slack was 161.6 ps at the write gate of child bank 0 and 165.5 ps at the read
gates. On the copied layout both pins of every two-port bank get a tree buffer
after their gate. The reset simulation of ``make reset-sim-slice`` passed its
six checks on the copied layout.

Not run
-------

Sign-off and the equivalence check of the routed slice were not run. The bench
was not run at 256 and 1,024 children, where only the proof and the slice
testbench ran. The macro input pins' own setup and hold against the gated
clocks, the shift mode's timing, the top's gate-level runs and the power of
the gated slice were not checked here. The edge of ``scan_en`` at the gates'
test enables is held constant in both modes and is not timed.
