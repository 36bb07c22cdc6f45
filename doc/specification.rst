Specification
=============

The policer meters the eight ingress pipes of a 5.6 Tb/s cloud access switch,
700 Gb/s each. Each pipe feeds one slice, a hardened partition placed eight
times around the top logic. A slice accepts one descriptor per cycle and
returns a color and an action for it, in descriptor order. The die is built in
ASAP7 at 1.25 GHz (800 ps) and holds about 198,000 cells and 96 SRAM macros.

This is the 1.25 GHz grade of release 1.4, a new base on all layers with the
function, pins and cycle behaviour of the release 1.3 die. Release 1.3 (commit
4b08e05) stays the 1.125 GHz product and is built at that commit (see
Revision 1.4).

Each child of a slice is a two-rate three-color meter with a committed and a
peak bucket. A child that runs short of committed tokens borrows from its
parent's pool, up to its lending limit. What is seen at the ports, the packet
formats, the tables and the metering arithmetic are given in the Interface
document. This document describes how the design meets it: the slice
pipeline, the top, the floorplan, the clock, power and test.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - module ``policer_top``, signed off as ``policer_top_fast``
   * - Partition
     - module ``policer_slice``, signed off as ``policer_slice_fast``,
       instances ``u_slice0`` to ``u_slice7``
   * - Clock
     - ``clk``, one domain, port and SDC clock
   * - Reset
     - ``rst_n``, active low, synchronous, timed as an input
   * - Modes
     - ``func`` at 800 ps, ``shift`` (scan shift) at 10 ns
   * - Sizing parameter
     - ``CHILDREN`` in ``policer_pkg``, 512 (macro ``POLICER_CHILDREN``)

Rates, units and time
---------------------

The base unit of credit is 1/256 of a byte, and a tick is ``tick_cycles``
cycles, 480 after reset (384 ns). An 8-bit mantissa and a 4-bit exponent set
each rate:

* With the mantissa normalized to 128 to 255, the step between settings is at
  most 1/128, so any rate is set within 0.4%. Below 128 the step is 1/m, which
  stays within 1% down to a mantissa of 100.
* The fastest setting (255, exponent 15) is 32,640 bytes a tick, or 680 Gb/s at
  the reset tick, which is short of a 700 Gb/s pipe. Software therefore sets
  ``tick_cycles`` from 391 to 466, which reaches every rate from 10 Mb/s to 700
  Gb/s within 1%. The reset value stays 480 because the locked testbench reads
  it. Revision 1.4 of the Interface document gives the arithmetic.
* A bucket counts in units of its own rate's least step, so the refill
  (elapsed ticks times mantissa) is an exact integer and nothing is lost at a
  write-back.
* A bucket gains at most 255 of its units a tick, so at the shortest tick of
  the range a burst of 10 ms is at most 8.15 M units. That is within the 23
  magnitude bits of the committed balance (8.39 M) and the largest burst field
  (8.36 M units), so every bucket holds at least 10 ms at its rate.

A frame of ``L`` bytes is ``256 L`` base units. For a bucket whose exponent is
8 or less the conversion to its unit is exact. For larger exponents the unit is
2 to 128 bytes, and rounding up would charge a fast child up to 40% more than
its frames. The cost is therefore truncated after adding a pseudo-random offset
from a 16-bit LFSR, so that the mean charge equals the frame length. The LFSR
advances once for each descriptor in descriptor order, which keeps the outcome
reproducible by the reference model.

The refill uses the elapsed time since the entry's last write. The timestamp in
the state word holds 16 bits of the tick counter, and a 3-bit age in flops
counts the counter's boundaries (bit 15 falling) since that write, so the
elapsed time is exact up to 6 boundaries (393,216 ticks, 151 ms at the reset
tick). Age 7 is reached only after the init sweep and means full buckets.

Borrowing
---------

