Interface
=========

The policer meters the descriptors of eight ingress pipes. Pipe ``p`` feeds
slice ``p``, and every descriptor gets exactly one verdict on the same pipe, in
descriptor order. Software configures the meters, reads their state and reads
the verdict counters through in-band packets on the configuration stream.

Everything in this document is seen at the ports of ``policer_top``, except
the section on the slice ports, which integration and the slice's own
constraints use. One clock, ``clk``, times every port. A cycle is one period of
``clk``, 800 ps in the ``func`` mode of the 1.25 GHz grade (release 1.4) and
889 ps in release 1.3.

Sizing
------

The package ``policer_pkg`` sets ``CHILDREN``, the number of children in each
slice. It is a multiple of 128 from 256 to 1,024. This design uses 512, and
the derivative of release 1.5 uses 1,024. The child index width is
``C = ceil(log2(CHILDREN))``, 9 bits at 512 and 10 bits at 1,024. Each slice
has 128 parents, whatever ``CHILDREN`` is.

Ports of policer_top
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - reset, active low, sampled on ``clk``
   * - ``desc<p>_valid``
     - in
     - 1
     - descriptor valid on pipe ``p`` (0 to 7)
   * - ``desc<p>_child``
     - in
     - C
     - child index
   * - ``desc<p>_length``
     - in
     - 14
     - frame length in bytes (0 to 16,383)
   * - ``desc<p>_color``
     - in
     - 2
     - precolor
   * - ``desc<p>_ready``
     - out
     - 1
     - pipe ``p`` may send in the next cycle
   * - ``verdict<p>_valid``
     - out
     - 1
     - verdict valid on pipe ``p``
   * - ``verdict<p>_color``
     - out
     - 2
     - color of the frame
   * - ``verdict<p>_action``
     - out
     - 2
     - action for the frame
   * - ``cfg_in_valid``
     - in
     - 1
     - configuration word valid
   * - ``cfg_in_data``
     - in
     - 32
     - configuration word
   * - ``cfg_in_last``
     - in
     - 1
     - last word of a request packet
   * - ``cfg_in_ready``
     - out
     - 1
     - the policer takes a word in this cycle
   * - ``cfg_out_valid``
     - out
     - 1
     - response word valid
   * - ``cfg_out_data``
     - out
     - 32
     - response word
   * - ``cfg_out_last``
     - out
     - 1
     - last word of a response packet
   * - ``cfg_out_ready``
     - in
     - 1
     - software takes the response word in this cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs

Pipes 0 to 3 enter on the west edge and pipes 4 to 7 on the east edge. The
configuration ports, ``clk``, ``rst_n`` and the scan ports are on the north
edge, near its middle.

Encodings
---------

.. list-table::
   :header-rows: 1

   * - Code
     - Color
     - Action
   * - 0
     - green
     - pass
   * - 1
     - yellow
     - mark
   * - 2
     - red
     - drop
   * - 3
     - red (as a precolor)
     - drop, child index out of range

Descriptor transfer
-------------------

A descriptor transfers in every cycle in which ``desc<p>_valid`` is high. The
pipe may raise ``desc<p>_valid`` in a cycle only if ``desc<p>_ready`` was high
in the cycle before. ``desc<p>_ready`` therefore promises room for one more
descriptor, and the slice's input queue of 8 entries holds every descriptor
that can still arrive after the slice has decided to lower it.

The round trip of the ready signal spans five registers and pins whose
descriptors the slice has committed to take but not yet queued: the pin, the
top's input register, the slice's pin register, the slice's ready register and
the top's output register. The slice lowers ready when its queued entries plus
the descriptors that it may still receive reach 8, which with all five in
flight is 3 queued entries or more. A pipe that stops at ready low therefore
never overflows the queue. A descriptor offered without a preceding ready is a protocol
violation, and its outcome is undefined.

``desc<p>_ready`` is low during reset and until the slice's init sweep ends.
It also falls while a parent map read of that slice is served, because the
read uses the slice's parent lookup in a cycle without an arriving descriptor.
That cycle comes only after the descriptors that ready has already admitted,
so ready is low for 2 cycles on an idle pipe and for up to 6 cycles when
descriptors arrive back to back. A parent map write needs no lookup cycle.

Verdicts
--------

The verdict of each descriptor appears on its pipe for exactly one cycle with
``verdict<p>_valid`` high. Verdicts keep descriptor order on each pipe. Without
contention a verdict appears 10 cycles after its descriptor: a descriptor valid
at the pins in cycle ``t`` has its verdict valid at the pins in cycle ``t+10``.
The design meets the specification's bound of 11 cycles with one cycle to
spare. Contention on a child or parent delays a descriptor by up to five cycles
for each older descriptor or configuration write in conflict. A configuration
access that takes the slot ahead of it delays it by one cycle, and one that is
held after it has waited 8 cycles stops it for up to 12 cycles more (see the
ordering section). The descriptors behind a delayed one wait in order.

