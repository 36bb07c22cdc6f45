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
     - ``+children``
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

The model has no ages. The interface keeps the meters exact while no entry
goes more than six boundaries without an access, and the specification makes
an entry of age 7 full. The ages run takes pools to age 7 only from stamps
written just after a boundary, so that seven boundaries are at least 458,000
ticks, and its pools of 430,080 units at one unit a tick are short of their
burst after six boundaries and full after seven. Exact refill and a full
pool then agree. The children from 128 on also pass age 7 there, and nothing
judges them afterwards.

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
       ``4 * CHILDREN`` cycles. A child beside whose refresh a descriptor of
       another child was placed is stored no earlier than the child three
       places before it, once the sweep has passed both.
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
   * - Read in a stream
     - In the borrow run, a parent state read that takes a slot in a stream
       of one descriptor a cycle leaves the first gap in the stream's
       verdicts, with at least 8 verdicts on either side. Its pool, refilled
       to the time of its header, equals that of the model after exactly the
       descriptors whose verdicts come before the gap.
   * - Response hold
     - ``cfg_out_valid``, ``cfg_out_data`` and ``cfg_out_last`` do not change
       until the word moves.
   * - ``cfg_in_ready``
     - Low from the second cycle after the last word of a request until the
       last word of its response has moved. The interface has it rise in the
       second cycle after that word, or in the third when a word was held; no
       check asserts the cycle of the rise.
   * - Time base
     - A tick counter read returns the counter of some cycle from the last
       word of the request to its response header. ``tick_cycles`` reads
       exactly. In the ages run, every write of a burst that sets the tick
       counter to 0xFFFF is followed by a boundary.
   * - Rates
     - Green bytes of a child held back by its rate, between two metering
       times at which it was refused, are within 1% of its rate times the
       elapsed ticks.
   * - Defined outputs
     - From the time reset has acted, ready and valid outputs are never X or
       Z, nor are the verdict fields and response words while valid.
   * - Watchdogs
     - Every run stops with a failure after its cycle limit: 40,000 cycles,
       120,000 for the workload, 40,000 + 44 x (``children`` - 512) for the
       config run and 200,000 + 320 x ``children`` for the ages run. A
       descriptor without a verdict after 600 cycles and a request without a
       response after 3,000 cycles fail.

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
     - 36,527
     - 2.2
     - Child, parent and parent map writes to children in flight, including
       configurations that make the old and new outcome differ, and reads of
       every slice table and of the top registers. The parent map of every
       slice is probed after reset and again after a write to one entry in
       each bank. Every child follows, back to back, a child of each parent
       one bit away from its own and of the parent written last. Had its
       entry held that parent, it would wait for the child ahead and miss the
       latency bound.
     - DR-6
   * - ``test=borrow``
     - 27,791
     - 1.0 to 1.6
     - One child far over its rate beside three siblings at 90% of theirs
       under one parent. The loan read from the child state never exceeds the
       lending limit, every sibling frame is green, and pool reads after the
       child stops show no credit from its repayment. Then, on every slice,
       four children of parent 0 borrow from a pool of 100 or 200 units of
       128 bytes among descriptors of other parents, while the parent is
       rewritten twelve times and the states of parents 0, 1, 64 and 65 are
       read. Last, on every slice, 18 state reads of parent 0 are each sent
       into a stream of 56 descriptors, one a cycle, of sixteen children of
       other parents, so that the read takes one slot after its 8 cycles.
       After a first trial that finds the read's slot, a descriptor of child
       0 that borrows 2 to 4 units from the pool replaces the stream entry
       at each of the 8 slots before the read's slot to 8 after it.
     - DR-2
   * - ``test=timebase``
     - 10,066
     - 0.5 to 0.9
     - Ticks of 3 and 0 (one) cycles, the tick counter written just below
       0xFFFF so that wraps fall inside the pipeline, a write that clears bit
       15, deep slow buckets left idle across five boundaries, children first
       metered long after configuration, state reads across boundaries.
       Children and parents 0 to 7 of every slice are then configured under a
       load that leaves the refresh no slot and first metered just after a
       boundary, and both time base registers are written and read with
       every bit set and cleared.
     - DR-9
   * - ``test=counters``
     - 9,485
     - 0.2 to 0.4
     - Every counter of five pipes read while four pipes count, counter writes
       with bits above the width, wrap of all eight counters, a bad counter
       index, and two complementary bit patterns written to and read from
       all 64 counters.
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
     - 210,147
     - 5.0 to 6.9
     - Every child and parent of every slice with a slow rate (4 and 1 units
       a tick) and deep buckets, probed on all eight pipes at once after
       configuration, after one boundary at once and after a refresh sweep,
       and after two and three boundaries that force a sweep. Each probe is
       sized from the model so that one boundary more or less turns a
       verdict: a frame that leaves 40 bytes of committed tokens, for
       children 0 to 127 a frame that borrows all but 40 bytes of the pool,
       and a frame of 120 bytes. Seven boundaries follow, each a sweep after
       the last, with nothing sent, and every entry is probed again. Two more
       boundaries are followed by ``4 * CHILDREN + 1000`` descriptors of
       distinct children on every pipe, which run through the forced sweep
       and past its end. Two boundaries written once that sweep has ended
       force a second one, which starts from child 0 because the load leaves
       the idle sweep no slot.
       Then every twelfth child from 128 on is mapped to another parent than
       the one its refresh writes, and at one tick a cycle and on every slice
       at once 160 trials are placed from the stamp of the child that the
       sweep has just passed. Two of every three put a descriptor 6 cycles
       before to 14 cycles after the refresh of its child, one of them a
       remapped child, followed by a frame one byte larger than the model
       leaves. The third puts a descriptor of a child one index bit away
       beside the refresh and then checks the order of the stamps. Last,
       children 0 to 127 are configured to refill within a boundary, and
       bursts of 5, 6, 7 and 8 boundaries, written a few cycles apart, are
       each followed by a probe of every pool that borrows all but 40 bytes
       of it and then 120 bytes.
     - DR-9

All runs together take about 15 seconds on the RTL.

Read-and-clear run
~~~~~~~~~~~~~~~~~~

Release 1.1 adds the read-and-clear of the verdict counters (see the revision
1.1 section of the interface specification). Its testbench is this one with the
testbench patch in ``eco/`` applied, and it is built on the patched RTL. The run
``test=read_clear`` takes the place of ``test=counters``, so the bench keeps
twelve runs. It first does everything that the counters run does, then reads
and read-and-clears counters at their wrap and after a carry below it, and then
sends the read-and-clears under load, within the default limit of 40,000
cycles. A packet with opcode 2 to target 8, table 1 and one word is a
read-and-clear for the model of this bench, and every other packet with opcode
2 or 3 is malformed. The random run's packets follow the same rule, although
seed 7 draws no read-and-clear.