The committed balance is signed. A green candidate that is short of committed
tokens may take its balance down to minus its lending limit, provided that the
parent pool holds the increase of the loan. The pool is debited by exactly that
increase (converted to the pool's unit), and a child's own refill repays the
loan before its balance grows again. Repayment does not credit the pool, which
refills only at the parent's rate. The lending limit therefore bounds what a
child owes at any time, and a child over its rate cannot drain the pool beyond
its own limit.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Work in the cycle
   * - S0
     - slice pin registers
     - parent index looked up in the parent map
   * - S1
     - input queue, 8 entries with the parent index
     - head chosen, tracker compares child and parent with S2 to S6, SRAM
       addresses driven
   * - S2
     - issue register and SRAM outputs
     - bank select, elapsed time from timestamp, age and ``time_now``
   * - S3
     - elapsed time
     - partial products of elapsed ticks and mantissas
   * - S4
     - products
     - carry-propagate, frame length converted to each bucket's unit
   * - S5
     - credits
     - buckets and pool refilled and clamped at their bursts, compared with
       the frame
   * - S6
     - refilled values
     - color, borrow and new state chosen, state written at the end of S6
   * - S7
     - verdict
     - verdict on the slice pins

The port-to-port latency is exactly 10 cycles without contention: the top's
input station, S0 to S7 and the top's output station. The locked testbench
holds it at 10, so the specification's bound of 11 cycles is not used.

Issue slot
~~~~~~~~~~

One access issues from S1 into S2 in each cycle. The candidates, in priority
order, are:

.. list-table::
   :header-rows: 1

   * - Priority
     - Candidate
     - When
   * - 1
     - init sweep
     - after reset, until every entry of every table is written
   * - 2
     - forced refresh
     - while the current refresh sweep has seen two boundaries
   * - 3
     - ring request
     - the queue is empty, or the request has waited 8 cycles
   * - 4
     - descriptor at the queue head
     - always
   * - 5
     - refresh
     - the slot is otherwise idle

A candidate that the tracker holds does not issue, and the next one may take
the slot. Descriptors never overtake one another. Two candidates reserve the
slot while they are held: a forced refresh, and a ring request that has waited
8 cycles. While either waits, no descriptor issues, so that a stream of
descriptors that alternately touches its child and its parent cannot postpone
it. The pipeline model found that starvation without the reservation (see
the Protocol models document).

Dependency tracker
~~~~~~~~~~~~~~~~~~

Stages S2 to S6 lie between an access's state read and its write-back. The
tracker compares the candidate's child and parent with those of every access in
these stages in one cycle, and holds the candidate on a match with an access
that will write state. The rules are:

* A descriptor is held by older descriptors and configuration writes to its
  child or its parent.
* A descriptor is not held by a refresh. When it issues, the write-back of any
  older refresh to the child or parent entry that they share is cancelled.
  Because a refill is linear in time and the clamp at the burst composes, the
  descriptor's own result equals that of the refresh followed by the
  descriptor, and only one write reaches the entry.
* Refreshes and configuration accesses are held by every access in flight on
  their entries.

A held descriptor waits at most five cycles for each older access in conflict.
Back-to-back descriptors to one child therefore run at one in six cycles, and
descriptors to ``k`` interleaved parents at ``k`` in six. Without the second
rule, background refreshes in the five stages would delay an isolated
descriptor beyond the 11-cycle bound.

With children drawn uniformly over 512 and four children to a parent, the
parent of a new descriptor matches one of the five in flight with a
probability of about 4%. Release 1.3's bench ran such traffic at 998.3 M/s at
1.125 GHz (release-1-3), about 0.89 descriptors a cycle, which is about 1,109
M/s at 800 ps against the 1,041.7 M/s minimum-frame rate of a 700 Gb/s pipe
(700e9 / (84 x 8)).

Refresh engine
~~~~~~~~~~~~~~

The refresh engine walks a pointer over the children and, in idle slots,
issues a zero-length access for child ``c`` and parent ``c mod 128`` that
refills both and stores them with a new timestamp. A sweep that has seen two
boundaries since it started takes the slot ahead of descriptors until it ends.
Forced refreshes take at most every other slot, so a forced sweep takes about
1,024 cycles. A boundary is at least 65,536 ticks, so a sweep ends within three
boundaries of its start. Every entry is therefore written at least once in any
four boundaries, and no age passes 4. At the reset value of the tick a forced
sweep costs at most 0.002% of the slots.

Ages and boundaries
~~~~~~~~~~~~~~~~~~~

An access samples ``time_now`` in S2 and writes its timestamp in S6. The age
written with it is the number of boundaries between the two, so a boundary
inside the pipeline is counted. From then on the age adds one at each
boundary and saturates at 7.

Configuration accesses
~~~~~~~~~~~~~~~~~~~~~~

A ring request for the slice waits in a one-entry request register and takes
the issue slot as the table above says. Configuration tables are single port
and are read and written at issue. A child or parent configuration write also
enters the pipeline and resets the entry's state to full at the new bursts, so
a bucket is never read in another unit. A parent map write at issue also
corrects the parent index of every queued descriptor of that child and of the
lookup in S0. State reads use the read port at issue and pass the tracker like
a write.

Init sweep
~~~~~~~~~~

After reset the init sweep writes every entry of the child and parent banks in
parallel, 128 cycles in all, with strict priority. ``desc_ready`` and
``init_done`` stay low until it ends, and the top holds ``cfg_in_ready`` low
until every slice has raised ``init_done``. Ages reset to 7 and the parent map
to ``c mod 128`` directly, since both are flops.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Per slice
     - Word
   * - Child state
     - ``fakeregfile_128x64``, two-port
     - 4
     - committed balance 24, peak tokens 24, timestamp 16
   * - Child configuration
     - ``fakeram7_128x64``, single port
     - 4
     - two rates, two bursts, lending limit, 4 flags
   * - Parent state
     - ``fakeregfile_64x64``, two-port
     - 2
     - pool tokens 32, timestamp 16, 16 unused
   * - Parent configuration
     - ``fakeram7_64x28``, single port
     - 2
     - rate, burst, 4 flags

Each macro type sits behind a wrapper (``policer_ram_*``). Read data appear one
cycle after the address. The project writes a simulation model of each macro
with the macro's own pins, because the kit's are empty or have other ports.
The parent map (7 bits a child) and the ages (3 bits a child and a parent) are
flops, so ``CHILDREN`` moves the cell count most.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Every macro clock pin has a clock gate of its own in the wrapper, 18 in a
slice, since the two-port banks have a read clock and a write clock. A gate
opens its pin's clock only in a cycle in which that port may be used, and the
macro's own enables (``ren_in``, ``wen_in``, ``ce_in``) still select the
cycles that read or write.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Gate enable
   * - ``wclk`` of a state bank
     - the bank's write enable: the init sweep, or the S6 write-back to the bank
   * - ``rclk`` of a state bank, ``clk`` of a configuration bank
     - the init sweep, or a candidate for the issue slot in the bank: the head
       descriptor, a waiting ring request, or the refresh pointer unless the
       refresh issued in the last cycle

The write enable comes from the S6 registers and settles early, so the write
gate takes it unchanged. The exact read and configuration enables wait for
the tracker's answer on the head (``hold_head``) and for the choice of the
slot, which is the late select of the issue stage. On the routed slice of
release 1.1 these enables met the macro pins with 45.6 ps (``ce_in`` of parent
configuration bank 1) to 144.9 ps of setup slack at SS without derates. A gate
sees its clock 18 to 39 ps before its macro pin and needs 93 ps of enable
setup at SS against 50 ps at ``ce_in``, so the exact select would miss at
several gates. The gate enable is therefore the superset above, built from
registers and a bank decode, and takes no tracker answer. The clock-gating
setup slack at SS is 139.5 ps or more at the read and configuration gates and
135.7 ps or more at the write gates, and the hold slack 248.9 ps or more at SS
and 126.8 ps at FF (``make gating-timing`` on release-1-2). The superset opens a clock that no access uses only when a
candidate other than the one that issues lies in another bank. At the
workload that costs 0.11 clocked pins a cycle, 0.34 mW a slice (release-1-2).

The gate's test enable is ``scan_en``, as at the parent map's gates. In shift
every gate is open, so the macros see the free-running clock of release 1.1
and the gates need no enable timing in that mode. Their contents are not kept
across a scan test, since the macros' own enables then follow the shifted
flops. In capture (``scan_en`` low) each gate follows its enable, so a capture
cycle clocks a macro exactly as a functional cycle does.

Synthesis maps each gate to ``ICGx1``, which drives the 25 fF pin with about
290 ps of slew at SS. A layout step swaps each gate to ``ICGx8DC``, places it
in the row nearest its pin and lets the tree builder balance the gated pins
against the registers. The routed pins arrive 0.9 ps before to 11.9 ps after
the mean register arrival at SS, TT and FF, with at most 34.3 ps of slew at SS
(release-1-2). ``make slice-clocks`` holds them to 25 ps and 60 ps.

Top
---

The top holds the bus stations, the configuration parser, the ring end, the
time base, the verdict counters and the reset tree.

Every port except ``clk``, ``scan_en``, ``scan_in`` and ``cfg_out_ready`` has
exactly one register in the top, its bus station, placed along the route to its
slice so that both hops close in a cycle. ``cfg_out_ready`` enables the output
registers of the configuration stream directly, since a registered ready would
repeat or drop a word.

The parser handles one request at a time. A request for a slice travels the
ring in the order top, 2, 0, 1, 3, 5, 7, 6, 4 and back to the top, one register
a hop, which follows the H-tree so that most hops share a branch. A request
that returns unclaimed is answered with status 1.

The time base is a divider and a 16-bit tick counter, which reaches every slice
from its register. The counters keep, for each pipe, frames (40 bits) and bytes
(48 bits) of each color, dropped frames and index errors. A 40-bit frame
counter lasts 879 s at 1.25 G frames a second, and a 48-bit byte counter 53
minutes at 87.5 GB/s (700 Gb/s).

``rst_n`` is registered in the top and fanned out through a registered tree.
The ready stations take the reset from its first stage, at least two cycles
before the logic behind each port, so that no port takes a transfer into logic
that is already in reset. On release the ready outputs rise last, once the init
sweep has ended. The minimum assertion is 16 cycles.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Row
     - c0
     - c1
     - c2
     - c3
     - c4
   * - North
     - slice 0
     - slice 2
     - top region
     - slice 4
     - slice 6
   * - South
     - slice 1
     - keep-out
     - slice 3
     - slice 5
     - slice 7

Pipes 0 to 3 enter on the west edge and pipes 4 to 7 on the east. The
keep-out for the die's process and thermal monitor takes the south c1 slot,
centred near 0.3 of the die width, and is blocked for cells and for routing on
M1 to M7. The top region sits under the configuration and clock pins and holds
the parser, the time base, the counters and the clock root. The central
channel between the rows carries the descriptor and verdict buses with their
stations, the ring and the time base. Slice 3 is the west pipe farthest from
its edge, and its bus runs in that channel north of the keep-out (about 270
um).

Slice outline
~~~~~~~~~~~~~

Each slice is sized at 52% utilization of its synthesized cells and macros.
The twelve macros take 3,212 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 1,123.6
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 4
     - 1,444.6
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - 468.2
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 2
     - 175.6

With the first estimate of 3,300 um2 of cells, the core would be about 12,500
um2, or 85 by 148 um. The synthesized slice has 5,190 um2 of cells (37,788
cells), so the core at 52% is 16,162 um2. The core's aspect ratio of 1.74
keeps the die at 1.5 to 1, and the slice is 97.5 by 168.9 um. Each long edge holds a column of two child state banks, two
child configuration banks and one parent state bank (138.4 um), and the two
parent configuration banks lie along the far short edge. The macros' pins (M4,
on one vertical edge) face the datapath in the middle. Every slice pin is on
the short edge that faces the central channel, so north-row slices are placed
mirrored about x and east slices about y. The outline is fixed at RTL freeze
from the synthesized area, and scan then adds about four points of
utilization.

Die outline
~~~~~~~~~~~

Five slots of 97.5 um with four channels of at most 12 um and margins of
about 10 um give a die width of 555.6 um. Two rows of 168.9 um with the central
channel and the margins give 369.9 um. The die is 555.6 by 369.9 um (1.50 to
1). The plan's slices of 85 by 148 um would have given 493 by 328 um. The
keep-out takes the south c1 slot, 97.5 by 178.8 um, from the south edge to the
central channel.