A forced refresh also delays descriptors. A refresh sweep is forced once it has
seen two boundaries of the tick counter. Boundaries are 65,536 ticks apart
(25.2 ms at the reset tick, 20.5 ms at a tick of 391 cycles), so this needs
about 20 to 25 ms of load without idle slots, or software that shortens the
tick or writes the tick counter. While a sweep is forced, a refresh takes the
slot ahead of the descriptor at the head of the queue in at most every other
cycle, and a refresh that is held by a conflict stops descriptors until it
issues, for at most five cycles.

The descriptor is metered at the time base value of cycle ``v-7``, where ``v``
is the cycle in which its verdict is valid at the pins (see the time base
section). A verdict has no other dependence on cycle timing.

A child index of ``CHILDREN`` or more (possible only when ``CHILDREN`` is not
a power of two) gets color red and action 3. It touches no state and counts as
an index error.

Units and time
--------------

The base unit of credit is 1/256 of a byte. The time base counts ticks, and a
tick is ``tick_cycles`` cycles (480 after reset, 384 ns at 800 ps).

A rate or size field of 12 bits holds a mantissa ``m`` (bits 11:4) and an
exponent ``e`` (bits 3:0).

* A rate field gives ``m`` credit units a tick, where the bucket's unit is
  ``2^e`` base units. The rate is ``m * 2^(e-8)`` bytes a tick.
* Each bucket counts in the unit of its own rate: the committed bucket in the
  unit of the committed rate, the peak bucket in the unit of the peak rate, and
  a parent pool in the unit of the parent's rate.
* A burst or lending limit field gives ``m * 2^e`` units of its bucket.

At the reset tick, ``m`` from 128 to 255 sets every rate from 10.4 Mb/s to
680 Gb/s within 0.4%. Revision 1.4 gives the ticks that reach 10 Mb/s to
700 Gb/s and shows that a burst of 10 ms at any rate fits the 23-bit
magnitude of the committed balance.

The refill of a bucket is the elapsed time in ticks times ``m``, added exactly,
and the bucket is then clamped at its burst. A frame of ``L`` bytes costs

::

   cost = floor((L * 256 + r) / 2^e)

units of a bucket with exponent ``e``, where ``r`` is the low ``e`` bits of the
slice's dither register (``r = 0`` for ``e = 0``). For ``e`` up to 8 the cost is
exact. For larger exponents the mean cost over many frames equals the frame's
length, so a child that sends at its rate is not overcharged.

The dither register is a 16-bit Galois LFSR. It is ``0xACE1`` after reset, and
advances once for each descriptor with a valid child index, in descriptor
order, after that descriptor has used it::

   next = (state >> 1) ^ (state[0] ? 0xB400 : 0)

Each slice has its own register. The n-th descriptor after reset with a valid
index (counting from 0) uses the state reached after n advances. Refreshes,
configuration accesses and index errors do not advance it.

Metering
--------

Each child has a committed balance ``CB`` (signed, 24 bits), peak tokens
``PT`` (24 bits), a committed rate and burst, a peak rate and burst, a lending
limit ``LL``, two flags and a parent. Each parent has pool tokens ``PP`` (32
bits), a rate and a burst. A descriptor of child ``c`` with length ``L`` and
precolor ``pc`` is metered as follows, at its metering time.

1. ``CB``, ``PT`` and the pool ``PP`` of the child's parent are refilled and
   clamped at their bursts (``CB`` at the committed burst, ``PT`` at the peak
   burst, ``PP`` at the parent burst).
2. The costs ``FC`` (committed unit), ``FP`` (peak unit) are computed from
   ``L``.
3. The color is chosen:

   * Color-blind child, or color-aware child with a green precolor: red if
     ``PT < FP``; green if ``CB >= FC``; green with a borrow if the borrow
     rule below allows it; yellow otherwise.
   * Color-aware child, yellow precolor: red if ``PT < FP``, else yellow.
   * Color-aware child, red precolor (2 or 3): red.

4. Tokens are taken: green takes ``FC`` from ``CB`` and ``FP`` from ``PT``;
   yellow takes ``FP`` from ``PT``; red takes nothing.
5. The action follows the color: green passes, yellow marks, red drops, or
   marks if the child's flag ``red_mark`` is set. From revision 1.3 a child
   with ``yellow_drop`` set drops yellow and red (see revision 1.3).

Borrow rule. Let the loan be ``max(0, -CB)``. A green candidate whose ``CB`` is
below ``FC`` may borrow if the new balance ``CB - FC`` is at least ``-LL``, and
the pool holds the increase of the loan converted to the pool's unit::

   increase = max(0, -(CB - FC)) - max(0, -CB)
   debit    = floor((increase * 2^ce + r) / 2^pe)