A read-and-clear is answered with the model's counter of the cycle in which its
response header is first valid, and the model sets that counter to zero in the
same cycle, before the verdicts of the cycle are added. Beside each counter the
model keeps the total counted since the last write or reset and the sum of the
values that read-and-clears returned since then. Every counter read and
read-and-clear must bring that sum plus its own value to the total, modulo the
counter's width.

.. list-table::
   :header-rows: 1

   * - Part
     - Stimulus
     - Checked
   * - Counters
     - The counters run of release 1.0.
     - As there.
   * - Wrap
     - 24 trials on random pipes. A frames, bytes or dropped counter is
       written to its largest value, 2 to the 40th minus 1 or, for bytes, 2
       to the 48th minus 1, and one verdict of it wraps it while the other
       verdicts of the pipe count elsewhere. A read or a read-and-clear is
       timed so that its header comes 1 cycle before the verdict, in its
       cycle, or 1 or 2 cycles after it. A read-and-clear is followed by a
       second one, and each trial ends with a read. The bytes counters wrap
       with frames of 1 byte and of 64 to 1,518 bytes.
     - Values against the model at the counter's width and the sum rule
       across the wrap. A header in another cycle than the one aimed at, or a
       second verdict of the counter, fails the run.
   * - Carry below the wrap
     - 8 trials as in the wrap part, with the header in the cycle after a
       verdict that carries out of the low 24 bits without wrapping the
       counter. The high part is written with a random value below 0xFFFF
       for a frames counter, 0xFFFE for the dropped counter, 0x00FFFF for a
       bytes counter, whose carry reaches bit 40, and a random value from
       0x010000 to 0xFFFFFE for another bytes counter. The low part is
       written so that the count of 1, or the frame of 64 to 1,518 bytes,
       carries out of it.
     - As in the wrap part. A written value that the verdict does not carry
       out of fails the run.
   * - Second verdict after a wrap
     - 6 trials as in the wrap part, in which a frames, bytes or dropped
       counter wraps, a second verdict of it follows in the next cycle, and
       the header comes in that cycle.
     - As in the wrap part, with two verdicts of the counter. A second
       verdict in another cycle than the header's fails the run.
   * - Read-and-clears under load
     - Sixteen color-aware children in turn on every pipe, so that each pipe
       has a verdict in every cycle and each verdict has the color of its
       precolor. Even children drop red frames and odd ones mark them. Every
       counter of pipes 0, 2, 5 and 7 is read-and-cleared at least three times
       and until a verdict of that counter has landed in the header cycle twice,
       at most 40 times. A read of a random counter follows one request in
       four, and the response is held at random.
     - Values exact to the header cycle, the sum rule, and the counters of
       pipes 1, 3, 4 and 6 read at the end. A counter from 0 to 6 that sees
       fewer than two verdicts in its header cycles fails the run.
   * - Writes
     - For each counter, a write with bits above the width, two
       read-and-clears, a second write, a read and a read-and-clear, back to
       back under load.
     - The written value plus the verdicts counted since its header.
   * - Refused indices
     - Indices from 64 to 65,535 whose low six bits name a loaded counter,
       each followed by a read of that counter.
     - Status 2 with no data words, and the counter unchanged.
   * - Malformed packets
     - Opcode 2 to every slice, to targets 9 to 15, to both registers of table
       0 of the top, to random tables from 2 to 15 of the top and to the
       counter table with 2 to 8 words, and opcode 3 to the counter table with
       one word.
     - Status 3 with the fields of the first word. Each packet to the top is
       followed by a read of the register or counter that it names, which
       must be unchanged.
   * - Reset
     - A reset of 16 cycles whose first cycle is 1 to 6 cycles after the word
       of a read-and-clear, with the response held, and 4 to 6 cycles after
       it with the response moving. The header is valid 3 cycles after the
       word in this run. Every pipe sends 24 descriptors before each request.
     - After the init sweep, a read-and-clear of the same counter, the other
       counters of its pipe and one counter of every other pipe read 0.

The wrap, carry and second verdict trials run first with reads and then
again with read-and-clears. The frames and dropped counters stand for the
40-bit counters in them.

Counter 7 of each pipe (index ``8p + 7``) counts index errors, and it cannot
reach its wrap, nor any carry out of its low 24 bits. A verdict is an index
error only for a child index of ``CHILDREN`` or more, and the child port is
``ceil(log2(CHILDREN))`` bits wide, so at 512 children no descriptor can carry
such an index (nor at 256 or 1,024, which are powers of two as well). The
counter therefore changes only by a write, a read-and-clear or a reset, and a
written 2 to the 40th minus 1 stays as written. The only route to its wrap
would be a preset of its registers or a forced verdict action inside the top,
and sign-off's design check allows no bench to reach inside the design. In the
RTL counter 7 is the same generated 40-bit counter as counters 0, 1, 2 and 6,
with only its increment taken from the index error verdict, so the wrap and
carry trials of those counters cover its low part, carry and read width.
Written values of counter 7 are read and read-and-cleared in the counters and
writes parts, and it is read-and-cleared three times on each of four pipes
under load.

Built on the frozen RTL, the run passes the counters part and first fails in
the wrap part, at the read of red frames of pipe 3 whose header comes in the
cycle after the verdict::

   BENCH FAIL cycle 12270: read of target 8 table 1 index 26 (header at 12262): seen 0000010000000000, expected 0000000000000000

The read of the dropped counter of pipe 1 with its header in the cycle after
the verdict fails in the same way (index 14 at cycle 12870), and so do the
reads beside a second verdict of red frames of pipe 5 and of the dropped
counter of pipe 7 (indices 42 and 62 at cycles 13320 and 13470). The other
reads pass, those of the bytes counters and those after a carry below the wrap
too, and every read-and-clear is answered as malformed. The other eleven runs
of the same bench pass on the frozen RTL. Six errors put into copies of the
bench or its model were each caught by the run on the patched RTL.

.. list-table::
   :header-rows: 1

   * - Error
     - First failure
   * - counter cleared after the verdicts of the header cycle
     - counter read
   * - verdict of the header cycle included in the returned value
     - counter read
   * - totals without the verdict of the header cycle
     - sum rule
   * - request of a wrap sent one cycle late
     - header cycle of a wrap
   * - verdicts beside a wrap drawn without regard to the counter
     - verdicts of a wrap
   * - every counter modeled at 48 bits
     - sum rule, in the counters part