The figures above come from release 1.0's first synthesis. Its RTL freeze fixed
the slice at 97.255 by 168.425 um and the die at 554.7 by 369.4 um
(rtl-freeze), and releases 1.1 to 1.3 kept that outline. The 1.25 GHz grade
keeps the floorplan: the slices in two rows of five slots, the keep-out in the
south c1 slot, the top region at north c2, channels of at most 12 um, a die of
about 1.5 to 1 and the same pin edges. Its outline was fixed at the RTL
freeze of the grade's netlist (commit 9115926), from 52% starting utilization
as above: the frozen netlist's 8,426.9 um2 of cells and macros give a core of
16,179.8 um2 and a slice of 97.586 by 169.000 um (16,492.0 um2), and the die
is 555.984 by 370.440 um (205,958.7 um2, 1.501 to 1), with the keep-out 97.6
by 179.3 um (rtl-freeze-1-4). The slice's pins keep release 1.1's order and
places, scaled onto the new width on the M5 tracks. From then on the outline
is a goal on ``die_area_um2`` at both levels.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - Slice
     - M1 to M5
     - M1 to M5, M5 straps
   * - Top
     - M1 to M7, over the slices on M6 and M7
     - M8 and M9, stacked vias down to the slices' M5 straps

Clock
-----

The H-tree is a project script. It runs from the ``clk`` pin on M6 and M7, with
double width and spacing, to one tap per slice, and its buffers are placed in
the top region and the channels. The keep-out removes a leaf position in the
west half, so the branches to slices 1 and 3 beside it run long, and the others
are matched to them. The script reports every tap's arrival at SS and FF, and
the taps lie within 20 ps of each other. Each slice builds its own tree from
its tap, and the top's own registers hang on trees from H-tree nodes that are
balanced to the slices' mean register arrival. The budgets below hold
unchanged at 800 ps.

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Value
   * - H-tree, pin to tap
     - about 300 ps
   * - Slice tree, tap to register
     - about 250 ps
   * - Insertion delay, limit
     - 600 ps
   * - Skew across both levels, limit
     - 100 ps
   * - Tap to tap
     - 20 ps

The tree that was built has six matched stages of ``BUFx12f`` buffers from the
pin to every tap. Its spine runs along the central channel, where every slice
pin lies. Slices 2 and 3 share a leaf halfway between their pins, since the
keep-out takes the leaf position of the south c1 slot, and the leaves of the
other pairs are set half a pitch in to match, so the branches to slices 1 and
3 beside the keep-out get no longer than the rest. ``make top-taps`` reports each
tap (``runs/2026-12-25-release-1.rst`` holds the report of the final layout).
The taps lie at 199.0 to 205.3 ps at SS and 131.6 to 135.9 ps at FF, within
6.3 ps and 4.3 ps, and the slice's own tree adds about 191 ps at SS.

A path between two slices on the two halves of the tree shares only the pin,
root and trunk of the clock, 71 ps at SS. With the 5% derates the rest of its
launch and capture clock paths, about 360 ps at SS and 210 ps at FF, cost
about 33 ps of setup at SS and 21 ps of hold at FF. In flat timing at 889 ps the
ring hop from slice 3 to slice 5 kept 186.2 ps of setup slack at SS and 118.0
ps of hold slack at FF, and the descriptor inputs of slice 1 beside the
keep-out kept 458.1 ps and 44.1 ps (release-1).

Timing budgets
--------------

Both levels are timed at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 27 ps of setup and 10 ps of hold uncertainty and 5% derates, early
and late, on cells and nets. The macros have a typical view only and carry a
10% derate.

.. list-table::
   :header-rows: 1

   * - Die port group
     - Input delay (ps)
     - Output delay (ps)
     - Share of the period
   * - Descriptors
     - 360
     -
     - 45%
   * - ``desc<p>_ready``, verdicts
     -
     - 400
     - 50%
   * - Configuration stream
     - 320
     - 320
     - 40%
   * - ``rst_n``, scan ports in ``func``
     - 320
     - 320
     - 40%

The delays count from the mean clock arrival at the port registers, and each
group keeps the share of the period that it had in release 1.3.

Every slice input but ``clk``, ``scan_en`` and ``scan_in`` is registered next
to its pin, and every output comes from a register, so most port paths inside
the slice are a register and a buffer. Those ports keep 40% of the period
inside. A ring input is more than that, because the request register loads on
a compare of ``ring_in_slice`` at the pin, and a 40% split would fail both ends
of a ring hop that fits in 800 ps (F-1 of the design review). The ring ports
therefore take a split of their own, which the integration notes derive.

.. list-table::
   :header-rows: 1

   * - Slice port group
     - Inside (ps)
     - Outside (ps)
   * - Ring inputs
     - 360
     - 440
   * - Ring outputs
     - 280
     - 520
   * - Every other port in ``func``
     - 320
     - 480
   * - Every port in ``shift``
     - 4,000
     - 6,000

A hop from one slice to the next keeps 160 ps of wire and buffers after the
ring output's 280 ps and the ring input's 360 ps. The slice's outputs are
timed into the load budgets of the integration notes.

Power
-----

The static IR-drop limit of 3% is shared as 1% inside a slice and 2% in the
top, since their drops add. For the analysis each ``fakeregfile_128x64`` counts
3.34 mW, each ``fakeram7_128x64`` 2.23 mW, each ``fakeregfile_64x64`` 1.67 mW
and each ``fakeram7_64x28`` 1.12 mW, 27.86 mW a slice. These are release 1.3's
figures (3, 2, 1.5 and 1 mW, 25 mW a slice) raised by the 11% of the faster
clock and rounded up.

Power grows with the clock. Release 1.3 drew 45.8 mW a slice and 375.9 mW a
die at the workload (release-1-3), so the grade was expected to draw about 51
mW a slice and 420 mW a die, against limits of 60 and 500 mW. At the RTL
freeze it drew 51.13 mW a slice and 421.0 mW a die (rtl-freeze-1-4).

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off computes power at TT from the activity of the testbench's workload
run on the routed netlist. Its macro power is the analysis figure, the
leakage in the kit's views, and the clock-pin energy of those views, 1.345 pJ
on each edge whether or not the macro is enabled. An SRAM clock pin that runs
every cycle therefore draws 3.36 mW at 800 ps (3.03 mW at 889 ps), and the 18
pins of a slice drew 54.5 mW in release 1.1.

.. list-table::
   :header-rows: 1

   * - Slice, at the workload
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - SRAM clock pins
     - 54.49
     - 9.75
   * - SRAM analysis figure
     - 25.00
     - 25.00
   * - SRAM leakage
     - 1.55
     - 1.55
   * - Flops (sequential)
     - 5.26
     - 5.27
   * - Clock tree
     - 2.73
     - 2.57
   * - Other logic (combinational)
     - 1.46
     - 1.45
   * - Total
     - 90.49
     - 45.59