where ``ce`` is the committed rate's exponent, ``pe`` the parent rate's
exponent and ``r`` the low ``pe`` bits of the dither register (exact when ``pe``
is at most ``ce``). The borrow is allowed when ``debit <= PP``. It then takes
``debit`` from ``PP``. A child repays its loan only from its own refill, which
raises ``CB`` towards zero and beyond. Repayment never credits the pool, which
refills only at the parent's own rate. The lending limit therefore bounds what
a child owes at any time, and a loan of ``LL`` units is the most that one
child can take from its siblings.

A zero-length frame costs nothing, so it is green, or on a color-aware child
yellow or red as its precolor says.

The metering is exact as long as no entry goes more than six boundaries of the
tick counter without an access. The slice's refresh engine guarantees this, so
the outcome of every descriptor depends only on the sequence of descriptors,
their metering times, the configuration and the dither.

Reset and initial state
-----------------------

``rst_n`` low for at least 16 consecutive cycles resets the whole policer. A
shorter pulse has no defined effect. During reset and after it:

* ``desc<p>_ready`` and ``cfg_in_ready`` are low within 2 cycles of the first
  cycle in which ``rst_n`` is low, and stay low until every slice has finished
  its init sweep after the release. They rise in cycle ``r+136``, where ``r``
  is the first cycle in which ``rst_n`` is high.
* Verdicts and response words can still appear in the first two cycles of
  reset. No verdict and no response word appears at the pins from 2 cycles
  after the first cycle of reset until the release. Every descriptor without a
  verdict by then, and every request whose response has not fully moved by
  then, is discarded.
* After the sweep every child and parent configuration is zero (rates, bursts
  and lending limits 0), every bucket is full at its zero burst, the parent map
  sends child ``c`` to parent ``c mod 128``, the counters are zero, the time
  base counter is 0 and ``tick_cycles`` is 480. An unconfigured child therefore
  drops every frame of nonzero length.
* The ready outputs rise together when the sweep ends. A word is taken from
  cycle ``r+136``, in which ``cfg_in_ready`` is first high, and a descriptor
  may be sent from ``r+137``.

A configuration write of a child resets its state to full buckets at the new
bursts and a zero loan. A configuration write of a parent resets its pool to
full at the new burst. A bucket is therefore never read in another unit than
the one it was filled in.

Configuration stream
--------------------

A word moves on ``cfg_in`` in each cycle in which ``cfg_in_valid`` and
``cfg_in_ready`` are both high, and on ``cfg_out`` in each cycle in which
``cfg_out_valid`` and ``cfg_out_ready`` are both high. ``cfg_out_valid``,
``cfg_out_data`` and ``cfg_out_last`` hold their values until the word moves.
``cfg_out_ready`` acts in the same cycle, with no register of its own.

The policer handles one request at a time. ``cfg_in_ready`` is low from the
second cycle after the last word of a request, and rises in the second cycle
after the last word of its response has moved, or in the third when a word was
held. A word taken in the cycle between is held and handled after that
response. Requests for the top registers and malformed requests are answered
3 cycles after the last word, and unclaimed requests 13 cycles after it.

Request packets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
   * - 31:30
     - opcode: 0 read, 1 write, 2 and 3 malformed (2 is also the read-and-clear
       of release 1.1)
   * - 29:26
     - target: 0 to 7 slice, 8 top registers, 9 to 15 nobody
   * - 25:22
     - table
   * - 21:16
     - ignored
   * - 15:0
     - index

A read is the header alone, with ``cfg_in_last`` high. A write is the header
followed by the data words ``data[63:32]`` and ``data[31:0]``, with
``cfg_in_last`` on the third word. A packet of another length, or with opcode 2
or 3, is malformed: its words are taken up to and including the one with
``cfg_in_last`` and it is answered with status 3, whatever its target.
In release 1.1 a packet of one word with opcode 2, target 8 and table 1 is not
malformed but a read-and-clear of a counter (see the revision 1.1 section).

Response packets
~~~~~~~~~~~~~~~~

Every request packet gets exactly one response packet, in request order.

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
   * - 31:30
     - opcode of the request
   * - 29:26
     - target of the request
   * - 25:22
     - table of the request
   * - 21:20
     - status: 0 done, 1 unclaimed, 2 bad table or index, 3 malformed
   * - 19:16
     - 0
   * - 15:0
     - index of the request

A read that is done is answered with the header and the data words
``data[63:32]`` and ``data[31:0]``. In release 1.1 a read-and-clear that is done
is answered in the same way, with two data words. Every other response is the
header alone. ``cfg_out_last`` marks the last word. A malformed request echoes
the fields of its first word.