Three errors put into copies of the patched RTL are caught by the carry and
second verdict trials, and three put into copies of the bench by the checks of
those trials.

.. list-table::
   :header-rows: 1

   * - Error
     - First failure
   * - a pending carry read as the wrap, so that the high part reads 0
     - carry below the wrap, the read of yellow frames of pipe 3 (index 25)
       with its header at cycle 13012, the cycle after the carry
   * - the increment of the header cycle dropped by a read-and-clear while a
       carry is pending
     - second verdict after a wrap, the second read-and-clear of red frames
       of pipe 7 (index 58, header at cycle 14761)
   * - an increment dropped in the cycle after a carry
     - second verdict after a wrap, the read of red frames of pipe 5 that
       ends the trial (index 42, header at cycle 13324)
   * - second descriptor of a trial sent one cycle late
     - cycle of the second verdict
   * - second descriptor of a trial left out
     - verdicts of a trial
   * - low part written one frame short of the carry
     - written value that does not carry

Built with the bench before these trials, Verilator passed the run with each of
the three RTL errors. The simulator draws the bench's random numbers in another
order. In its run of that bench a wrap of the counters part was followed by a
second verdict of the same counter, so it caught the third error there (red
frames of pipe 1, header at cycle 1771).

The figures below come from sign-off's bench, coverage and mutant checks of
the ECO configuration, run with ``test=read_clear`` in the place of
``test=counters``. The bench check is that of the run record of the second
read-and-clear bench (read-clear-bench-2), with the carry and second verdict
trials in the run. The coverage and mutant checks wrote
``build/eco-check/mutants2`` with the wrap part in the run but before those
trials were added, and they were not repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``test=read_clear``, cycles
     - 22,500
     - bench check
   * - ``test=read_clear``, time
     - 0.6 s
     - bench check
   * - all twelve runs, simulation time
     - 11.9 s of the 40 s allowed
     - bench check
   * - lines reached
     - 99.4% (683 of 687)
     - coverage check
   * - branches reached
     - 99.0% (301 of 304)
     - coverage check
   * - mutants caught, all modules
     - 26 of 30
     - mutant check
   * - mutants caught, control logic
     - 17 of 20, 3 of them hung
     - mutant check

The lines and branches not reached are those of release 1.0, in the index
error path of the meter and the slice's ring. The draw is that of release 1.0,
every mutant with the same number and text, so it has none in the logic that
the revision adds. The mutant check names ``test=read_clear`` for mutants 22,
93 and 94, which the counters run caught before.

The mutant check counts control mutants 100, 105 and 109 as hung, but each
passes its run when that run is repeated alone with the check's bench. Run
alone in the same way, mutant 100 fails ``test=ages`` and mutant 105 fails
``test=config``, the runs that caught them in the check before the wrap part
was added (``build/eco-check/mutants``). Mutant 109 passes ``test=reset`` and
``test=read_clear`` and stays among the survivors. Counted by failing runs,
the control draw is 16 of 20, and the eight survivors of the top are those
listed under mutants below, for the reasons given there.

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
   * - stream of 12 descriptors beside the read
     - borrow
     - no gap in the stream
   * - bursts at 40 cycles a tick
     - ages
     - boundary count

The check that the two tick counter writes under the full load of the ages
run give exactly two boundaries has not yet been shown to fail on such an
error.

Mutants
-------

Sign-off draws the slice's mutants in ``u_slice0`` and the top's in any of
the eight slice instances and in the top's own logic, and judges them with
these runs. A mutant of the age flops or of a parent map entry changes one
entry of one slice, so the ages run probes every child and parent of every
slice, and the config run probes the parent of every child of every slice.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - First round
     - Second round
     - Third round
     - Now (release-1)
     - Needed
   * - ``policer_slice``, all modules
     - 20 of 30
     - 22 of 30
     - 23 of 30
     - 26 of 30
     - 26
   * - ``policer_slice``, control logic
     - 12 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 14
   * - ``policer_top``, all modules
     - not run
     - 17 of 30
     - 24 of 30
     - 26 of 30
     - 26
   * - ``policer_top``, control logic
     - not run
     - 13 of 20
     - 16 of 20
     - 16 of 20
     - 14

The RTL and the draws did not change between the rounds. In the third round
the runs caught, at the top, the age mutants of slices 1 to 7, the parent map
reset value of entry 264 of slice 1, the parent map entry of slice 0 that
takes every write, ``tick_cycles[13]``, bit 35 of a dropped frame counter, and
the reset value of the refresh pointer of slice 4, after which child 0 of that
slice fails the stamp check. At the slice level the new catch was
``!urgent_waiting`` stuck at 0 in ``u_issue.issue_refresh``.

In this round the borrow and ages runs took the parts that their rows above
describe last: the stream reads, the seven boundaries a sweep apart,
the remapped children beside their refreshes and the bursts of boundaries.
Sign-off takes twelve runs at most, so no run was added. Each part was first
run on a copy of the RTL with one survivor made by hand in the instance of
the draw, built with the file list and flags of ``tb/bench.mk``, and every
run passed on the same copy with no mutant on. Mutants are numbered as in
sign-off's mutant lists.

.. list-table:: Survivors of the third round made by hand
   :header-rows: 1

   * - Mutant
     - Run
     - Result
   * - slice 19, ``issue_head`` inverted in bit 3 of ``u_tracker.cancel_child``
     - ages
     - Caught. A refresh in S5 loses its write whenever the head does not
       issue and holds the refresh's child, and an empty queue keeps the
       child of an old entry at its head. On an idle slice that child is
       never refreshed, so it reaches age 7 over the seven boundaries a sweep
       apart and reads as full.
   * - slice 21, ``parent_age != 3'd7`` read as ``!= 5`` for parent 124
     - ages
     - Caught after the bursts of six and of eight boundaries, not after
       the burst of seven.
   * - slice 27, ``u_issue.s2_parent_age`` saturated at 6
     - ages
     - Caught after the burst of eight boundaries, where the refresh under
       way at the eighth takes a parent of age 7.
   * - top 26, ``ring_parent == head_parent`` stuck at 0 in
       ``u_slice0.u_tracker.ring_parent_next``
     - borrow
     - Caught with the borrower in the slot just before the read, which
       then issues beside it and returns the pool before its debit.
   * - top 6, ``refresh_child[6]`` stuck at 0 in the stage 3 comparison of
       ``u_slice2.u_tracker.refresh_child_next``
     - ages
     - Caught on remapped children. Under the reset map a descriptor beside
       the refresh of its child also shares the refresh's parent, and the
       parent comparison holds the refresh by itself.
   * - slice 4, 13 and 16, top 17, 19, 20, 28 and 109
     - every run
     - Not caught.