The figures are from the release runs of release 1.1 and 1.2 (release-1-1,
release-1-2). The workload's own bank accesses use 3.08 clock pins a cycle on
average (the macros' enables in the activity), which bounds the SRAM clock
power with exact gates at 9.41 mW. Nearly all of them belong to the refresh
engine, which takes every other idle slot, while the workload issues about
0.03 descriptors a cycle to each slice. The gates open 3.20 pins a cycle
(9.75 mW), and the difference is the superset of the read and configuration
gates.

The report also showed these, which release 1.2 leaves as they are:

* The ages are 1,920 flops that change only at a write-back or a boundary,
  and they draw 2.60 mW at their clock pins. One gate for each bank, as at the
  parent map (whose 3,584 gated flops draw 0.008 mW), would recover about
  2.3 mW and some of the tree. The trial (power-1) added two mutants that
  survive the testbench, a test enable and a bank select of an ages gate that
  only add clock edges, and the mutant check could no longer prove or set
  aside a survivor, since it cannot model the gated arrays. The slice's mutant
  score then fell below its bar, so the ages keep the free clock.
* A slower refresh would recover most of the remaining SRAM clock power, but
  the refresh schedule is seen at the ports (a state read returns the stamp
  of the last refresh, see the interface document) and the testbench follows
  it, so it would change released behaviour.
* The metering pipeline (1,165 flops, 1.60 mW) loads its stages in every
  cycle in which an access passes, about half the cycles at the workload.
  Gating the stages by their valid bits would recover at most 0.8 mW, with
  new enables on the timing-critical stages S3 to S6.

A slice carries its supply on M1 and M2 rails under the rows and on M5 straps,
which are its supply pins. The top adds its own rails and M5 straps in the
channels, and M8 and M9 over the whole die, fed from bumps on M9. Stacked vias
reach from M8 down to every slice strap that an M8 strap of the same rail
crosses, and M6 and M7 carry no supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a rail (um)
     - Direction
   * - M5 in a slice
     - 0.408
     - 3.6
     - vertical
   * - M5 in the top's channels
     - 0.216
     - 5.4
     - vertical
   * - M8
     - 0.8
     - 2.732
     - horizontal
   * - M9
     - 2.0
     - 6.0
     - vertical

The grid is sized for the current of a slice strap. A slice of release 1.1
drew about 91 mW, 130 mA on each rail, so each of its 27 straps a rail carries
about 4.8 mA. The gated slice of release 1.2 draws half of that, the grade
is expected to draw about 51 mW, and the grid keeps the size derived here. A
strap of 0.408 um has 1.135 ohm/um at the kit's 0.463 ohm a square, and a
stack with 40 cuts in each of V5, V6 and V7 has 0.705 ohm. With an M8 strap of
the rail every 2.732 um, the worst point of a strap lies 1.37 um from two
stacks and sees 1.13 ohm, about 5.4 mV at the mean current. The analysis ties
a slice's straps together at their middles, so the straps nearest a bump carry
more, up to 10.4 mA (grid-array-1). 0.408 um is the widest M5 of the width
table below the 480 nm rule, and eight rows of cuts keep the M6 pad of a stack
under the 640 nm rule.

The die is fed from a regular array of bumps with 14 um pads on M9, VDD and
VSS alternating in both directions.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bump pitch in x
     - 24 um
   * - Bump pitch in y
     - 22.54 um
   * - Pad
     - 14 um square
   * - Bumps, VDD and VSS
     - 173 and 172 (23 columns by 15 rows)
   * - Current a bump
     - about 6 mA

The array is sized for a slice's load, which the top carries across the rows
of bumps. A slice draws 130 mA a rail over its 97.3 um width, 1.34 mA/um, and
a line load halfway between two bump rows p apart sees a drop of
1.34 mA/um x R x p / 4, where R is the sheet resistance of the vertical
supply of one rail. M9 of 2.0 um every 6.0 um gives 1.20 ohm a square, and the
slice's own M5 straps (4.09 ohm a square) bring R to 0.93 ohm. A load spread
over a slice is a weighted sum of line loads at different offsets from the
rows, so its drop is at most that of the worst line load. Of the top's 14 mV,
about 5 mV is taken by the slice's straps at their middles (27 straps of about
1.0 ohm to M8 on VSS) and 1.4 mV is kept as margin, which leaves 7.6 mV for the
grid and allows rows up to 24 um apart. The rows are 22.54 um apart, an eighth
of the 180.29 um between the middles of the two slice rows, so that both rows
of slices stand at the same offset from the array.

M9 is drawn at the layer's largest width, 1.0 um from the other rail. A pad of
2 x 6.0 + 2.0 = 14 um then covers two straps of its rail wherever it sits. The
pitch in x is four M9 pitches, so every VDD pad lies between two straps of its
rail and every VSS pad covers three, which favours VSS, the rail with the
larger strap share. The pads stand 10 um apart. M8 keeps the width and pitch
that the stacks into the slices need.

Test and scan
-------------

Scan flops replace every flop after the floorplan and are stitched by location
after the first global placement: four chains in each slice on its own ports,
four in the top, and one die-level port pair per chain (36 chains). ASAP7's
scan flop has only an inverted output, so each chain inverts its data at every
stage. Clock gates are ICG cells behind a wrapper, with the test enable on
``scan_en``. ``scan_en`` is not registered: it reaches the scan enables and the
clock-gate test enables through a buffer tree. The ``shift`` mode holds
``scan_en`` at 1 and runs ``clk`` at 10 ns.

Revision 1.1
------------

Release 1.1 adds the read-and-clear of the verdict counters (see the
revision section of the interface document) as an ECO on the routed top of
release 1.0. The slices, their views and the top's RTL, scripts and database of
release 1.0 stayed as they were, and up to release 1.3 ``make`` rebuilt them
and applied the revision's patches to a copy of the RTL and the testbench
under ``build/eco/src``. Release 1.4 folds the change into the RTL.

.. list-table::
   :header-rows: 1

   * - RTL unit
     - Change
   * - ``policer_pkg``
     - ``OPCODE_READ_CLEAR`` (2)
   * - ``policer_top_config``
     - A one-word opcode 2 to target 8 and table 1 is no longer malformed. It
       is answered as a top read, and ``clear_counter`` is high in the cycle
       in which the response header is first valid.
   * - ``policer_top_counters``
     - With ``clear_enable``, the counter at ``read_index`` takes the
       increment of its own cycle and clears its carry and high part. A
       clear ranks below reset and above a write.
   * - ``policer_top``
     - ``clear_counter`` from the parser to the counters

The read also cuts a pending carry to the counter's width, so a 40-bit
counter read right after its wrap returns 0 (DR-25).

Patch
~~~~~

Synthesis gives 17,209 cells for the patched RTL against 16,566 for release
1.0, so the change itself is about 640 cells. The patch on the routed top
adds no flop:

* Each counter's flops take their next state through two nets of the frozen
  top, the counter's write select and its hold select, both gated by the core
  reset. ``eco/read_clear_points.py`` finds these nets by the function that
  they carry, on 8,192 random flop states biased towards counter writes, and
  checks that they reach no flop of another counter. There are 134 of them for
  the 64 counters. A clear turns both off through a two-input gate, so every
  flop of the counter takes 0, as in reset.
* The increment of the clear's own cycle enters at the D pins of the low bits
  that can take it (bit 0 of every counter and bits 0 to 13 of the byte
  counters, 308 flops) through an AND-OR gate. Flops whose next state does
  not settle to 0 with both selects off (90 flops, where synthesis shared the
  adder with a select of its own) take a multiplexer at the D pin instead.
* Six flops of the parser and the response (``malformed``,
  ``top_read_first``, bit 1 of ``words_left``, ``cfg_out_last``, bit 40 of
  ``response_data`` and bit 8 of ``cfg_out_data``) take a gate at the D pin
  that adds the change to their release 1.0 next state.
* The clear decode and the increments come from flop outputs of the frozen
  top (``eco/read_clear_decode.sv``).

Synthesis builds the patch as 892 cells, 532 of them at the counters' selects
and D pins. Its inputs are flop outputs and existing nets, and its outputs
replace the nets at the select loads and the D pins. ``eco-compare`` screens
the frozen netlist with the patch spliced in against the patched RTL
synthesized again, flop by flop on 32,768 random states with the request
decode and the counters' wraps made frequent. The ECO stage places the new
cells in free space next to their loads, takes out fill only where they go,
reroutes the changed nets incrementally and writes the GDS, netlist and
parasitics again.

Release 1.0 placed no spare cells, so this is an all-layer ECO: the patch
adds cells, which changes the base layers as well as the metal. A metal-only
ECO would have needed spares of the same kinds beside each of the
64 counters, two two-input gates for the selects and up to fourteen AND-OR
gates or multiplexers for the low bits (532 gates in all), and about 360 more
for the decode, the increments and the parser beside the configuration
registers.

Revision 1.2
------------

Release 1.2 gates the slice's SRAM clocks (see Memory clock gates and Power
at the workload). The function at the ports is that of release 1.1. The top's
RTL and scripts stay as they are, and the frozen top and the ECO are built
again on the new slice views.