Slice tables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Name
     - Index
     - Access
     - Data
   * - 0
     - child configuration
     - 0 to ``CHILDREN-1``
     - read, write
     - see below
   * - 1
     - child state
     - 0 to ``CHILDREN-1``
     - read
     - see below
   * - 2
     - parent configuration
     - 0 to 127
     - read, write
     - bits 27:0
   * - 3
     - parent state
     - 0 to 127
     - read
     - see below
   * - 4
     - parent map
     - 0 to ``CHILDREN-1``
     - read, write
     - bits 6:0, the parent of the child

A write to a read-only table, an unknown table or an index out of range is
answered with status 2 and changes nothing. Bits of the data above a table's
width are ignored on a write and read as 0.

.. list-table:: Child configuration word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:52
     - committed rate
   * - 51:40
     - peak rate
   * - 39:28
     - committed burst
   * - 27:16
     - peak burst
   * - 15:4
     - lending limit, in committed units
   * - 3
     - stored, no function
   * - 2
     - ``yellow_drop`` (revision 1.3): yellow and red frames are dropped;
       stored with no function up to revision 1.2
   * - 1
     - ``red_mark``: red frames are marked, not dropped, while
       ``yellow_drop`` is 0
   * - 0
     - ``color_aware``: the precolor is used

.. list-table:: Child state word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:40
     - committed balance ``CB``, two's complement
   * - 39:16
     - peak tokens ``PT``
   * - 15:0
     - timestamp, the metering time of the last write

.. list-table:: Parent configuration word
   :header-rows: 1

   * - Bits
     - Field
   * - 27:16
     - rate
   * - 15:4
     - burst
   * - 3:0
     - stored, no function

.. list-table:: Parent state word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - pool tokens ``PP``
   * - 31:16
     - timestamp
   * - 15:0
     - 0

A state read returns the word as stored at its last write, before any refill.
The slice refreshes every entry in idle cycles, which stores the same balance
refilled to a later time, so two reads of an idle entry can differ while
describing the same bucket. An entry that has not been written since the init
sweep reads as 0 and counts as full.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Index
     - Register
     - Access
     - Width
   * - 0
     - 0
     - ``tick_cycles``, cycles a tick (0 counts as 1)
     - read, write
     - 16
   * - 0
     - 1
     - tick counter
     - read, write
     - 16
   * - 1
     - ``8p + k``
     - counter ``k`` of pipe ``p``
     - read, write, and in release 1.1 read-and-clear
     - 40 or 48

.. list-table:: Counters of each pipe
   :header-rows: 1

   * - k
     - Counter
     - Width
   * - 0
     - green frames
     - 40
   * - 1
     - yellow frames
     - 40
   * - 2
     - red frames
     - 40
   * - 3
     - green bytes
     - 48
   * - 4
     - yellow bytes
     - 48
   * - 5
     - red bytes
     - 48
   * - 6
     - dropped frames (action 2 or 3)
     - 40
   * - 7
     - index errors
     - 40

A verdict is counted in the cycle in which it is valid at the pins. A counter
read returns every verdict of the cycles before the one in which the response
header is first valid, and none from that cycle on. A counter write sets the
counter in the cycle in which its response header is first valid. Verdicts of
the cycles before are lost, and a verdict of that cycle is added to the written
value.
Counters wrap at their width.

Time base
~~~~~~~~~

The time base holds a divider and the 16-bit tick counter. The divider counts
cycles from 0 and, in the cycle after it reaches ``tick_cycles - 1``, returns
to 0 while the tick counter adds 1. Both are 0 in the first cycle after reset
(the first cycle in which ``rst_n`` is high).

A write to ``tick_cycles`` or to the tick counter takes effect in the cycle in
which its response header is first valid at ``cfg_out``. In that cycle the
register holds the written value and the divider is 0. A write of
``tick_cycles`` does not cancel the step of a tick that ended in the cycle
before. A read of any top register returns its value in the cycle in which the
response header is first valid.

A boundary is a cycle in which bit 15 of the tick counter falls, which the
natural wrap from 0xFFFF to 0 and a write that clears bit 15 both cause. The
meters stay exact when software writes the tick counter only forward, or while
every bucket is full, and causes no more than two boundaries in any 2,000
cycles, so that a forced sweep can end between them.

Ordering
--------