Sign-off's slice check then caught 26 of 30 mutants over all modules,
mutants 19, 21 and 27 in the ages run, and 20 of 20 in control logic. The top
check was not run again. With mutants 26 and 6 caught as on the hand-made
copies it would reach 26 of 30. All runs together reach 99.4% of the lines of
the RTL, as before, and 99.0% of its branches, up from 98.7%, because the
saturation branch of ``saturated_add`` in ``u_issue`` is now taken. On the
slice's RTL alone the figures are 99.1% and 98.4%.

Top mutant 27, ``refresh_parent_next[2]`` stuck at 1 in ``u_slice0.u_tracker``,
holds a refresh behind every parent write in S4, so a forced sweep under load
leaves the descriptors of slice 0 gaps of 5 and 2 cycles in turn. After the
seven spaced boundaries the forced sweep of the full load ended inside the
window of its boundary even so, and the mutant survived. The second forced
sweep, from child 0, outlasts the window with the mutant, and the ages run
catches it there on the hand-made copy.

No input was found that makes the survivors below visible at the ports. The
reasons are reasoning from the interface, the RTL and the runs, not proofs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - slice 4, ``u_tracker.refresh[1]`` stuck at 0, top 106,
       ``u_slice5.tracker_parent_write`` stuck at 1 in ``u_ages.parent_write``
     - Both keep a refresh write that a descriptor should cancel. The
       descriptor issued after the refresh, so its own write lands later and
       replaces the kept one, and the descriptor holds every other access to
       the entry until then. The hand-made copy of slice 4 passes every run.
   * - slice ``state == RESPOND`` inverted in ``u_ring.ring_out_table``, top
       ``state == RESPOND`` stuck at 0 in ``u_slice5.u_ring.ring_out_index``
     - Every run checks the table and index of every response header, and
       both mutants pass, so the top forms the header from its own copy of
       the request. The response passes the slices after it unchanged,
       because a slice takes only requests, and these fields reach no port.
   * - the clock pin of the clock gate of parent map bank 3 inverted (slice,
       and ``u_slice2`` at the top)
     - The bank's flops take a map write at the falling edge of the issue
       cycle instead of the rising edge that ends it. The only reader, the
       lookup in S0, is sampled at that rising edge, where the queue takes
       the written parent for the written child in either case, and one ring
       access at a time means that no map read meets a map write. The
       hand-made copies pass every run.
   * - slice 16 and top 28, the reset value of the age of one parent (5 for
       parent 91 of slice 0, 6 for parent 33 of ``u_slice6``)
     - Only a parent that nothing has written since the init sweep keeps its
       reset age, because a refresh, a descriptor and a configuration write
       all store an age. Such a parent has a zero rate and burst, so its pool
       is 0 whether it counts as full or not. The hand-made copies pass every
       run.
   * - top ``u_slice7`` parent state bank 0 ``read_enable`` stuck at 1
     - The bank's output is sampled only in the cycle after a read that the
       issue logic enables, and the extra reads change it in other cycles
       only. The hand-made copy passes every run.
   * - top ``u_slice1.u_init.index[2]`` inverted
     - With the bit inverted the init sweep visits the rows of each group of
       eight in the order 4, 1, 6, 3, 0, 5, 2, 7 and reaches row 127 on its
       128th step. It clears the same rows in the same number of cycles. The
       hand-made copy passes every run.
   * - top ``u_slice2`` ``!s2_index_error`` stuck at 1 in
       ``u_meter.s2_metered``
     - An index error needs a child index of ``CHILDREN`` or more, which a
       9-bit index cannot carry at 512 children.
   * - top ``u_slice2`` ``parent_age != 3'd7`` stuck at 1 for parent 4
     - The age of the parent wraps from 7 to 0 at its eighth boundary without
       an access, which the burst of eight boundaries causes. When its next
       access comes at a lower tick count than its stamp, the elapsed time
       wraps as well and the pool comes out full, as without the mutant, and
       the hand-made copy passes every run. A probe would need the parent's
       last write just after one boundary and its next access well after the
       eighth.

Release 1.2 draw of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gated SRAM clocks add a gate, its enable and a test enable to every RAM
wrapper, and the superset enables to ``u_issue``. The draw comes from the text
of each expression, so the new wrapper text moved part of it. On the gated
RTL the mutant check caught 27 of 30 over all modules and 20 of 20 in control
logic (power-1). Four of the new draws lie in the wrappers (an address bit at
``raddr_in``, a write data bit at ``wd_in`` and at ``wdata_in``, and the gated
clock of parent configuration bank 1 inverted at its macro pin), and the
bench catches all four. The survivors are slice 4, the ``state == RESPOND``
mutant and slice 16 of the table above, for the reasons given there. The
parent map's clock pin mutant is no longer drawn.

At the top, sign-off draws in the same way and caught 26 of 30 and 16 of 20 on
the frozen top and on the ECO (release-1-2), the bars. Mutant top 17 now lies
in the new text: the test enable of the configuration gate of child bank 3 of
``u_slice6`` stuck at 1. The gate then opens in every cycle, and the macro's
own enable still selects the cycles that read or write, so only the clock pin
of an idle RAM changes. Sign-off sets such a mutant aside when its analysis
finishes, but on the top it ran out of memory (yosys killed), so the mutant
counts as a survivor. Top 19, 20, 28, 90, 91, 106 and 109 are those of the
table above.

A trial that also gated the age flops, one gate a bank, caught 25 of 30
(power-1). Its two new survivors were the test enable of the gate of child
age bank 3 inverted and ``parent_write_index[6]`` stuck at 1 in the enable of
parent age bank 1. Both only add clock edges to flops that keep their value,
and the check could not prove them equivalent, since its prover cannot model
the age arrays once their clocks are gated. The ages keep their free clock
(see the Power section of the specification).

Release 1.3 draw of the metal-only slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only slice is drawn on its patched RTL with the patched bench
(release-1-3, and in CI). The check caught 27 of 30 over all modules and 20 of
20 in control logic, with the three survivors of the base slice (slice 4, the
``state == RESPOND`` mutant and slice 16 above). None of the 50 draws fell on
the ``yellow_drop`` lines, so the new text is covered by the directed checks,
which were seen to fail on the two faults of the ``yellow_drop`` checks, and by
the review's checks (``make metal-review``, record metal-review-1). The base
slice, whose RTL is locked again, caught the same 27 of 30 and 20 of 20. On
both tops the check caught 26 of 30 and 16 of 20 with the survivors of release
1.2 (top 17, 19, 20, 28, 90, 91, 106 and 109).