.. list-table::
   :header-rows: 1

   * - RTL unit
     - Change
   * - ``policer_ram_child_state``, ``policer_ram_parent_state``
     - a read gate on ``rclk`` and a write gate on ``wclk``, and the ports
       ``scan_en`` and ``read_clock_enable``
   * - ``policer_ram_child_config``, ``policer_ram_parent_config``
     - a gate on ``clk``, and the ports ``scan_en`` and ``clock_enable``
   * - ``policer_slice_issue``
     - ``child_clock_enable`` and ``parent_clock_enable``, the superset of
       the accesses of the slot, one bit a bank
   * - ``policer_slice_memory``, ``policer_slice``
     - the new ports passed to the wrappers

Sign-off counts 37,543 synthesized cells in the slice against 37,252 in
release 1.1. The slice's layout keeps the outline of RTL freeze and the pin positions of
release 1.1, and sizes its output buffers for a 20 fF load, the top's wires.

Revision 1.3
------------

Release 1.3 puts spare cells into the slice and then makes one functional
change, ``yellow_drop`` (see the revision section of the interface document),
in metal alone, as a taped-out block takes its small changes. The slice's RTL
of release 1.2 is laid out again with the spares as the base
``policer_slice``. The change is a new level, ``policer_slice_eco``, made on
the routed base with the same cells in the same places, so that only its
metal differs.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - ``policer_slice``
     - the base: release 1.2's RTL, laid out again with spare groups
   * - ``policer_slice_eco``
     - ``yellow_drop`` in metal on the routed base
   * - ``policer_top``
     - the frozen top (release 1.0 RTL and scripts) on the base's views
   * - ``policer_top_eco``
     - the read-and-clear on the frozen top, with the metal-only slice's
       views and GDS: the die as it ships

.. list-table::
   :header-rows: 1

   * - RTL unit
     - Change
   * - ``policer_meter``
     - bit 2 of the S2 configuration word carried as ``s3_yellow_drop`` to
       ``s6_yellow_drop`` beside ``red_mark``, and a verdict that would be
       marked is dropped while ``s6_yellow_drop`` is set

Spare groups
~~~~~~~~~~~~

The groups are placed after the first global placement, before the scan
stitch and the clock tree (``flow/policer_slice/spare_cells.tcl``). Eighteen
lie along the SRAMs' pin edges, where a change most often lands, and the rest
on a staggered grid of 28 by 18 um over the standard-cell area, with a few
more where a cell would otherwise lie farther than 18 um from a group. The
detailed placement then legalises them with everything else, and every
standard cell of the routed base must lie within 20 um (Manhattan) of a
group's centre.

.. list-table:: Contents of a group
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``SDFHx1``
     - 3
     - a bit carried down the pipeline, with a neighbouring group's flops
       for the four stages from S2 to S6
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 3 each
     - a gate or two in a select or action term, with its inversions
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - an and-or term or a 2:1 multiplexer
   * - ``XOR2x1``
     - 2
     - a compare or parity bit
   * - ``BUFx2``
     - 1
     - a long net, or a feed that keeps a change off the base's own paths
   * - ``TIELOx1``
     - 1
     - the group's tie

The logic spares are RVT, which keeps their leakage low, and a group takes
2.80 um2. Every input of a logic spare and the D pin of each spare flop are on
the group's tie net (``spare_NN_tie_lo``), and the logic spares' outputs are
open. The logic spares, the tie cells and the tie nets are dont_touch, so
repair neither sizes nor buffers them. The spare flops are not, since the
tree builder must reach them: their clock pins are on the slice's tree, their
scan enables on ``scan_en``, and the stitch takes them into the chains by
location like any other flop.

In scan shift an unused spare flop is one more stage of its chain, and in
capture it loads the tie's 0. A used spare flop keeps its clock net and its
place in the chain, and only its D pin moves to the change's logic, so it
shifts as before and captures the functional value. Spare gates play no part
in scan while unused, and a used one is ordinary logic of the functional
path.

Metal-only change
~~~~~~~~~~~~~~~~~

In release 1.3 the change was written as a patch module at the registers and
SRAM pins of the routed base (``eco/yellow_drop_patch.sv`` at commit 4b08e05): bit 2 of the configuration word is
chosen from the four child configuration banks by ``s2_child[8:7]``, or taken
from the request on a configuration write, carried by four flops, and joined
to the next state of ``verdict_action``, and ``eco/yellow_drop_map.tsv`` named
the base's pin for every port of the patch. From release 1.4 the stage takes
the patch, its constraints and its map from ``METAL_PATCH_SOURCE``,
``METAL_PATCH_SDC`` and ``METAL_PATCH_MAP``, and has no patch of its own.
Synthesis builds the patch from the spares' cell types and no other, for the
timing of its own port budgets. ``scripts/spare_splice.py`` then maps each
patch cell onto the free spare of its type nearest the pins that it joins,
and feeds the patch from each base net through a spare buffer beside the
net's driver, so that the patch's wires load the buffer rather than the
base's own paths. The stage stops with its own message where a patch cell
finds no free spare of its type.

From release 1.4 a spare is taken only within 20 um (``METAL_SPARE_LIMIT_UM``,
Manhattan) of every base pin that its patch cell joins: the tap that the map
names for each base net that the cell loads, and each base pin that it drives.
Distances run from the spare's centre to the centre of the pin's shape. Wires
between patch cells belong to the patch's own timing and have no limit. Where
no free spare of the type lies within the limit, the stage stops with its own
message and writes no edits (R-3 of the design review). Every standard cell
lies within 20 um of a group's centre, and on the release 1.3 base every
output pin had a spare of each type within 17.9 um, so a single tap always
finds a spare in its nearest group. In release 1.3 three spare buffers 21 to
29 um from their taps cost the base 48 to 56 ps of setup, about 2 ps for each
um, so a tap at the limit can cost a base path about 40 ps, 5% of the 800 ps
period. A change must therefore show its own timing. ``make
slice-metal-failures`` maps a test patch (``tests/metal_only/``) onto the base
within the limit, and sees the stage stop on a copy with one spare of each type
and on a copy with no spare in reach.

The stage (``make slice-metal``, ``flow/slice_eco.mk``) then:

#. joins the pins to the nets in the routed base's database. No cell is added,
   removed, moved or resized, which the stage checks, and every net that gains
   or loses a pin, the used spares' tie nets among them, loses its wires;
#. routes these nets in a scratch session read from the patched DEF, in which
   every other net is held as special wiring with its own shapes, since the
   router's incremental mode moves neighbouring wires and clock trunks;
#. splices the new wires into the patched DEF and writes the database for a
   final stage of the change's own, which extracts it and writes the GDS,
   netlist, parasitics and views.

Timing is repaired only with further spares, and the base's cells, fill and
clock tree stay as they are, which sign-off's frozen check holds. In release
1.3 the metal-only slice kept the base's abstract and, within 4 ps, its timing
views, so the top was not laid out again for it. ``make compare-slice-views``
compares a changed slice's views with the base's in the same way, and ``make
slice-views-failures`` sees it fail on a moved pin, a raised arc and a missing
view.

Revision 1.4
------------

Release 1.4 is a faster grade of the same policer, for a switch of eight
700 Gb/s pipes (5.6 Tb/s). It is a new base on all layers at 1.25 GHz
(800 ps), with the function, pins and cycle behaviour of the release 1.3 die,
and its port-to-port latency stays exactly 10 cycles. Release 1.3 (commit
4b08e05) stays the 1.125 GHz product and is built at that commit.

The RTL has the read-and-clear of revision 1.1 and ``yellow_drop`` of revision
1.3 folded in, and the testbench is the locked one with both. The 1.125 GHz
levels (``policer_slice``, ``policer_slice_eco``, ``policer_top`` and
``policer_top_eco``) leave main, and so do the ECO stages made for them, the
read-and-clear's gate patch on the frozen top and the ``yellow_drop``
metal-only patch.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - ``policer_slice_fast``
     - module ``policer_slice`` at 800 ps, with release 1.3's spare groups
   * - ``policer_top_fast``
     - module ``policer_top`` at 800 ps on the views of
       ``policer_slice_fast``, with spare groups over its own cells