Descriptors, configuration accesses and refreshes of a slice share one issue
slot, and one access a cycle enters the slice's pipeline. A descriptor is
metered in its issue cycle, which is cycle ``v-7`` of its verdict. A slice
access (a read or write of a slice table) takes effect in its own issue cycle,
which lies after the last word of the request and before its response header.
Its place in that window is free, and the rules below hold for every place.
The run named for each rule is the testbench run (``tb/runs.txt``) that
checks it.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Requests that meet
     - Outcome
     - Run
   * - Two descriptors of one child, or of children of one parent, in one
       slice
     - The older is metered first, and the younger sees its tokens taken. The
       younger is held as stated under verdicts, so one child runs at one
       descriptor in six cycles.
     - ``contention``
   * - Descriptors on different pipes
     - They never meet. Each slice has its own children, parents and dither
       register, and each pipe its own counters, so child ``c`` of one pipe is
       not child ``c`` of another. Verdicts of different pipes keep no order
       between them.
     - ``workload``
   * - Descriptors and the input queue
     - A pipe that obeys ``desc<p>_ready`` never overflows the queue (see
       descriptor transfer).
     - ``backpressure``
   * - A child or parent configuration write and descriptors of that entry
     - The order is free within the window. Descriptors metered before the
       write's issue cycle use the old configuration and state, and those
       metered after it the new, so none mixes the two and none uses the new
       one before an older descriptor. A descriptor metered before the last
       word of the request uses the old configuration, and one metered after
       the response header the new.
     - ``config``, ``borrow``
   * - A configuration write that arrives while a descriptor of its entry is
       in the pipeline
     - The write issues only after that descriptor has stored its state, and
       then resets the entry. The first descriptor metered after the write
       finds full buckets at the new bursts, and after a child write also no
       loan, so tokens taken before the write do not count. A descriptor of
       the entry behind the write is held by it as by an older descriptor.
     - ``borrow``
   * - A parent map write and descriptors of that child
     - The write also corrects the parent of every queued descriptor of the
       child, so a descriptor uses the new parent exactly when it is metered
       after the write's issue cycle. A loan of the child stays with the child.
     - ``config``
   * - A parent map read and descriptors of that slice
     - The read returns the last value written to the entry. It lowers
       ``desc<p>_ready`` as stated under descriptor transfer, and it takes no
       issue slot.
     - ``config``, ``packets`` for the value. The time ready is low is not
       covered by a run.
   * - A state read and descriptors, refreshes or configuration writes of that
       entry
     - The read returns the word stored in its issue cycle, never a partial
       update. It holds the result of every access that issued before that
       cycle and of none after it, so it includes every descriptor metered
       before the last word of the request and none metered after the
       response header.
     - ``borrow``, ``config``, ``ages``
   * - A configuration read after a write of the same entry
     - The read returns the written value.
     - ``packets``
   * - A slice access and the descriptors of that slice
     - The access takes the slot when the slice's queue is empty, and ahead
       of the queue once it has waited 8 cycles. It waits for a forced refresh
       that takes or holds the slot and, unless it is a parent map write, for
       the accesses of its entry in flight. Once it has waited 8 cycles, that
       wait is at most 12 cycles and no descriptor issues during it. The
       response header is first valid 17 cycles after the last word of the
       request when nothing delays the access, and at most 36 cycles after it.
       A parent map read is answered after 17 to 21 cycles. An access refused
       with status 2 takes no issue slot and is answered 15 cycles after the
       last word. A request whose last word was held counts from the cycle
       after the earlier response's last word has moved.
     - ``backpressure``, which sees 24 to 31 cycles behind a full queue. The
       bound of 36 cycles is not covered by a run.
   * - A refresh and descriptors of the same child or parent
     - A refresh never changes a verdict and, outside a forced sweep, never
       delays a descriptor. A descriptor that issues while a refresh of its
       entry is in flight replaces that refresh's write, which gives the same
       state.
     - ``ages``, ``contention``
   * - A forced refresh and descriptors
     - The refresh takes the slot first, with the delays stated under
       verdicts.
     - ``ages``, ``timebase``
   * - A refresh and a slice access of the same entry
     - A state read may return a word that a refresh stored after the last
       descriptor of the entry. It describes the same bucket (see slice
       tables). A forced refresh takes the slot ahead of the access, within
       the bound of 36 cycles.
     - ``ages``, ``timebase`` for the read. The delay by a forced refresh is
       not covered by a run.
   * - A counter read or write and verdicts of the same pipe
     - As stated under top registers, exact to the cycle.
     - ``counters`` in release 1.0, ``read_clear`` in release 1.1
   * - A time base write and a tick step, or descriptors in the pipeline
     - As stated under time base. A descriptor whose cycle ``v-7`` is at or
       after the first cycle of the write's response header is metered at a
       time counted from the written value.
     - ``timebase``
   * - A tick counter boundary inside the slice pipeline
     - Not lost. An entry written after the boundary counts it from the time
       its descriptor was metered.
     - ``timebase``, ``ages``
   * - Reset and descriptors in flight
     - As stated under reset and initial state.
     - ``reset``
   * - Reset and a configuration request or response
     - A partly sent request is discarded, and so is a request whose response
       has not fully moved, as stated under reset and initial state. Whether
       such a request took effect cannot be seen, because the reset clears
       every table, counter and the time base. A response that reset cuts
       short must be discarded by software. After the sweep the policer takes
       the first word of a new request.
     - ``reset``
   * - The init sweep and descriptors or requests that arrive during it or
       right after it
     - A word offered while ``cfg_in_ready`` is low is not taken, and a
       descriptor offered before ``desc<p>_ready`` is high is a protocol
       violation. A word is taken from cycle ``r+136``, in which
       ``cfg_in_ready`` is first high, and a descriptor may be sent from
       ``r+137``. Both find the state given under reset.
     - ``reset``, which checks the rise of ready within 1,000 cycles and not
       the cycle ``r+136``
   * - Two configuration requests
     - They cannot meet, since one request is handled at a time (see
       configuration stream). Responses come in request order.
     - ``packets``