Netlist simulation
------------------

Two checks run a netlist of either level in the four-state simulator, from X,
with the kit's cell models and no timing. The netlist is written from the
layout database of a stage (``3_place`` by default, ``6_final`` in ``make
signoff``), and the top's netlist is simulated with the slice's netlist in all
eight slices. The kit has models of the RVT cells only, so the simulated copy
names LVT and SLVT cells as RVT, which have the same function. Every input
that the check does not drive is held at 0.

::

   make scan-shift LEVEL=policer_slice
   make reset-sim LEVEL=policer_top NETSIM_STAGE=6_final

Each run prints a PASS or FAIL line for every chain or check, and fails when
an input is missing.

Scan shift. Chain lengths come from ``scan_chains.tsv`` of each level. Chain
``k`` of slice ``s`` is chain ``4s+k`` of the top, and chains 32 to 35 are the
top's own. The number of flops in each netlist must equal the number of
recorded chain stages. With ``scan_en`` at 1 and a 10 ns clock, every chain of
the level is shifted at once for three times the longest chain, with a single
one in a cycle of its own for each chain, then alternating bits, then a hashed
sequence. Each stage inverts, so ``scan_out`` must carry the input of ``L``
cycles earlier, inverted when ``L`` is odd. The check failed as it should on
copies with a scan input tied off, two stages swapped, and chain lengths
recorded one off.

Reset. ``rst_n`` is low for the first 16 rising edges with the clock at 889 ps
and every input at rest, and outputs are sampled at each falling edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``known_controls``
     - From 2 cycles after the first reset cycle at the top (4 at the slice,
       whose reset passes three registers), every ready and valid output,
       ``cfg_out_last``, ``init_done`` and ``ring_out_kind`` is 0 or 1.
   * - ``quiet_at_rest``
     - No verdict, response word or ring message appears.
   * - ``ready_together``
     - The ready outputs are low until they all rise in the same cycle.
   * - ``ready_rise``
     - They rise 128 to 160 cycles after the release.
   * - ``ready_held``
     - They stay high for the 64 cycles that follow.
   * - ``init_done_first``
     - At the slice, ``init_done`` rises one cycle before ``desc_ready``.

Other outputs are defined only while their valid is high and are not checked.
The reset check failed on the placed slice, where ``ring_out_kind`` had no
reset, and on a copy with the reset of ``init_done`` removed. Reset is applied
only from X at time 0 here; resets in mid-traffic are covered by the bench's
``reset`` run on the RTL and by the gate-level runs of sign-off.

SRAM clock gates
----------------

``make gating`` checks the 18 SRAM clock gates of release 1.2 beside the
testbench, in six parts, and ``make gating-failures`` runs each part on a bad
input (a copy of the RTL or of the routed netlist with one gate or enable
spoiled) and fails unless that part fails.

.. list-table::
   :header-rows: 1

   * - Part
     - What it checks
   * - ``gating-formal``
     - proof that every macro enable implies its gate's enable, and that each
       write gate's enable equals the write enable, under any inputs
   * - ``gating-sizes``
     - the same proof at 256 and 1,024 children
   * - ``gating-slice``
     - a slice testbench against a copy whose gates stay open: reads and
       writes of one bank in one edge, the init sweep, resets in mid-access
       and ring accesses beside descriptors of the same bank
   * - ``gating-bench``
     - the twelve runs of the testbench with checkers bound into the RAM
       wrappers: no macro access on a closed gate
   * - ``gating-timing``
     - clock-gating setup and hold of every gate on the routed slice at SS
       and FF
   * - ``gating-scan``
     - the routed slice's gated pins in shift (all open) and in capture
       (following their enables)

The review of the gates (G-1 to G-10 of the design review) made these checks
and ran them all (gating-review-1). From release 1.3 ``make gating`` is a step
of ``make signoff`` on the base slice.

``yellow_drop`` checks
----------------------

Release 1.3 gives bit 2 of the child configuration word its function (see the
revision 1.3 section of the interface specification). The model patch
(``eco/yellow_drop_model.patch``) follows the new action rule, and the
testbench patch (``eco/yellow_drop_tb.patch``) adds directed checks to the
``config`` run and a count to every run. Both apply after the read-and-clear
patches, so the bench of ``policer_slice_eco`` and of ``policer_top_eco`` is
the locked bench with both changes, in twelve runs.

The locked bench already sets bits 3:0 of its children at random, so with the
patched model every combination of ``color_aware``, ``red_mark`` and
``yellow_drop`` is met at random in every run that configures children. At
the end of ``config``, children 40 to 47 take the eight combinations of bits 0
to 2 (bit 3 at random), each with a committed burst of two 100-byte frames, a
peak burst of four, rates of one unit a tick and no loan. For each precolor 0
to 3, on all eight pipes, the children are written again and each gets six
frames, sent in turn, so that a color-blind child sees two green, two yellow
and two red. Each verdict is checked against the model, and the green,
yellow, red and dropped counters of each pipe, zeroed first, are read back and
compared with counts worked out from the rule.

.. list-table::
   :header-rows: 1

   * - Precolor
     - Green, yellow, red, dropped per pipe
   * - 0
     - 16, 16, 16, 20
   * - 1
     - 8, 24, 16, 24
   * - 2 and 3
     - 8, 8, 32, 28

Every run prints a line such as ``- yellow_drop: 2045 verdicts dropped by
yellow_drop (811 yellow, 1234 red with red_mark)``, counted by the model: the
verdicts that the bit alone turned into drops. ``rates`` and ``ages`` set every
child's flags to 0 and count none.

The checks were seen to fail twice on scratch copies of the patched RTL: with
the bit ignored (10 of the 12 runs fail, the directed check with 416 verdict
and 32 counter mismatches) and with ``red_mark`` kept ahead of ``yellow_drop``
for red, the fault S-1 of the design review (10 runs fail, 192 red verdicts
marked where the rule drops them).

Release 1.4: the 1.25 GHz grade
-------------------------------