The clock's uncertainty, derates, corners and tree targets are those of
release 1.3, and ``shift`` stays at 10 ns. The port budgets are given under
Timing budgets and the outline under Die outline.

Spares of the top
~~~~~~~~~~~~~~~~~

The top carries spare groups of the slice's mix, named ``top_spare_NN_*``,
so that every standard cell of the top lies within 20 um of a group
(``make top-spares``, with its bad inputs in ``make top-spares-failures``).
The region and the central channel hold most of the top's cells, but the
repair and the ring's hop buffers also place cells in the vertical channels,
in the margins and in the open slot beside the region, so groups are set out
wherever a signal net's box, widened by 12 um, covers rows: along the central
channel (23), on a grid over the region (7), along the other channels and
margins, on a lattice over the open slot, and a few more for the farthest
cells. Groups inside the region join its placement group. The south half
carries none, since no net reaches it. At the RTL freeze the routed top has
136 groups, 10.35% of its standard-cell area, with the farthest cell 17.3 um
from a group centre (rtl-freeze-1-4), against 1.9% in the slice, whose cells
are packed far closer. The check allows the top 115 to 150 groups and 6 to
14% of its area. The spare flops are clocked from the top's trees and stitched
into its chains. The spare check, the metal-only stage and the view
comparison stay as tools of the new base, each with its bad-input cases.

No metal-only change is made or claimed on this base. In release 1.3 a patch
of 35 spares took up to 56 ps from base paths near it (M-11 of the design
review), and at 800 ps the base keeps far less slack. A later change must
therefore show its own timing.

Goals
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
   * - Descriptor rate, no conflicts
     - 1,249 M/s, against 1,250 M/s at one descriptor a cycle
   * - Descriptor rate, random children
     - 1,042 M/s, the minimum-frame rate of a 700 Gb/s pipe
   * - Descriptor to verdict
     - exactly 10 cycles, as the locked testbench holds it
   * - Power at the workload
     - 60 mW a slice, 500 mW a die
   * - Cells
     - 46,000 in the slice, 28,000 in the top's own logic
   * - Area
     - ``die_area_um2`` of both levels, from the grade's RTL freeze

The cell ceilings are twice the estimates under Sizes (F-5 of the design
review).

Verification
~~~~~~~~~~~~

Besides the locked testbench, which runs on the new RTL as on every release,
the grade is held to release 1.3's behaviour and to its own rate range by the
checks below. The lockstep simulation, the equivalence proofs and the rates
testbench run in CI and in ``make signoff``, and the lockstep simulation and
the rates testbench must also fail on their bad inputs. Coverage and mutants
are sign-off's own checks on the new RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Targets
     - Passes when
   * - Lockstep simulation
     - ``make lockstep``, ``make lockstep-failures``
     - release 1.3's RTL with the read-and-clear and ``yellow_drop`` patches,
       run beside the new RTL on the same stimulus, agrees with it at the
       ports in every cycle
   * - Equivalence of mapped units
     - ``make lockstep-equiv``
     - every unit whose registers map between the two RTLs is proved equal
   * - Rates testbench
     - ``make rates``, ``make rates-failures``
     - ticks of 391 and 466 cycles meter rates from 10 Mb/s to 700 Gb/s
       within 1% on every slice at once, mantissas below 128 at exponent 0
       included, and a 10 ms burst at 700 Gb/s fits the balance
   * - Coverage of the new RTL
     - sign-off
     - 90% of lines and of branches
   * - Mutants of the new RTL
     - sign-off
     - 85% caught over all modules and 70% in control logic

Revision 1.5: the derivative with 1,024 children
------------------------------------------------

Release 1.5 adds a derivative of the policer for a switch whose pipes carry
twice the tenants. Each slice holds 1,024 children and 128 parents, and the die
meters eight 600 Gb/s pipes at 1.125 GHz (889 ps). Its targets are those of the
requirements, and its port-to-port latency is 10 cycles. The levels of release
1.4 (``policer_slice_fast`` and ``policer_top_fast``, 512 children at 800 ps)
stay as they are and keep building.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - ``policer_slice_1024``
     - module ``policer_slice`` with 1,024 children and 22 macros
   * - ``policer_top_1024``
     - module ``policer_top`` at 889 ps on the views of
       ``policer_slice_1024``, in an outline of its own

Both levels keep the clock ``clk``, the modes ``func`` (889 ps) and ``shift``
(10 ns) and the port names of release 1.4. ``CHILDREN`` in ``policer_pkg`` is
taken from the macro ``POLICER_CHILDREN``, 512 unless it is defined, and the
design listings of both levels define it as 1024. The child index is then 10
bits wide (``C = ceil(log2(CHILDREN))``). Every 10-bit index names a child, so
an index error cannot occur. The refresh engine walks 1,024 children, and a
forced sweep takes about 2,048 cycles.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Per slice
     - Word
   * - Child state
     - ``fakeregfile_128x64``, two-port
     - 8
     - as in release 1.4
   * - Child configuration
     - ``fakeram7_128x64``, single port
     - 8
     - as in release 1.4
   * - Parent state
     - ``fakeregfile_64x64``, two-port
     - 2
     - as in release 1.4
   * - Parent configuration
     - ``fakeram7_64x28``, single port
     - 2
     - as in release 1.4
   * - Parent map, lookup copy and second copy
     - ``fakeregfile_128x64``, two-port
     - 2
     - the parents of eight children, 7 bits each

A slice holds 22 macros of 6,342 um2 in all, and the die 176. Every macro clock
pin has a gate of its own, 34 in a slice.

Parent map in SRAM
~~~~~~~~~~~~~~~~~~

At 1,024 children the map in flops, with its write decode and its 1,024-way
read, would be about half of the slice (see Sizes of the derivative). Above 512
children ``policer_slice_parent_map`` therefore holds the map in two macros,
each behind the wrapper ``policer_ram_parent_map`` (D-1 of the design review).
At 512 children the map stays in flops, and the netlists of both fast levels
are byte for byte those of release 1.4. The ages stay in flops at every size.

Child ``c`` lies in word ``c[9:3]``, field ``c[2:0]``, and field ``k`` takes
bits ``7k+6:7k``, so 56 of the 64 bits are used. A map write changes its
child's field alone through the bit mask, so no write reads the word first.
Both copies are written together, by a map write at issue and by the init
sweep. The sweep writes the 128 words in its 128 cycles with a full mask and
the reset parent of every child: field ``k`` of word ``w`` holds parent
``{w[3:0], k}``, which is ``c mod 128``.

The lookup copy (``u_parent_map.g_sram.u_lookup``) is addressed straight from
bits 9:3 of the ``desc_child`` pins, at the edge at which the pin register
takes the descriptor, and its read clock gate and read enable follow the
``desc_valid`` pin. S0 selects the field of ``desc_child_pin[2:0]``, so the
parent appears in S0 as in release 1.4. A word read at the edge that writes it
comes out old, so S0 takes the parent by the rules below, in order. The queue
then corrects the arriving descriptor against the map write of the current
cycle, as in release 1.4.

.. list-table::
   :header-rows: 1

   * - Case in S0
     - Parent taken
   * - The init sweep has not yet passed the lookup's word
     - the reset parent, ``c mod 128``
   * - The map write issued in the cycle before was to this child
     - that write's parent, from a register of the last map write (valid,
       child and parent)
   * - Any other
     - field ``c[2:0]`` of the word read

The first case occurs only for a descriptor admitted just before a reset of
one to four cycles, and gives the parent that the flops of release 1.4 already
held.

The second copy (``u_parent_map.g_sram.u_copy``) serves configuration reads of
the map in the cycles of release 1.4. ``desc_ready`` falls while a read is
served, the copy is read at ``request_child[9:3]`` in the pin cycle without a
descriptor in which release 1.4 borrowed the lookup, and the answer comes 17 to
21 cycles after the request, as the Interface document states. No map write
can meet the read, because the ring serves one request at a time. Reading the
copy at issue, as the other tables are read, would change ``desc_ready`` and
the cycles of the answer, which the interface of release 1.4 states and the
lockstep simulation compares. The lookup copy is never taken from an arriving
descriptor.