Revision 1.1: read-and-clear of the counters
--------------------------------------------

Release 1.1 adds one request, which reads a verdict counter and clears it in
the same cycle, so that software can poll the counters without losing the
verdicts that a read followed by a write of zero would lose. Everything else
in this document holds for both releases. From release 1.4 the RTL and the
testbench carry the revision.

Encoding
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - Release 1.0
     - Release 1.1
   * - Opcode 2, target 8, table 1, one word
     - malformed, status 3
     - read-and-clear of counter ``index``
   * - Opcode 2 with another target or table
     - malformed, status 3
     - malformed, status 3
   * - Opcode 2 with two or more words
     - malformed, status 3
     - malformed, status 3
   * - Opcode 3
     - malformed, status 3
     - malformed, status 3

A read-and-clear is a header alone with ``cfg_in_last`` high. It is answered
as a counter read is: the header echoes opcode 2, target 8, table 1 and the
index, with status 0 and the two data words, or with status 2 and no data
words when ``index`` is 64 or more, in which case no counter changes. A
malformed opcode 2 never reaches the ring, so the slices and their ports are
the same in both releases.

Counter rule
~~~~~~~~~~~~

Let ``h`` be the cycle in which the response header of a read-and-clear is
first valid. The data words hold the counter's value in cycle ``h``, which
counts every verdict of the cycles before ``h`` and none from ``h`` on, exactly
as for a read. In cycle ``h`` the counter is also set as a write of zero sets
it, so the verdict of cycle ``h`` is the first one counted in the new value.
Over any sequence of read-and-clears of one counter, the returned values and
the final value therefore add up to the counter's total over the same time,
with no verdict lost or counted twice. Other counters do not change.

A counter's carry from its low 24 bits reaches its high part one cycle later.
In release 1.0 a read of a 40-bit counter in that cycle, right after the
counter wrapped, returns 2 to the 40th instead of 0. Release 1.1 returns 0, as
the counter's width requires, for reads and read-and-clears alike.

Ordering
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Requests that meet
     - Outcome
     - Run
   * - A read-and-clear and a verdict of the same pipe and counter in cycle
       ``h``
     - The verdict is not in the returned value and is the first one in the
       cleared counter.
     - ``read_clear``
   * - A read-and-clear and verdicts of the same counter before ``h``
     - Every one is in the returned value.
     - ``read_clear``
   * - A read-and-clear and verdicts of other counters or pipes
     - They are counted as without the request.
     - ``read_clear``
   * - A read-and-clear and a write of the same counter
     - They cannot meet, since one request is handled at a time. A write that
       follows sets the counter in its own cycle ``h``, and a read-and-clear
       after a write returns the written value plus the verdicts counted
       since.
     - ``read_clear``
   * - Reset in the middle of a read-and-clear
     - As for any request (see reset and initial state): the request is
       discarded and the reset clears every counter, so whether the clear took
       effect cannot be seen.
     - ``reset`` for requests in general, and ``read_clear`` with 9 resets
       that start 1 to 6 cycles after the word of a read-and-clear
   * - A read-and-clear or read and the verdict that wraps the counter
     - As stated under counter rule, also for a header in the cycle after
       the verdict, while the carry is pending.
     - ``read_clear``

Revision 1.3: ``yellow_drop``
-----------------------------

Release 1.3 gives bit 2 of the child configuration word a function. A child
with ``yellow_drop`` set has its yellow verdicts dropped instead of marked. Its
red verdicts are dropped too, whatever ``red_mark`` says, because a child that
drops its yellow frames must never forward its red ones. Color, tokens,
borrow and counters are unchanged: a yellow verdict that is dropped counts as
yellow and as dropped. The init sweep writes the bit as 0, and index errors
keep their own action. From release 1.4 the RTL, the model and the testbench
carry the revision.