The grade's RTL keeps every cycle of the release 1.3 die with both of its
patches, and the locked testbench, which holds the latency at 10 cycles, runs
on it unchanged. Because that bench misses about one single-bit change in ten,
three checks of the project's own stand beside it, all in ``make signoff`` and
in CI.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Seen to fail on
   * - ``lockstep``
     - release 1.3's RTL with both patches (``tests/lockstep/reference``,
       written from commit 4b08e05 by ``make_reference.py`` with every module
       renamed ``ref_``) beside ``rtl/`` in one testbench, on the same random
       descriptors on all eight pipes, configuration packets from the
       interface specification, back-pressure on ``cfg_out_ready`` and resets
       at random times, also inside a packet. Every output of both tops is
       compared in every cycle after reset. Eight seeds of 500,000 cycles, with
       a floor of at least 100 verdicts of every color and action, 10
       responses of every status and 3 resets.
     - ``lockstep-failures``: the meter's borrow flipped for one length in
       256, a read-and-clear that loses the verdict of its own cycle and
       release 1.0's read at a counter wrap, each named at its first differing
       port, a run too short for the floor and a run cut by its time limit
   * - ``lockstep-equiv``
     - each unit synthesized from ``rtl/`` and proved equal to the reference
       unit, the SRAMs compared at their pins: 21 of the 22 units below the
       tops. The slice's ring is left to the lockstep bench, since its request
       register follows the ring while idle (commit 99a6831), which changes
       the unit's outputs in idle cycles that the slice never reads.
     - the planted meter difference, which fails its proof
   * - ``rates``
     - ``tests/rates/rates_tb.sv``, written from the interface specification
       at the ports of ``policer_top`` with a period of exactly 0.8 ns. All
       eight pipes are loaded in one run at ticks of 391 and 466 cycles, each
       slice with a 10 Mb/s child on a mantissa below 128 and a 700 Gb/s
       child, sent in turn on its pipe, each drained first and measured over
       1,000 ticks between two reads of the pipe's green-bytes counter. Pipe 3
       also carries a child from a full bucket: a 10 ms burst at 700 Gb/s at
       tick 391 and the largest burst field at tick 466. The green bytes of
       every child, taken from its verdicts at the pins, must lie within 1% of
       the configured rate times the window, every difference of a pipe's
       counter must equal the green bytes of its children, and each of the
       62 result lines must be present.
     - ``rates-failures``: a tick 5% long, the expected rate computed at the
       reset tick, a burst mantissa 10% short, a cut run, a killed simulator,
       and the fast child of slice 5 written 11 mantissa steps (about 5%)
       short, which must fail that child's rate line and no other line

The lockstep bench writes configuration words with bits that the interface
gives no function: bit 3 of the child word, which hosts must write as 0, bits
3:0 of the parent word and the unused bits above each table's fields. Both RTLs
must store and ignore them alike, so these writes make the comparison stronger
than a host's traffic would, and they stay.

The rates came out within 0.2% on every pipe at both ticks (``make rates`` at
commit e1de58a on the frozen RTL):

.. list-table::
   :header-rows: 1

   * - Tick
     - Child
     - Setting
     - Configured
     - Measured on pipes 0 to 7
   * - 391
     - 10 Mb/s
     - m 100, e 0
     - 9.9904 Mb/s
     - 9.9743 Mb/s (-0.161%) on every pipe
   * - 391
     - 700 Gb/s
     - m 214, e 15
     - 700.563 Gb/s
     - 700.660 to 700.890 Gb/s (+0.014% to +0.047%)
   * - 466
     - 10 Mb/s
     - m 119, e 0
     - 9.9752 Mb/s
     - 9.9785 Mb/s (+0.033%) on every pipe
   * - 466
     - 700 Gb/s
     - m 255, e 15
     - 700.429 Gb/s
     - 700.296 to 700.875 Gb/s (-0.019% to +0.064%)

At tick 391 the slow child's window holds about 390 green bytes, and one
1-byte frame is 0.26% of it. With a single loaded child, before all pipes were
loaded, the same child gave +0.095% (rtl-freeze-1-4).

The 10 ms burst at tick 391 (6,848,512 units, m 209 at e 15) gave 901,998,831
green bytes against 902,001,360, and the largest field at tick 466 (8,355,840
units) 1,100,511,642 against 1,100,521,899. At tick 466, 700 Gb/s already
takes the largest rate setting, so a child committed at 700 Gb/s can have no
higher peak rate there.

The mutant check draws anew on the grade's RTL. On the slice it caught 27 of
30 over all modules and 20 of 20 in control logic, and on the top 26 of 30 and
16 of 20, with the survivors of release 1.3 on both (slice 4, the ``state ==
RESPOND`` mutant and slice 16, top 17, 19, 20, 28, 90, 91, 106 and 109), for
the reasons given above. Coverage is 99.1% of lines and 98.4% of branches on
the slice and 99.4% and 99.0% on the top (rtl-freeze-1-4).

Not covered: every slice carries the same two rates with the same frame
lengths, the burst is run on pipe 3 only, and neither borrowing nor
color-aware children are exercised in the rates bench. The single-slice bad
case is a wrong configuration written by the bench, not a fault planted in one
slice of the RTL. The lockstep bench runs at 512 children only.

An index error needs a child index of ``CHILDREN`` or more. The descriptor's
child field is 9 bits wide and 512 is a power of two, so every index that can
be sent names a child, and action 3 cannot occur at this size. It is not a gap
of any bench.

Release 1.5: the derivative with 1,024 children
-----------------------------------------------

The derivative's RTL is release 1.4's with the parent map in two SRAM copies
above 512 children (see Revision 1.5 of the specification). The locked
testbench runs on it at 1,024 children, a lockstep simulation holds it to
release 1.4's RTL built at the same size, and the rates testbench checks its
rate range at 889 ps. At 512 children the RTL synthesizes to the netlists of
release 1.4 byte for byte.

Testbench at 1,024 children
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design listings of both derivative levels start every run with
``+children=1024``, and the workload also with ``+map_children=512``. The
workload then rewrites the map of children 0 to 511 alone. Every parent keeps
eight children, four of them under the reset map, and the run keeps its length
(D-2 of the design review).

