Verification
============

The policer is verified at the ports of ``policer_top`` by one self-checking
testbench, ``policer_tb``, against a transaction-level reference model. Both
are written from the interface specification alone. The design stands once,
as ``dut``, with no parameter overrides, no references into its hierarchy, no
DPI and no file output, so the same bench runs on the RTL, on the synthesized
netlist and on the final netlist.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/policer_tb.sv``
     - module ``policer_tb``: clock, stimulus, monitors, checks and the runs
   * - ``tb/policer_model.sv``
     - package ``policer_model``: the slice model and the verdict counters
   * - ``tb/runs.txt``
     - the runs, one plusargs entry a line, each under a comment
   * - ``tb/bench.mk``
     - ``bench-sizes``, the bench on copies of the RTL with other slice sizes
   * - ``tb/clock_gate_model.sv``
     - a behavioural model of the kit's clock-gate cell for ``bench-sizes``

Running
-------

The bench is compiled after the design files (``rtl/policer_pkg.sv``,
``rtl/*.sv``, ``models/*.sv``), with ``tb/policer_model.sv`` before
``tb/policer_tb.sv``. It needs a simulation model of the kit's clock-gate cell,
which sign-off supplies. Verilator builds it with ``--binary --timing`` and
each run is started from the repository root::

   obj_dir/Vpolicer_tb +test=workload +period_ns=0.889

The bench also runs in the four-state simulator named in ``tools/``.

``make -f tb/bench.mk bench-sizes`` copies ``rtl/`` to ``build/bench-sizes/N/``
with ``CHILDREN`` set to 256 and to 1,024, builds the bench on each copy with
Verilator (``VERILATOR``, ``VERILATOR_FLAGS``) and runs ``test=rates`` and
``test=ages`` with ``+children=N``. It fails if any run fails (review case
DR-8). The bench's child bus is 10 bits wide, the width at 1,024 children, and
the slice ports take its low bits. The other runs address the children 256 and
384 and are meant for 512 or more.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Use
   * - ``+test=NAME``
     - ``workload``
     - the run
   * - ``+seed=N``
     - 1
     - seed of the bench's own random source
   * - ``+period_ns=T``
     - 0.889
     - clock period
   * - ``+map_children=N``
     - 512
     - children whose parent map the workload rewrites
   * - ``+children=N``
     - 512
     - children per slice of the RTL under test
   * - ``+refresh_slack=N``
     - 0
     - cycles added to every latency bound
   * - ``+max_errors=N``
     - 12
     - failures printed before the run stops
   * - ``+trace_from=N``, ``+trace_to=M``
     - none
     - print the ports in cycles N to M

A run passes when its last line is ``BENCH PASS``. Every failure prints a line
that starts with ``BENCH FAIL`` and names the cycle, the pipe and the expected
and seen values.

Cycles and stimulus
-------------------

The bench samples every output and drives every input at the falling edge of
``clk``. Cycle 0 is the first clock period of the simulation, and cycle numbers
in messages count from there. The clock period is read from ``+period_ns``.

Each pipe has a queue of descriptors. A descriptor is offered only in a cycle
after one in which ``desc<p>_ready`` was high, and only with the pipe's load
(a percentage drawn each cycle). While ``desc<p>_valid`` is low the other
descriptor inputs carry random values, as do ``cfg_in_data`` and
``cfg_in_last`` while ``cfg_in_valid`` is low and ``scan_in`` in every cycle.
``scan_en`` is held at 0. Configuration words are offered with their own load,
and ``cfg_out_ready`` is driven with a third load, so that both directions of
the configuration stream see gaps. All random values come from the bench's own
generator, seeded by ``+seed``, and every variable of the bench is set before
the first clock edge, so a random start state of the design changes nothing in
the stimulus until reset has acted.

Reference model
---------------

The model keeps, for each slice, the child and parent configuration, the parent
map, the dither register and the balances ``CB``, ``PT`` and ``PP`` with the
metering time of their last update. Times are counted in unbounded ticks: the
bench keeps its own copy of the time base (divider, tick counter and the number
of boundaries seen) and uses ``65536 * boundaries + counter``. A verdict valid
in cycle ``v`` is metered at the time of cycle ``v-7``. Refill, costs, the
color rules, the borrow rule and the dither follow the specification exactly,
in 64-bit integers. A configuration write resets the entry to full buckets at
its new bursts, and an entry that has not been written is full.

A configuration write of a slice table may land anywhere between the last word
of its request and its response header. The model therefore keeps open orders:
when a descriptor of the written child (or of a child of the written parent)
is metered inside that window, the model is copied and metered both with and
without the write, and the copies whose verdict differs from the one seen are
dropped. Copies that end in the same state are merged. A write is applied to
every copy once all descriptors metered before its response have been judged.

A state read may return a word that the refresh engine rewrote. The read word
and every model state that the read may have seen (from the last update known
before the request to the last update metered before the response) are
refilled to the tick time of the response header and compared there. A word
of zero is also accepted as a full entry.

The verdict counters of each pipe are kept from the verdicts seen. A counter
read is compared with the counters of all cycles before the one in which its
response header is first valid, and a counter write sets the counter in that
cycle, before the verdicts of the cycle are added.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Verdicts
     - Exactly one verdict for every descriptor, in order. Color and action
       match the model. A verdict with no descriptor outstanding fails.
   * - Latency
     - At least 10 cycles. At most the largest of ``t+10``, the previous
       verdict of the pipe plus 1, and each of the last six verdicts of the
       pipe to the same child or parent plus 6. Each configuration access to
       the slice outstanding during the descriptor adds 6. A descriptor whose
       life overlaps the 1,200 cycles that follow a boundary may meet a
       forced sweep, so its bound is the previous verdict plus 2 and 5 more
       cycles for a held refresh.
   * - Refresh
     - In the ages run, at one tick a cycle on a nearly idle slice, the
       child that the sweep has just passed was written within the last
       ``4 * CHILDREN`` cycles.
   * - Ring request wait
     - A read of an idle slice takes the same number of cycles on all eight
       slices. Behind a queue that never empties it is answered 7 to 14
       cycles later than idle, because it waits 8 cycles in the request
       register instead of 1 and then takes the slot.
   * - Ready without contention
     - ``desc<p>_ready`` is high in every cycle of the workload's window of
       distinct children.
   * - Ready with contention
     - Ready may be low in a cycle only if at least two descriptors of the
       pipe were sent and not yet metered in one of the nine cycles up to and
       including it.
       Cycles during and up to 16 cycles after a configuration access to the
       slice, and the 100 cycles before a reset, are not judged.
   * - Reset
     - From 2 cycles after the first cycle of reset, every ready output is low
       and no verdict or response word appears until the ready outputs rise.
       All nine ready outputs rise in the same cycle, within 1,000 cycles of
       the release.
   * - Responses
     - One response for every request, in order, never before the request is
       complete. The header matches opcode, target, table, status and index.
       Only a done read has data words. Read data match the model.
   * - Response hold
     - ``cfg_out_valid``, ``cfg_out_data`` and ``cfg_out_last`` do not change
       until the word moves.
   * - ``cfg_in_ready``
     - Low from the second cycle after the last word of a request until the
       last word of its response has moved.
   * - Time base
     - A tick counter read returns the counter of some cycle from the last
       word of the request to its response header. ``tick_cycles`` reads
       exactly.
   * - Rates
     - Green bytes of a child held back by its rate, between two metering
       times at which it was refused, are within 1% of its rate times the
       elapsed ticks.
   * - Defined outputs
     - From the time reset has acted, ready and valid outputs are never X or
       Z, nor are the verdict fields and response words while valid.
   * - Watchdogs
     - Every run stops with a failure after its cycle limit (40,000 cycles,
       120,000 for the workload). A descriptor without a verdict after 600
       cycles and a request without a response after 3,000 cycles fail.

Runs
----

Each run starts with 20 cycles of reset and waits for the ready outputs to
rise. Cycles and times were measured on the RTL with Verilator on a shared
machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time (s)
     - What it checks
     - Review cases
   * - ``test=workload``
     - 91,754
     - 3.0 to 5.3
     - All eight pipes loaded every cycle, first with sixteen children in
       turn (no conflicts, ready high throughout, latency exactly 10), then
       with the parent map rewritten to ``c/4`` through the configuration
       stream and uniformly random children. Prints the figures and is the
       power workload.
     - DR-3
   * - ``test=contention``
     - 3,396
     - 0.2
     - One child back to back, two and four children of one parent, two to
       seven interleaved parents, one child with gaps, random siblings:
       order, verdicts and the hold bound.
     - DR-3
   * - ``test=config``
     - 7,793
     - 0.5
     - Child, parent and parent map writes to children in flight, including
       configurations that make the old and new outcome differ, and reads of
       every slice table and of the top registers.
     - DR-6
   * - ``test=borrow``
     - 6,711
     - 0.3
     - One child far over its rate beside three siblings at 90% of theirs
       under one parent. The loan read from the child state never exceeds the
       lending limit, every sibling frame is green, and pool reads after the
       child stops show no credit from its repayment.
     - DR-2
   * - ``test=timebase``
     - 5,895
     - 0.3
     - Ticks of 3 and 0 (one) cycles, the tick counter written just below
       0xFFFF so that wraps fall inside the pipeline, a write that clears bit
       15, deep slow buckets left idle across five boundaries, children first
       metered long after configuration, state reads across boundaries.
     - DR-9
   * - ``test=counters``
     - 7,821
     - 0.5
     - Every counter of five pipes read while four pipes count, counter writes
       with bits above the width, wrap of all eight counters, a bad counter
       index.
     - 
   * - ``test=backpressure``
     - 4,883
     - 0.2
     - Queues held by one child back to back and by two children of one
       parent, with pipes that obey ready at full and partial load. Ready must
       fall on every pipe. A configuration read under load waits for the
       ring request's 8 cycles and is answered 7 to 14 cycles after its idle
       time, which is the same on every slice.
     - 
   * - ``test=packets``
     - 5,991
     - 0.4
     - Targets 9 to 15, unknown tables, indices out of range, writes to state
       tables, packets of 1, 2, 4, 6 and 8 words, opcodes 2 and 3, with random
       gaps on both directions. Tables read back unchanged, and bits above a
       table's width are ignored.
     - 
   * - ``test=reset``
     - 6,964
     - 0.5
     - Sixteen-cycle resets in mid-traffic, starting at each of the 12 cycles
       of a descriptor's life, at each word of a request, in the ring and with
       the response held. A request offered from the first cycle after each
       reset and during the sweep, a descriptor in the first cycle after ready
       rises, and cleared tables, counters and time base afterwards.
     - DR-6, DR-7
   * - ``test=rates``
     - 9,096
     - 0.5
     - A 600 Gb/s child sent 448-byte frames at 160 M frames/s (at least 99%
       green), a 600 Gb/s child back to back and a 10 Mb/s child with the
       tick counter moved 1,500 ticks at a time, both within 1% of their rates.
     - DR-1
   * - ``test=random,seed=7``
     - 11,281
     - 1.1
     - Random configuration, traffic, reads, writes and malformed packets with
       random loads and back-pressure, and one reset.
     - 
   * - ``test=ages``
     - 41,385
     - 1.4
     - Every child and parent of slice 0 with a slow rate (4 and 1 units a
       tick) and deep buckets, probed after configuration, after one boundary
       at once and after a refresh sweep, and after two and three boundaries
       that force a sweep. Each probe is sized from the model so that one
       boundary more or less turns a verdict: a frame that leaves 40 bytes of
       committed tokens, for children 0 to 127 a frame that borrows all but
       40 bytes of the pool, and a frame of 120 bytes. Then, at one tick a
       cycle, 160 descriptors are placed 1 cycle before to 14 cycles after the
       refresh of their child, found from the stamp of the child that the
       sweep has just passed, each followed by a frame one byte larger than
       the model leaves.
     - DR-9

All runs together take about 10 seconds on the RTL.

Figures
-------

The workload prints three figures. ``throughput_mdps`` is the lowest
per-slice verdict rate over 1,200 cycles of distinct children, and
``random_mdps`` the same over 1,200 cycles of random children, both in
millions a second at the run's period. ``latency_cycles`` is the longest
latency of a descriptor sent in the window of distinct children.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL, 0.889 ns
   * - ``throughput_mdps``
     - 1124.9
   * - ``random_mdps``
     - 998.3
   * - ``latency_cycles``
     - 10

Error injection
---------------

Each family of checks was shown to fail by running the named run with one
deliberate error in a copy of the model or of the bench.

.. list-table::
   :header-rows: 1

   * - Error
     - Run
     - First failure
   * - costs without dither
     - workload
     - verdict mismatch
   * - costs rounded up
     - rates
     - verdict mismatch
   * - lending limit exclusive
     - borrow
     - verdict mismatch
   * - wrong dither taps
     - contention
     - verdict mismatch
   * - zero ``tick_cycles`` taken as two
     - timebase
     - tick counter read
   * - counter read one cycle off
     - counters
     - counter read
   * - target 9 claimed
     - packets
     - response header
   * - time base not restarted by reset
     - reset
     - tick counter read
   * - writes applied only at their response
     - config
     - verdict mismatch
   * - configuration read bound of 2 cycles
     - backpressure
     - read latency
   * - peak tokens of a state read off by one
     - config
     - state read
   * - ``red_mark`` ignored
     - random
     - verdict mismatch
   * - hold bound of four cycles
     - contention
     - latency bound

Mutants
-------

Sign-off draws the slice's mutants in ``u_slice0`` and judges them with these
runs. The ages run gives the slice's age counters, their reset and their
write-back a probe on every entry, because a mutant of the age flops changes
one entry only.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Caught before
     - Caught now
     - Needed
   * - ``policer_slice``, all modules
     - 20 of 30
     - 22 of 30
     - 26
   * - ``policer_slice``, control logic
     - 12 of 20
     - 20 of 20
     - 14
   * - ``policer_top``, all modules
     - not run
     - 17 of 30
     - 26
   * - ``policer_top``, control logic
     - not run
     - 13 of 20
     - 14

The top's draw places each mutant in one slice instance, ``u_slice1`` to
``u_slice7`` as often as ``u_slice0``, and eight of its survivors are age
mutants outside slice 0, which the ages run does not probe. All runs
together reach 99.4% of the lines and 98.7% of the branches of the RTL.

The RTL changed between the two slice runs, and the new draw has one more
survivor (``'!urgent_waiting'`` stuck at 0 in ``u_issue.issue_refresh``). It
stops the refresh engine and is caught since then by the check on the stamp of
the child that the sweep has passed, on the sign-off copy of the mutated RTL
but not yet in a whole sign-off run.

The survivors that remain show no effect at the ports that a run could
observe:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``u_tracker.refresh[1]`` stuck at 0, ``issue_head`` inverted in
       ``u_tracker.cancel_child``
     - The ages run places 160 descriptors from 1 cycle before to 14 cycles
       after the refresh of their own child, each followed by a frame one
       byte above the balance that the model leaves, and no verdict changed.
       A refresh stores the balance it read refilled to its own time, and the
       descriptor writes the same entry after it, so a refresh write that is
       not cancelled leaves the result unchanged.
   * - ``state == RESPOND`` inverted in ``u_ring.ring_out_table``
     - The table field of the slice's ring output does not reach the
       response header, which the packets run checks for every request.
   * - the clock pin of the clock gate of parent map bank 3 inverted
     - The bank takes a parent map write half a cycle early. The write
       happens at issue, where the queued descriptors and the lookup in S0
       are corrected to the new parent in the same cycle.
   * - a constant of the parent age write, ``parent_age != 3'd7`` read as
       ``!= 5``, and the saturation of the age in ``u_issue.s2_parent_age``
     - These act at ages 5 to 7 alone. An age above 4 needs more than two
       boundaries in 2,000 cycles, outside the rule that keeps the meters
       exact, and age 7 is held only by entries that nothing has written
       since the init sweep, whose zero rate and burst make a full and an
       empty bucket the same.

Open items
----------

The scan chains are not exercised, since the bench holds ``scan_en`` at 0. A
child index of ``CHILDREN`` or more cannot be sent at 512 children, so the
index error path and counter 7 are only read, never incremented.