.. list-table:: Action by color and flags
   :header-rows: 1

   * - Color
     - ``yellow_drop`` = 0, ``red_mark`` = 0
     - ``yellow_drop`` = 0, ``red_mark`` = 1
     - ``yellow_drop`` = 1
   * - green
     - pass
     - pass
     - pass
   * - yellow
     - mark
     - mark
     - drop
   * - red
     - drop
     - mark
     - drop

The change is incompatible. Up to release 1.2 the bit was stored and read back
with no function, so a host may have kept a tag there, and after the change
every such child drops its yellow frames, which shows only in the dropped
counter. Hosts must write bit 2 as 0 unless they mean to drop. Bit 3 keeps no
function and must also be written as 0.

The bit is read with the rest of the word when a descriptor is metered, so a
configuration write takes effect as any other field does (see ordering): it
waits behind descriptors of its child that are already in the pipeline, and
the descriptors behind it see the new bit.

Revision 1.4: the 1.25 GHz grade
---------------------------------

Release 1.4 runs the policer at 1.25 GHz, so a cycle is 800 ps, while release
1.3 stays at 889 ps. The ports, packets, tables and encodings are those of
release 1.3 with revisions 1.1 and 1.3, and so is every time counted in
cycles. A verdict appears exactly 10 cycles after its descriptor without
contention. What changes is the length of a cycle, and with it that of a tick.

The reset value of ``tick_cycles`` stays 480, which is 384 ns. At that tick
the largest rate field (``m`` = 255, ``e`` = 15, or 32,640 bytes a tick) gives
680 Gb/s, short of a 700 Gb/s pipe. Software that meters such a pipe sets
``tick_cycles`` from 391 to 466, which reaches every rate from 10 Mb/s to
700 Gb/s within 1%. The bounds follow from the rate of a field, ``m * 2^(e-8)``
bytes a tick, with a tick of ``tick_cycles`` x 0.8 ns:

* At 466 cycles (372.8 ns) the largest field gives 32,640 bytes in 372.8 ns,
  about 700 Gb/s. A longer tick does not reach 700 Gb/s.
* At 391 cycles (312.8 ns) a 10 Mb/s child needs about 0.391 bytes a tick,
  ``m`` near 100 at ``e`` = 0. Below 128 the step between mantissas is 1/m,
  and 100 is the smallest mantissa whose step is at most 1%, so a shorter
  tick cannot set 10 Mb/s within 1%.
* At any tick from 391 to 466 the slowest rates take mantissas from 100 to
  127 at exponent 0, and every other rate a normalized mantissa, set within
  0.4%.

.. list-table:: Settings at three ticks
   :header-rows: 1

   * - ``tick_cycles``
     - Tick (ns)
     - Largest field (Gb/s)
     - 10 Mb/s
     - 700 Gb/s
   * - 480 (reset)
     - 384.0
     - 680.0
     - ``m`` = 123, ``e`` = 0
     - not reached
   * - 466
     - 372.8
     - 700.4
     - ``m`` = 119, ``e`` = 0
     - ``m`` = 255, ``e`` = 15
   * - 391
     - 312.8
     - 834.8
     - ``m`` = 100, ``e`` = 0
     - ``m`` = 214, ``e`` = 15

A bucket gains at most 255 of its units a tick. At 391 cycles a burst of
10 ms is 31,969 ticks, or at most 8.15 M units, which the 23-bit magnitude of
the committed balance (8,388,608 units) and the largest burst field
(8,355,840 units) both hold. A burst of 10 ms at 700 Gb/s therefore fits at
every tick of the range. The project's rates testbench (``make rates``)
checks these settings.

Revision 1.5: the derivative with 1,024 children
------------------------------------------------

Release 1.5 adds a derivative for a switch whose pipes carry twice the
tenants, with 1,024 children and 128 parents in each slice, eight 600 Gb/s
pipes and a cycle of 889 ps. Its levels are ``policer_top_1024`` and
``policer_slice_1024``. The ports, packets, tables, encodings and ordering
rules are those of release 1.4, and so is every time counted in cycles. A
verdict appears exactly 10 cycles after its descriptor without contention, and
the ready outputs rise in cycle ``r+136`` after a reset.

``CHILDREN`` is 1,024, which the design listings of both levels set through
the package's macro ``POLICER_CHILDREN``. What differs at the ports follows
from it and from the cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Derivative
   * - Width of ``desc<p>_child`` and of a slice's ``desc_child``
     - 9 bits
     - 10 bits
   * - Index of slice tables 0, 1 and 4
     - 0 to 511
     - 0 to 1,023
   * - Cycle
     - 800 ps
     - 889 ps
   * - Reset tick (480 cycles)
     - 384.0 ns
     - 426.72 ns
   * - Boundaries at the reset tick
     - 25.2 ms apart
     - 28.0 ms apart
   * - Boundaries that software may cause, for exact metering
     - at most two in any 2,000 cycles
     - at most two in any 4,000 cycles