The configuration run's limit is 40,000 + 44 x (``children`` - 512) cycles
(D-3). Its two probes of the parent map take 40.5 cycles a child, 2 x (4.5 +
2.75 + 5 x 2) + 6, and the measured slope is 40.45. Nothing else in the run
grows with the children. The 44 cycles are those 40.5 and the 9.5% margin that
40,000 cycles leave at 512 children. At 512 the limit stays 40,000, and all
twelve runs are cycle for cycle as before: the logs are identical, with the
figures 1,250.0, 1,109.4 and 10 at 800 ps. The other bounds that depend on the
size already scale with ``children``: the refresh check's ``4 * CHILDREN``
cycles, the forced sweep's window of ``2 * CHILDREN + 200`` cycles after a
boundary in the latency check, and the ages run's limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles at 512
     - Time at 512 (s)
     - Cycles at 1,024
     - Time at 1,024 (s)
   * - ``test=workload``
     - 91,754
     - 2.17
     - 91,780
     - 5.23
   * - ``test=contention``
     - 3,396
     - 0.10
     - 3,396
     - 0.22
   * - ``test=config``
     - 36,527
     - 2.24
     - 57,208
     - 15.24
   * - ``test=borrow``
     - 27,791
     - 1.04
     - 27,791
     - 2.19
   * - ``test=timebase``
     - 10,066
     - 0.31
     - 10,743
     - 0.76
   * - ``test=read_clear``
     - 22,500
     - 0.66
     - 22,500
     - 1.56
   * - ``test=backpressure``
     - 4,883
     - 0.14
     - 4,883
     - 0.33
   * - ``test=packets``
     - 5,991
     - 0.16
     - 5,991
     - 0.38
   * - ``test=reset``
     - 6,964
     - 0.21
     - 6,964
     - 0.47
   * - ``test=rates``
     - 9,096
     - 0.25
     - 9,096
     - 0.62
   * - ``test=random,seed=7``
     - 11,281
     - 0.94
     - 12,667
     - 2.66
   * - ``test=ages``
     - 210,147
     - 5.30
     - 318,642
     - 18.58

The twelve runs take 13.5 s at 512 children and 48.2 s at 1,024 in Verilator,
where the ages and config runs grow with the children. The derivative's
listings allow 60 s. Sign-off's bench and coverage groups pass on
``policer_slice_1024``.

The config run takes 36,527 cycles at 512 children, run at 800 ps on the
present RTL, as the table under Runs now gives. The figure of 29,174 given
there before predated the ``yellow_drop`` checks at the end of the run.

Lockstep at 1,024 children
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Seen to fail on
   * - ``lockstep-1024``
     - release 1.4's RTL at commit 7e1b2cf, built at 1,024 children with its
       parent map in flops, beside the derivative's RTL in the lockstep bench
       of release 1.4. The reference (``tests/lockstep/reference_1024``) is
       written by ``make_reference.py --commit 7e1b2cf --no-patches --prefix
       r14_ --children 1024``. Four seeds of 500,000 cycles, with the options
       below.
     - ``lockstep-1024-failures``: the meter's borrow flipped for one length
       in 256 (first at cycle 5334, port ``verdict5_color``), queued descriptors that
       keep their parent across a map write of their child (cycle 11004,
       ``desc1_ready``), a lookup without the correction of the last map
       write (cycle 6505, ``verdict2_action``), and a run of 2,000 cycles,
       which fails the floor of the stimulus on 22 counts

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``+follow_map``
     - for 48 cycles after the last word of a map write, half the
       descriptors of that pipe go to the written child
   * - ``+quiet_resets``
     - half of the resets at random times wait until the die has been idle
       for 64 cycles, with nothing sent and every verdict and response out,
       and at least one such reset is required
   * - ``+min_accesses=50``
     - a floor of 50 on the completed reads of every slice table, the
       completed writes of tables 0, 2 and 4, the map writes and map reads at
       full load, and the descriptors after a map write of their child
   * - ``+min_upper=10000``
     - a floor of 10,000 descriptors to children 512 to 1,023

The four seeds run side by side in about 20 s each, and both RTLs agree at
every port in every cycle. A seed sends 1.31 to 1.36 M descriptors, 436,000
to 516,000 of them to children 512 to 1,023, and 22,266 to 24,214
configuration packets, with 26 to 32 resets, 80 to 104 map writes and 67 to
100 map reads at full load, and about 3,000 descriptors after a map write of
their child.

The bench knows the cycle in which a map write's last word arrives, not its
issue cycle, and catches the planted lookup fault quickly only with
``+follow_map``. Resets of an idle die occur 3 to 5 times a seed. ``scan_en``
stays 0.

Rates at 889 ps
~~~~~~~~~~~~~~~

``make rates-1024`` runs the rates testbench on the derivative's RTL with a
period of exactly 0.889 ns, at the reset tick of 480 cycles alone. All eight
pipes are loaded in one run, each with a 10 Mb/s and a 600 Gb/s child, one in
each half of the index range, and pipe 3 also carries child 1,023 from a full
bucket of 10 ms. Each of the 32 result lines must be present.

.. list-table::
   :header-rows: 1

   * - Child
     - Setting
     - Configured
     - Measured
   * - 10 Mb/s
     - m 137, e 0
     - 10.0329 Mb/s
     - -0.030%
   * - 600 Gb/s
     - m 250, e 15
     - 599.925 Gb/s
     - -0.012% to +0.054%
   * - burst, child 1,023 on pipe 3
     - m 179, e 15
     - 10.012 ms
     - -0.001%

``make rates-1024-failures`` runs the bad cases, and each fails its own check:

.. list-table::
   :header-rows: 1

   * - Bad case
     - Fails
   * - a tick 5% long
     - ``rate-480-pipe0-slow`` (-4.701%)
   * - the expected rate computed at a tick of 466
     - ``setting-480-slow``
   * - a burst mantissa 10% short
     - ``burst-480`` (-9.787%)
   * - a run cut at 300,000 cycles
     - ``rate-480-pipe7-fast``
   * - a killed simulator
     - ``simulator``
   * - the fast mantissa of pipe 4 written 13 steps short
     - ``rate-480-pipe4-fast`` alone (-5.205%)

SRAM clock gates at 1,024 children
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1024 gating`` (or ``make gating-1024``) runs the six parts of
``make gating`` on ``policer_slice_1024`` with its design listing, its
constraints, the twelve runs of its listing at 0.889 ns and its routed
layout. The slice has 34 gated clock pins: the 30 of the release 1.2 wrappers
of its 20 banks, and a read and a write pin on each copy of the parent map.
The checkers are bound into ``policer_ram_parent_map`` as into the other
wrappers, and a checker tells the second copy by its instance path. On the
1.25 GHz grade ``make gating`` and ``make gating-failures`` give the result
lines of release 1.4.