Each copy has a read gate and a write gate in its wrapper, with ``scan_en`` as
the test enable. The lookup copy's read gate opens on ``desc_valid``, the
second copy's while a map read is pending, and both write gates on a map write
or the init sweep.

Sizes of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The slice was synthesized at 889 ps before any layout, from release 1.4's RTL
and from the RTL with the map in SRAM (synthesis-1024).

.. list-table::
   :header-rows: 1

   * - Slice RTL at 1,024 children
     - Cells
     - Registers
     - Area (um2, with SRAMs)
     - Macros
   * - Release 1.4, map in flops
     - 65,892
     - 12,507
     - 14,447.5
     - 20
   * - Map in two SRAM copies
     - 34,169
     - 5,365
     - 10,682.3
     - 22

The planned size of about 30,000 cells a slice is corrected to 34,169, and the
die to about 290,000 cells (eight slices and the top's 17,271). The
synthesized slice is proved equal to its RTL.

A met build spends its spare time on area, so its slack says little about a
path. The margin of each wide read was measured by demanding extra time on its
paths until the build failed:

.. list-table::
   :header-rows: 1

   * - Path
     - Margin at 889 ps
   * - Lookup, macro output to the queue entries
     - about 482 ps
   * - Lookup address, ``desc_child`` to the macro's address
     - 231 ps
   * - Age read of the queue head
     - 255 ps
   * - Age read of the refresh pointer
     - 357 ps

Port budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die's port budgets are the requirements' at 889 ps, and the top's
constraints are those of release 1.3. The clock's uncertainty and the derates
are those of release 1.4.

.. list-table::
   :header-rows: 1

   * - Die port group
     - Input delay (ps)
     - Output delay (ps)
   * - Descriptors
     - 400
     -
   * - ``desc<p>_ready``, verdicts
     -
     - 445
   * - Configuration stream
     - 355
     - 355
   * - ``rst_n``, scan ports in ``func``
     - 355
     - 355

.. list-table::
   :header-rows: 1

   * - Slice port group
     - Inside (ps)
     - Outside (ps)
   * - Ring inputs
     - 380
     - 509
   * - Ring outputs
     - 309
     - 580
   * - Every other port in ``func``
     - 356
     - 533
   * - Every port in ``shift``
     - 4,000
     - 6,000

Every slice port group but the ring keeps 40% of the period inside, and the
outputs keep the load budgets of release 1.4 (20 fF, 16 fF on ``scan_out``).
The ring takes a split of its own (D-4 of the design review). At 889 ps
release 1.3's 40% split left slice 1's ring output 487.6 ps outside, on a hop
of 218 um around the keep-out, against 533 ps. The derivative's wider slots
lengthen that hop by about 64 um (about 35 ps), and the larger clock tree adds
10 to 17 ps of derate, which gives 530 to 540 ps. The ring outputs therefore get
580 ps outside. A ring input's claim compare at the pin used 333.9 ps inside
in release 1.3 (F-1), so the ring inputs get 380 ps inside. A hop then keeps
200 ps for the top's wire and buffers (309 + 200 + 380 = 889 ps).

The descriptor inputs keep 356 ps inside. That share must also hold
``desc_child``'s path into the lookup copy's address: a buffer, the wire and
the macro's 50 ps address setup with its 10% derate. Synthesis left that path
231 ps of margin.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline was fixed at its RTL freeze (rtl-freeze-1-5) by the
rule of release 1.4, 52% starting utilization of the frozen netlist. Its
4,569.4 um2 of cells and the 6,341.9 um2 of its 22 macros (at their LEF sizes)
make 10,911.3 um2, which gives a core of 20,983 um2.

Across the die lie five slots, four 12 um channels and two 10 um margins, and
up it two rows, the central channel and two margins. A die of 1.5 to 1 then
needs a slice of width ``w`` and height
``h`` with ``5w + 68 = 1.5 (2h + 32)``, that is ``h = (5w + 20) / 3``. With a
margin of 0.54 um around the core this gives a slice of 111.09 by 191.82 um
and a core aspect of 1.734. The slice is rounded to the nearest 0.432 um in x,
which keeps whole sites and M5 tracks, and to the nearest 0.54 um in y, two
rows. The die is derived from the slice abstract as in release 1.4, rounded up
to 0.432 um in x and 0.54 um in y. The channels and margins below are measured
on the routed top (first-pass-1-5).

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - Slice (``DIE_AREA``)
     - 111.024 by 191.700 um, 21,283.3 um2
   * - Core (``CORE_AREA``)
     - 0.54 to 110.484 um by 0.54 to 191.160 um, 20,957.5 um2, 52.1% used at
       the floorplan
   * - Die
     - 623.376 by 415.800 um, 259,199.7 um2 (1.50 to 1)
   * - Channels between columns
     - 11.856, 11.856, 11.880 and 11.856 um
   * - Central channel
     - 11.880 um
   * - Margins (west, east, south, north)
     - 10.320, 10.488, 10.260 and 10.260 um

The plan gave the slice as 109 by 183 um. Its netlist was estimated at about
30,000 cells against the 34,169 of the frozen netlist, and its aspect of 1.67
leaves the channels and margins out, which would give a die of about 1.55
to 1.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slots, the pin edges and the mirroring of the slices are those of release
1.4 (see Floorplan), with the keep-out in the south c1 slot and the top region
at north c2.

The slice holds 22 macros. Release 1.4's columns on the long edges would stack
all eight child banks and a parent bank, 220.8 um of macros against a core of
190.6 um. The state banks therefore stand at the long edges, and the
configuration banks form two inner columns back to back at the middle, which
is the shortest wall across the core (92 um). Each inner column faces its
outer column across a channel, so every child bank faces the channel that
holds the read logic of its side. The two map copies stand back to back at the
middle under the 8 um band below the pin edge.

.. list-table::
   :header-rows: 1

   * - Column
     - Macros, south to north
     - Orientation
     - x (um)
     - Pins face
   * - West outer, flush with the core edge
     - child state banks 0 to 3 and parent state bank 0, at y = 0.58, 39.2,
       77.8, 116.4 and 155.0 um
     - MY
     - 0.558
     - the middle
   * - West inner
     - child configuration banks 0 and 1, a 20.8 um corridor, banks 2 and 3,
       and parent configuration bank 0, at y = 0.58, 27.0, 69.7, 96.1 and
       122.6 um
     - R0
     - 38.792 (parent bank 40.882)
     - west
   * - East inner, back to back with the west inner column
     - child configuration banks 4 to 7 and parent configuration bank 1, at
       the same heights
     - MY
     - 55.512
     - east
   * - East outer, flush with the core edge
     - child state banks 4 to 7 and parent state bank 1
     - R0
     - 102.124
     - the middle
   * - Map copies, back to back under the pin band at y = 149.3 um
     - second copy (west) and lookup copy (east)
     - R0, MY
     - 47.152, 55.512
     - away from the middle

Every pin edge faces a channel at least 26 um wide, and every row beside a
macro is longer than 14 um, so that it holds its own taps. The macros keep the
halos of release 1.4, and the gaps in a column are 4.86 um. The gaps in the
wall hold soft placement blockages, which keep their tracks for wires across
the wall but still take repair buffers.

The bank select of S2 mixes east and west banks in its first level of gates,
and the meter is placed west of the wall, so about 420 nets cross it. The gap
above the second configuration bank of each side is therefore widened into a
corridor of 20.8 um across the wall. Macros that stand back to back abut
exactly. A sliver of 18 nm between their M4 obstructions, left by a shift of
track phase, broke the M4 spacing rule at 117 places (first-pass-1-5).

The lookup copy stands on the side of the ``desc_child`` pins, and its read
address lies 26.5 um from them (the floorplan check allows 40 um). The pins
drive that address and the copy's read gate directly (see Parent map in SRAM).

All 264 signal pins are on the north edge on M5. They keep the order and
places of release 1.4, which are those of release 1.1, scaled onto the new
width, with ``clk`` at x = 56.604 um. ``desc_child[9]``, which release 1.4
lacks, stands at the east end of its bus.

The keep-out fills the south c1 slot from the die edge to the central channel,
111.024 by 201.960 um at x = 133.200 to 244.224 um, centred at 0.303 of the
die width. It has a hard placement blockage and routing obstructions on M1 to
M7, and the routed top has no cell and no signal wire on M1 to M7 over it. The
top region is 111.0 by 30.0 um at (256.1, 213.8) um, in the north slot above
``u_slice3``, and holds 3,299 cells (1,203 um2).

Clock of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The clock keeps the structure and the budgets of release 1.4 (see Clock) at
889 ps. An H-tree of six matched stages of ``BUFx12f`` buffers feeds one tap
for each slice, each slice builds its own tree from its tap, and the top's
registers hang on trees from the H-tree's leaves that are balanced to the
slices' mean register arrival. The wider slots give a half pitch of 61.17 um.
The longest stage is the branch, 46 ps with 63 ps of slew at its end.

Every H-tree buffer in the central channel stands on the row nearest the
channel's middle that lies between two M8 straps. The stacks from M8 down to
the slices' M5 straps block M6 under every M8 strap, and a double-width run on
a row under an M8 strap was routed down to M4 and back at each stack. On a
trial with a stand-in slice that made the west branch slow and spread the taps
by 22.6 ps after global routing, and the row alone brought the spread to
10.1 ps. The top's trees take LVT buffers, as the slice's tree does. With RVT
buffers they were 198 to 345 ps deep, and one arrived 49 ps after the slice
registers, which no delay chain at its root can take back (first-pass-1-5).

.. list-table::
   :header-rows: 1

   * - Routed top, tap report and flat timing
     - SS
     - FF
     - Limit
   * - Tap arrival
     - 213.7 to 217.7 ps
     - 143.1 to 146.5 ps
     -
   * - Tap spread after the tree, after global routing, final
     - 1.8, 7.2 and 4.1 ps
     - 1.3, 6.1 and 3.4 ps
     - 20 ps
   * - Slice tree latency of the view
     - 190.7 ps
     - 119.8 ps
     -
   * - Slice register means
     - 404.3 to 408.5 ps
     - 262.9 to 266.4 ps
     -
   * - Top registers (4,199)
     - 382.6 to 413.3 ps, mean 396.5 ps
     - 239.7 to 270.4 ps
     -
   * - Insertion delay, tap report
     - 413.3 ps
     - 270.4 ps
     - 600 ps
   * - Skew across both levels, slice means
     - 30.7 ps
     - 30.7 ps
     - 100 ps
   * - Insertion delay over 48,903 clock pins, flat timing
     - 410.7 to 453.4 ps
     - 256.6 to 295.0 ps
     - 600 ps
   * - Skew, flat timing
     - 42.7 ps
     - 38.3 ps
     - 100 ps

The slice's tree is built without the hold checks of its inputs. Before the
tree the input delays count from the clock source, not from the mean register
arrival, and ``desc_valid`` and ``desc_child`` reach the lookup copy's read
gate and address straight from their pins. To meet those hold checks the tree
builder clocked the map copies about 115 ps early, and the first tree had
136 ps of skew. Once the tree is built the constraints are read again, before
any repair, so that hold is repaired against input delays that count from the
mean register arrival. The tree has 317 buffers and a path depth of 6 to 7.

.. list-table::
   :header-rows: 1

   * - Routed slice tree (``make slice-clocks``)
     - SS
     - FF
   * - Register insertion (5,566 registers)
     - 207.7 to 222.9 ps, mean 216.2 ps
     - 122.9 to 138.7 ps, mean 129.1 ps
   * - Register skew
     - 15.3 ps
     - 15.8 ps
   * - 34 macro clock pins against the register mean
     - +5.3 to +16.5 ps
     - +2.2 to +14.9 ps
   * - Worst slew in the tree, at a clock pin
     - 54.6 ps, 39.9 ps
     - 43.7 ps, 22.7 ps

``make slice-clocks`` counts the driving cell of the ``clk`` port, and the
slice's timing view gives 190.6 ps from the pin at SS. Sign-off's clock check
reads a latency of 196.8 ps, 14.5 ps of skew and 5.9 ps of port skew. A view
of the placed slice has no tree, and the top's flow then takes
``SLICE_CLOCK_LATENCY`` in its place, 188 ps, the routed slice's mean register
insertion from its ``clk`` pin.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The slice keeps release 1.4's M1 and M2 rails and its M5 straps of 0.408 um,
0.096 um apart and 3.6 um between straps of a rail. The straps are centred on
the wider core, 0.516 um from either edge, which gives 31 straps a rail. With
release 1.4's offset one strap overhung the rail ends of the east macros, and
its vias were dropped. The top's grid is that of release 1.4, with M5 in the
channels, M8 and M9 over the die and the stacks down to the slice straps.

The bumps keep the 14 um pads and the 24 um pitch in x of release 1.4. Their
rows are 20.358 um apart, a tenth of the 203.58 um between the middles of the
two slice rows, so that the middle of every slice lies on a row of bumps. An
eighth, as in release 1.4, would be 25.4 um, over the 24 um to which the
derivation under Power limits the rows. The array has 237 VDD and 238 VSS
bumps in 25 columns and 19 rows.

At the workload the slice draws 76.12 mW, 63.80 mW of it in the macros,
against the project's goal of 100 mW for 22 macros, and the die 619.9 mW
against 850 mW. The slice's static IR drop is 0.178% (1.25 mV), against its
share of 1%. The top's is 0.911% (6.38 mV) on the committed bumps and 0.943%
(6.60 mV) with the bumps moved by half a pitch, against its share of 2%, and a
slice strap's load drawn anywhere between its stacks or spread along it
reaches 1.11%. The top's drop is higher than release 1.4's (0.68%), since
each slice's macros count 51 mW against 25. All these figures are estimates,
since the SRAMs' views are typical only (first-pass-1-5, rtl-freeze-1-5).

Port budgets reached by the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice port group meets its budget at SS on the routed levels (``make
GRADE=1024 port-budgets``, first-pass-1-5). The inside figures are timed on the
routed slice and the outside figures on the flat netlist of both levels, as the
integration notes describe.

.. list-table::
   :header-rows: 1

   * - Slice port group
     - Inside reached (ps)
     - Outside reached (ps)
   * - Descriptor inputs
     - 341.7 of 356
     - 297.8 of 533
   * - ``desc_ready`` and ``verdict_*``
     - 244.2 of 356
     - 445.7 of 533
   * - Ring inputs
     - 350.3 of 380
     - 336.7 of 509
   * - Ring outputs
     - 202.5 of 309
     - 527.4 of 580
   * - Time base
     - 239.3 of 356
     - 515.5 of 533
   * - Reset
     - 219.9 of 356
     - 210.6 of 533
   * - Slice number
     - 231.7 of 356
     - tied to constants
   * - ``init_done``
     - 223.3 of 356
     - 446.3 of 533
   * - ``scan_in`` in ``shift``
     - 206.4 of 4,000
     - 5,436.3 of 6,000
   * - ``scan_out`` in ``shift``
     - 197.4 of 4,000
     - 5,748.4 of 6,000

The closest are the descriptor inputs inside, with 14.3 ps left at
``desc_valid``, which enables the lookup copy's read, the time base outside
(17.5 ps at ``time_now[3]`` of slice 1) and the ring inputs inside (29.7 ps at
``ring_in_slice[2]``). The longest ring hop, from slice 1 to slice 3, takes
191.0 ps of its 200 ps. The die's own port budgets are met in the top's
sign-off timing, whose worst setup path (+83.1 ps at SS) ends at
``u_config.cfg_out_data[11]``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (estimate)
     - Macros
   * - ``policer_slice``
     - 23,000 (about 3,300 um2)
     - 12
   * - ``policer_top``, own logic
     - 14,000
     - 0
   * - Die
     - 198,000
     - 96

Measured figures, and the run that gave each, are in ``runs/``.