A forced sweep of 1,024 children takes about 2,048 cycles, so software that
writes the tick counter must cause no more than two boundaries in any 4,000
cycles for a forced sweep to end between them, where 2,000 cycles serve at
512 children. The natural boundaries are milliseconds apart.

An index of 1,024 or more to these tables is answered with status 2 and
changes nothing. Every 10-bit child index names a child, so an index error cannot
occur, action 3 never appears and counter 7 changes only by a write, a
read-and-clear or a reset.

The parent map keeps its table access (table 4, bits 6:0, read and write). A
map read lowers ``desc<p>_ready`` as in release 1.4, for 2 cycles on an idle
pipe and for up to 6 cycles behind descriptors sent back to back, takes no
issue slot, and is answered 17 to 21 cycles after the last word of its request,
counted for a held request as the ordering table says. A map write corrects the parent of the child's queued descriptors as before.
The map's two SRAM copies (see Revision 1.5 of the specification) cannot be
seen at the ports.

The rates are those of release 1.3. At the reset tick of 480 cycles
(426.72 ns) a normalized mantissa sets every rate from 10 Mb/s to 600 Gb/s
within 0.4%, so software keeps the reset tick. The largest field (``m`` = 255,
``e`` = 15) gives 611.9 Gb/s. A burst of 10 ms is 23,435 ticks, at most 5.98 M
units, which the committed balance holds. The rates testbench of the
derivative uses these settings:

.. list-table:: Settings at the reset tick, 889 ps
   :header-rows: 1

   * - Child
     - Setting
     - Configured
   * - 10 Mb/s
     - ``m`` = 137, ``e`` = 0
     - 10.0329 Mb/s
   * - 600 Gb/s
     - ``m`` = 250, ``e`` = 15
     - 599.925 Gb/s
   * - Burst of 10 ms at 600 Gb/s
     - ``m`` = 179, ``e`` = 15
     - 10.012 ms

The slices keep the ports listed below, with ``desc_child`` 10 bits wide. In
the derivative the ring inputs get 380 ps inside the slice and the ring outputs
580 ps outside (D-4 of the design review).

Slice ports
-----------

The slices are ``u_slice0`` to ``u_slice7`` of module ``policer_slice``. Every
input but ``clk``, ``scan_en``, ``scan_in`` and the ring inputs is registered
next to its pin, and every output comes straight from a register. A ring input
reaches its registers through logic: ``ring_in_slice`` is compared with the
slice's number to claim a request, and ``ring_in_valid`` selects what the ring
register of the next hop loads, which is why the ring inputs get 360 ps inside
the slice (F-1 of the design review). ``desc_ready`` rises one cycle
after ``init_done``, and the top relies on that gap to raise ``cfg_in_ready``
and the descriptor ready outputs in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - H-tree tap
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset tree, active low
   * - ``slice_id``
     - in
     - 3
     - number of the slice, tied in the top
   * - ``desc_valid``, ``desc_child``, ``desc_length``, ``desc_color``
     - in
     - 1, C, 14, 2
     - descriptor from the top's input station
   * - ``desc_ready``
     - out
     - 1
     - ready to the top's output station
   * - ``init_done``
     - out
     - 1
     - the init sweep has ended
   * - ``verdict_valid``, ``verdict_color``, ``verdict_action``, ``verdict_length``
     - out
     - 1, 2, 2, 14
     - verdict, with the frame length for the byte counters
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 93
     - ring message, see below
   * - ``time_now``
     - in
     - 16
     - tick counter
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the slice's four scan chains

.. list-table:: Ring message
   :header-rows: 1

   * - Field
     - Width
     - Description
   * - ``valid``
     - 1
     - a message is present
   * - ``kind``
     - 1
     - 0 request, 1 response
   * - ``opcode``
     - 2
     - as in the request header
   * - ``slice``
     - 4
     - target
   * - ``table``
     - 4
     - table
   * - ``index``
     - 16
     - index
   * - ``data``
     - 64
     - write data or read data
   * - ``error``
     - 1
     - the access was refused (bad table or index)

The ring runs from the top through the slices in the order 2, 0, 1, 3, 5, 7,
6, 4 and back to the top, one register a hop. A slice passes every message on
unchanged, except a request whose target is its own ``slice_id``, which it
takes. When the access has been done the slice sends a response in place of
the request, with the request's fields, the read data and ``error``. A request
that comes back to the top as a request was unclaimed.

Scan ports of the top connect as ``scan_in[4s+k]`` and ``scan_out[4s+k]`` to
chain ``k`` of slice ``s``, and chains 32 to 35 run through the top's own
registers. Each chain is shifted one bit a cycle while ``scan_en`` is high, and
a scan chain inverts its data (see the test section of the specification).