.. list-table::
   :header-rows: 1

   * - Part
     - At 1,024 children
   * - ``gating-formal``
     - 34 of 34 pins, 35 assertions and 77 covers. The parent map unit is
       proved whole, with both wrappers, the write address, mask and data of
       the sweep and of map writes, and the lookup's correction registers.
       The meter and the ages are cut to free outputs, so the proof holds for
       any value that they give, and the macros are cut to their pins. At 512
       children the map stays cut, because its flop banks are clocked through
       gates of their own, which the proof cannot take as clocks.
   * - ``gating-sizes``
     - 256 and 512 children, with 12 and 18 pins. The 1.25 GHz grade's run at
       1,024 children proves all 34 pins.
   * - ``gating-slice``
     - Both copies are filled with random words before every reset and must
       hold the reset map after every sweep, and equal each other and the
       reference at the end. Map reads and writes are sent beside
       descriptors, so that the lookup copy is read and written at one edge
       (16 times at one word, 8 at two). The second copy never is.
   * - ``gating-bench``
     - the twelve runs with checkers in all five wrappers
   * - ``gating-timing``
     - every gate met, the worst at the lookup copy's read gate, whose enable
       is the ``desc_valid`` pin: 145.2 ps of setup and 50.4 ps of hold at
       SS, and 21.5 ps of hold at FF
   * - ``gating-scan``
     - every pin in 45,604 shift cycles, and each following its gate in
       capture and after reset. The sweep opens 32 pins, all but the map's
       read gates.

``make GRADE=1024 gating-failures`` runs the bad inputs of the 1.25 GHz grade
on the derivative and adds a narrowed read gate of the lookup copy and map
write gates that miss the init sweep, each of which fails the proof, the
slice testbench and the bench. The late enable and the tied test enable are
placed on the map's gates, at the lookup copy's read gate and the second
copy's write gate. All 23 cases fail as required.

The bench holds ``scan_en`` at 0, and the netlist simulation holds
``desc_valid`` and the ring inputs at 0, so the map's read gates are seen
open there only in shift. The hold of the lookup copy's read gate rests on
the slice's minimum input delay of ``desc_valid``, which flat timing checks
at the die.

``make signoff`` runs ``make gating`` on both grades and, with
``GRADE=1024``, ``make gating-failures`` as well.

Mutants and coverage of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check draws anew on each derivative level and holds it to
the bar of release 1.4, 85% over all modules and 70% in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all modules
     - Mutants caught, control logic
     - Coverage, lines and branches
   * - ``policer_slice_1024``
     - 27 of 30
     - 19 of 20
     - 99.2% and 98.5%
   * - ``policer_top_1024``
     - 26 of 30, exactly the bar
     - 16 of 20
     - passes

The slice's figures are those of its first whole sign-off run
(first-pass-1-5). Each survivor below was run in the lockstep bench at 1,024
children, the mutated design beside release 1.4's RTL with every port compared
in every cycle for 500,000 cycles (about 1.3 M descriptors, 23,500 packets and
26 to 32 resets a seed). Each matched in every cycle, where a caught mutant
fails within 1,808 cycles, and no input was found that shows one at the ports.
They have no test and stay listed.

.. list-table::
   :header-rows: 1

   * - Survivors
     - Mutant
     - Why no port shows it
   * - slice 4, top 105
     - ``u_tracker.refresh[1]`` stuck at 0; ``tracker_parent_write`` stuck
       at 1 in ``u_slice5``
     - A refresh in S2 to S5 keeps the write-back that a descriptor of the
       same entry should cancel. The descriptor's own write lands 1 to 4
       cycles later with state read before the refresh's write, and its
       tracker entry holds every reader of that entry, so nothing reads the
       extra write.
   * - slice 8, top 90
     - ``state == RESPOND`` inverted or stuck at 0 in the logic of
       ``ring_out_table`` and ``ring_out_index``
     - The table or index field of a response or of an idle ring output.
       Passing requests take the other branch, downstream slices claim only
       requests, and the top reads neither field of a return.
   * - slice 17, top 29, slice 102
     - a constant bit of a parent age's reset value; the reset of a child's
       age lost
     - The age an entry holds before its first write after reset. The init
       sweep writes its state and configuration as zero, so the refill is 0
       and a full bucket of burst 0 is reached at any age, and every write
       stores a fresh age.
   * - top 10
     - the read gate of child state bank 5 in ``u_slice2`` always open
     - The macro's clock pin while idle. Reads still follow the macro's own
       enable, and ``gating-formal`` proves that every macro enable implies
       its gate's enable.
   * - top 21
     - the read enable of parent state bank 0 in ``u_slice7`` stuck at 1
     - Extra reads change the macro's output in cycles in which nothing uses
       it. S2 reads it only right after a real read.
   * - top 22
     - ``u_slice1.u_init.index[2]`` inverted
     - The sweep visits the rows of each group of eight in another order, with
       address and data from the same index, so it writes the same words in
       its 128 cycles, and no descriptor or map read can reach a slice during
       the sweep.
   * - top 91
     - ``!s2_index_error`` stuck at 1
     - The index error is ``child >= 1024`` on a 10-bit field, which is
       always 0.
   * - top 109
     - ``parent_age[entry] != 3'd7`` stuck at 1, so one parent's age wraps
       from 7 to 0 at an eighth boundary without a write
     - Seen only when a parent crosses eight boundaries unwritten and is next
       read at a tick count above its stamp. The idle refresh writes every
       parent each 256 cycles, so that takes eight boundaries within about
       100 cycles, which the interface rules out (no more than two in any
       2,000 cycles). A check with bursts of eight boundaries fails on the
       mutant, but it breaks that rule, so it is not part of the bench.

Map reads during the init sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice taken alone can accept a map read from the ring during its init sweep.
The read is served from the second copy before the sweep has reached the
word, and returns the word held before the reset, where the flops of release
1.4 return the reset parent. At the die this cannot occur, because
``cfg_in_ready`` waits for the ``init_done`` of every slice, so no request
reaches the ring before every sweep has ended. No check proves that argument.

Parent map unit proof
~~~~~~~~~~~~~~~~~~~~~

The parent map unit now has the inputs of its SRAM copies, which release
1.3's unit lacks. ``make lockstep-equiv`` proves it through a wrapper with
release 1.3's ports (``tests/lockstep/parent_map_unit.sv``) that holds those
inputs at 0. That they reach nothing at 512 children shows in the netlists of
both fast levels, which are byte for byte those of release 1.4.

Not covered: the bench on the netlists of ``policer_top_1024``, and scan in
the bench, since ``scan_en`` stays 0 in every bench run.

Open items
----------

The scan chains are not exercised, since the bench holds ``scan_en`` at 0. A
child index of ``CHILDREN`` or more cannot be sent at 512 children, so the
index error path and counter 7 are only read, never incremented.

The survivors of the derivative's mutant check have no test, since none shows
at the ports under the interface's rules, and the map read during the init
sweep of a slice taken alone is not proved unreachable (see Release 1.5).
