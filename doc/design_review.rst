Design review
=============

The plan was reviewed by reading, in three independent passes: ordinary
operation, limits and mode changes, and budgets. A second pass later worked
further cases through the plan. Release 1.1 was reviewed in the same way: the
top's supply against a load anywhere under a regular bump array (DR-24), and
the read-and-clear (DR-25 to DR-29) in an independent review by reading of its
RTL patch, gate patch, testbench patch and documents, with proofs on the built
patch and simulations of the patched top for the cases listed under "Cases of
the release 1.1 review that held". The plan of release 1.2, which gates the
slice's SRAM clocks, was reviewed by reading before the RTL was written (P-1
to P-3). The gates as built were then the subject of an independent review by
reading of the RTL, the locked testbench and the routed slice, whose cases
were run as the checks of ``make gating`` and ``make gating-failures``
(G-1 to G-10, record gating-review-1). The building of release 1.2 met DR-30
to DR-36. Release 1.3's plan was reviewed by reading (S-1 to S-4), and its
building and the metal-only change as built are covered in later sections.
The plan of the 1.25 GHz grade (release 1.4) was reviewed by reading (F-1 to
F-5), and three findings on release 1.3 carry into it (R-1 to R-3). Four
findings on its first pass (R-4 to R-7) were taken up before the release, in
a section of their own. The plan of the derivative with 1,024 children
(release 1.5) was reviewed by reading (D-1 to D-4). Each finding below has its
failing case, its severity, the fix now in the specification, and the test or
run that covers it.
Run names are those of the testbench (``tb/runs.txt``) and of ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With whole-byte tokens and a tick of 256 cycles a 10 Mb/s child earns
       0.28 B a tick. Every access credits 0 and moves the timestamp, so after
       its first burst every frame is red, and a 100 Mb/s child is credited
       30% low.
     - high
     - A bucket counts in units of its own rate's least step, so elapsed time
       times mantissa is added exactly. The base unit (1/256 B) and the tick
       (480 cycles) reach 10 Mb/s to 600 Gb/s within 0.4%.
     - bench run ``rates``: slow and fast children at steady load, green
       bytes against rate times time
   * - DR-2
     - With the lending limit checked per frame, 1,500 B frames at 10 Gb/s
       against a 100 Mb/s committed rate and a 2 kB limit are each under the
       limit, so the child drains the pool and starves its siblings.
     - high
     - Signed committed balance down to minus the lending limit. The child's
       own refill repays the loan first, and the pool is debited by the
       increase of the loan.
     - bench run ``borrow``: one child over its rate beside three siblings
       under one parent
   * - DR-3
     - Latency was 11 only if the queue was the pin register, and S0, S2 and
       S3 were too deep at SS (head select and 512-way lookup about 800 ps,
       multiply and shift about 860 ps, against about 700 ps usable).
     - high
     - Bus stations are the top's port registers. The lookup is ahead of the
       queue and the multiply spans two stages, for 10 cycles with one in
       reserve.
     - bench figure ``latency_cycles`` (limit 11), placed timing at SS in
       ``runs/``
   * - DR-4
     - Stacked macro heights of 288.8 um did not fit two columns of a 146 um
       slice, and the die was 1.44 to 1.
     - high
     - Each long edge holds two child state, two child configuration and one
       parent state bank (138.4 um), parent configuration banks on the far
       short edge. Slice about 85 by 148 um, die 493 by 328 um.
     - floorplan check script in CI, placed layout picture
   * - DR-5
     - A slice cell area of 2,900 um2 could not hold its 5,504 state flops
       and about 5,500 multiplexer cells.
     - medium
     - Estimate of 3,300 um2. The core is sized at 52% of synthesized cells
       and macros, and scan adds about four points later.
     - first synthesis cell and area counts in ``runs/``, utilization check
   * - DR-6
     - A configuration write in the first cycles after reset was answered as
       done and then erased by the init sweep.
     - high
     - ``cfg_in_ready`` stays low until every slice raises ``init_done``. The
       sweep has strict priority.
     - bench run ``reset``: configuration access in the first cycle after
       reset and during the sweep
   * - DR-7
     - Ready outputs lagged reset, so a port could take descriptors into logic
       already in reset.
     - high
     - The reset reaches the ready registers at least two cycles before the
       logic behind each port, and they leave reset last.
     - bench run ``reset``: reset in every cycle of a descriptor transfer and
       of a configuration packet, at the minimum length
   * - DR-8
     - A 9-bit child index could not address 1,024 children, and at 256 an
       index of 300 selected a bank that does not exist.
     - high
     - Index width ``ceil(log2(CHILDREN))``. An index of ``CHILDREN`` or more
       gets a red verdict with action 3 and counts as an index error.
     - synthesis at 256, 512 and 1,024 children (``runs/``)
   * - DR-9
     - A 3-bit age capped the refill, so a 10 Mb/s child with a 1 MB burst,
       idle for 1 s, was credited under 1% of its burst.
     - medium
     - Refresh engine in idle slots, forced once a sweep has seen two
       boundaries. Age 7 occurs only after reset and means full buckets.
     - bench run ``timebase``: short tick, boundaries inside the pipeline,
       idle children across several boundaries
   * - DR-10
     - Registering ``scan_en`` at the slice pin made the pin register a scan
       flop whose output follows chain data in shift.
     - medium
     - ``scan_en``, ``scan_in`` and ``clk`` are not registered. ``scan_en``
       drives the scan and clock-gate test enables through a buffer tree.
     - scan shift simulation through every chain
   * - DR-11
     - Two rows of 146 um with channel and margins gave 324 um, not 314.
     - medium
     - Recomputed for the new slice size. The outline is fixed at RTL freeze
       from the synthesized area.
     - outline recorded at RTL freeze, floorplan check script
   * - DR-12
     - A bucket at 600 Gb/s has a unit of at least 89 bytes. Rounding each
       frame up charges a child that sends 448-byte frames at 160 M/s for 688
       Gb/s, so about 13% of its conforming frames are not green.
     - high
     - The cost is truncated after adding a pseudo-random offset from a
       16-bit LFSR that advances once per descriptor, so the mean charge
       equals the length. The reference model follows the same sequence.
     - bench run ``rates``: 600 Gb/s child at 448 bytes and 160 M/s
   * - DR-13
     - A parent configuration write that changes the rate exponent leaves the
       pool counted in the old unit (from full to 1.6% for exponent 10 to 4).
     - high
     - A parent configuration write also resets that parent's pool to full at
       the new burst, in the same tracked access.
     - bench run ``config``: parent exponent changed under traffic
   * - DR-14
     - With the pipe idle, refreshes fill S2 to S6. A lone descriptor whose
       parent was refreshed in the previous cycle is held for five cycles and
       its verdict takes 15 cycles.
     - high
     - Descriptors are not held by refreshes. A descriptor cancels the
       write-back of an older refresh on the entry that they share.
     - bench run ``contention``: isolated descriptors on an idle slice with
       latency checked at 10
   * - DR-15
     - A registered ``cfg_out_ready`` makes the output register repeat a word
       when ready stays high, or lose it when ready was low.
     - high
     - A word moves when valid and ready are both high. ``cfg_out_ready``
       enables the output registers directly.
     - bench run ``packets``: ``cfg_out_ready`` back-pressure in every
       pattern
   * - DR-16
     - Whether a repaid loan returns to the pool was undefined, and the two
       readings give different colors for a sibling after a repayment.
     - medium
     - Repayment changes only the child's balance. The pool refills only at
       its own rate, and each borrow debits it by the increase of the loan.
     - bench run ``borrow``: sibling frame after a repayment
   * - DR-17
     - An index error gave a red drop verdict indistinguishable from a normal
       one, so the top could not count index errors.
     - medium
     - Action 3 marks a drop for an index out of range.
     - synthesis at 384 children would exercise it, not run (see ``runs/``)
   * - DR-18
     - The metering time of a descriptor depended on when it issued, so no
       transaction-level model could reproduce a verdict exactly.
     - medium
     - The metering time is the tick counter of the cycle seven cycles before
       the verdict at the pins. Time base writes take effect in the cycle of
       their response header.
     - bench runs ``timebase`` and ``rates`` compare every verdict exactly
   * - DR-19
     - Descriptors are not held by refreshes, so two streams that alternately
       touch a forced refresh's child (child 5 on parent 9) and its parent
       (child 133 on parent 5), each once every six cycles, keep the refresh
       held forever, and ages can pass 6.
     - high
     - A held forced refresh reserves the slot: no descriptor or ring request
       issues until it does.
     - pipeline model (``make model``), bench run ``timebase``
   * - DR-20
     - A ring request that has waited 8 cycles can be held again and again by
       new descriptors on its entry, so its wait has no bound.
     - medium
     - A held urgent ring request stops descriptors and idle refreshes until
       it issues.
     - pipeline model (``make model``)
   * - DR-21
     - A forced refresh takes the slot ahead of the head descriptor, so a
       descriptor with no conflict can take 11 to 15 cycles while a sweep is
       forced.
     - low
     - Stated in the interface specification as a delay of up to five cycles
       during a forced sweep, which needs more than 59 ms of load without idle
       slots at the reset tick.
     - bench run ``timebase`` with the stated allowance
   * - DR-22
     - The interface let ``desc<p>_ready`` fall for up to 3 cycles during a
       parent map access. A map read waits for a lookup cycle without an
       arriving descriptor, which comes only after the descriptors that ready
       has already admitted, so behind back-to-back descriptors ready is low
       for 6 cycles. A map write needs no lookup cycle.
     - low
     - The interface gives 2 to 6 cycles for a parent map read only. The
       design is unchanged.
     - not covered by a run, since the bench does not judge ready near a
       configuration access
   * - DR-23
     - The interface said that a forced sweep needs more than 59 ms of load.
       A sweep is forced at the second boundary after it starts, and at the
       reset tick boundaries are 28 ms apart, so about 28 ms of load without
       idle slots forces one. A slice access that is held after its 8 cycles
       waits up to 12 more cycles, not 11, and stops descriptors meanwhile.
     - low
     - The interface gives about 28 ms, the wait of 12 cycles, the stop of
       descriptors in the latency rule and a response header within 36 cycles
       of the last word. The design is unchanged.
     - bench run ``ages`` forces sweeps with a short tick. The wait of 12
       cycles and the bound of 36 are not covered by a run.
   * - DR-24
     - Release 1.0 passed 2% of drop in the top only with its bumps on the
       lines where the IR analysis loads each slice. A slice draws current
       over its whole area and a package gives a regular array; with the same
       bumps in 8 even rows the top read 2.03% on VDD and 2.65% on VSS.
     - high
     - A regular array of 14 um bumps at 24 by 22.54 um, VDD and VSS
       alternating, and M9 at 2.0 um every 6.0 um a rail, sized from the
       lateral resistance between a bump row and a line load at half a
       pitch. A spread load is a weighted sum of line loads, so the worst
       line load bounds it.
     - the top's IR check on the committed array and on the array moved by
       half a pitch (``make top-ir-trial``), ``make top-strap-drop`` on both;
       ``runs/2026-12-25-grid-array-1.rst`` and the release 1.1 record
   * - DR-25
     - A 40-bit counter read in the cycle after it wraps, with the carry of
       its low part still pending, returns 2 to the 40th instead of 0
       (written to 0xFF_FFFF_FFFF, one verdict at ``h-1``, read-and-clear at
       ``h``). Release 1.0's read path has the fault, and a read-and-clear
       would hand the extra count to software.
     - high
     - The read cuts the pending sum to the counter's width. The patch
       clears bit 40 of the response register and of the first data word
       for a 40-bit counter. Release 1.0 keeps the fault, which the interface
       document states.
     - bench run ``read_clear`` (counters at their wrap), which fails on the
       release 1.0 RTL; the patch screen biases counters to their wrap
   * - DR-26
     - The ECO's design file listed ``+test=counters``, which the patched
       testbench renames, so sign-off would stop on an unknown run and never
       run ``read_clear``.
     - low
     - The ECO's design file lists ``+test=read_clear``.
     - the ECO's bench check in CI
   * - DR-27
     - The interface document's request, response and register sections
       still called every opcode 2 malformed and table 1 read and write only.
     - low
     - Each section names the release 1.1 read-and-clear.
     - not a design change
   * - DR-28
     - Two figures of the specification's patch section did not follow from
       the builds: the size of the RTL change and the spare cells that a
       metal-only ECO would need.
     - low
     - Both figures recomputed from the synthesis logs and the built patch.
     - not a design change
   * - DR-29
     - ``eco/read_clear_points.py`` with another seed simulated its checks
       with the wrong flop values and stopped, and with seed 2 it took a
       select net without the core reset, because the reset happened to be
       on in every sampled write of one counter. The patch was still exact.
     - low
     - Every simulation takes the seed, and the sampled writes see the core
       reset off half the time. The spliced patch is screened against the
       resynthesized netlist before layout, and sign-off's equivalence check
       proves the routed netlist.
     - the review proved the spliced patch of seed 1 equal to the patched RTL
       for all 3,726 flops with a SAT check of each next state; sign-off's
       equiv check of the ECO
   * - DR-30
     - The gated netlist is 291 cells larger, and the outline that the flow
       derived from 52% utilization grew to 97.398 by 168.673 um (16,428 um2
       against the goal of 16,381 um2). The slice's pins moved with it, and
       the top rebuilt on that slice grew to 555.1 um.
     - high
     - The slice takes the outline of RTL freeze as its die and core area, and
       every signal pin is placed where the routed slice of release 1.1 has
       it (``scripts/pin_positions.py``). The outline, the 263 pins, the M5
       strap pins and the macros then match release 1.1.
     - sign-off goal ``die_area_um2``, ``make layout-check`` (release-1-2);
       the DEF comparison in power-1
   * - DR-31
     - The frozen top rebuilt on the gated slice's views, with its scripts
       unchanged, started the repair on global routes with a counter path
       3.5 ps short. The repair's finish then put 8,102 buffers on the top's
       nets, and the outside budgets of the verdict, time base and
       ``init_done`` ports failed by up to 71.4 ps.
     - high
     - The slice's layout loads its outputs with 20 fF, the top's wires, in
       place of the budget's 5 fF, which sizes their buffers for the top. The
       rebuilt top starts that repair with 18.3 ps in hand and keeps every
       budget. The top's flow stays sensitive to its slice views: a rebuild
       whose repair starts below zero can break the budgets again.
     - ``make port-budgets`` on both tops (release-1-2)
   * - DR-32
     - On the rebuilt frozen top the layout's repair made counter 62's write
       select from counter 61's hold select, so forcing 61's selects off
       changed 62's flops, and ``eco/read_clear_points.py`` stopped.
     - medium
     - A select net's loads whose logic reaches another counter's flops stay
       on the frozen net, in the finder's simulation and in the map.
     - ``make eco-compare``, sign-off's equiv and rtl checks of the ECO
       (release-1-2)
   * - DR-33
     - The ECO stage's retry on a router stop never ran: a logged error gives
       Tcl only its id, so the stage read no net names and stopped at once.
     - medium
     - The retry reads the net names from the router's output.
     - ``make eco-check-failures`` (router_stop, eco-checks-1)
   * - DR-34
     - A route that does not close left a layout that the extractor refused,
       and the stage died on the extractor's error without its own message
       and without keeping its database.
     - low
     - Extraction goes through the stage's failure path.
     - ``make eco-check-failures`` (shut_pin, eco-checks-1)
   * - DR-35
     - ``make -n signoff`` started the layout and the sign-off runs, since
       make runs a recipe line that names ``$(MAKE)`` even in a dry run.
     - low
     - A dry run lists the steps and runs nothing.
     - ``make -n signoff`` in a clean clone wrote nothing into an empty build
       folder
   * - DR-36
     - The specification summed the macros' analysis power to 26 mW a slice,
       where 4 x 3 + 4 x 2 + 2 x 1.5 + 2 x 1 is 25 mW.
     - low
     - 25 mW in the specification and the integration notes. No figure was
       derived from the sum.
     - not a design change

   * - DR-37
     - The slice's sign-off timed its outputs into 5 fF, while its layout
       sized them for 20 fF because the top's wires are 9 to 20 fF (DR-31). A
       slice signed off alone did not hold where it is placed.
     - medium
     - The slice's SDCs load each output group with the largest load of wire
       and pins that the frozen top puts on it (ring_out and verdict 17 fF,
       ``desc_ready`` and ``init_done`` 16 fF, ``scan_out`` 14 fF, from
       16.7, 16.2, 15.4 and 13.2 fF measured on release 1.2's top).
     - slice sign-off timing before and after on release 1.2's layout
       (release-1-3), and every release 1.3 run. Not closed: the release
       1.3 top loads ``desc_ready`` with 31.4 fF and the verdict and ring
       outputs with up to 19.8 fF, above the committed loads; the slice
       passes sign-off timing at those loads too (release-1-3)
   * - DR-38
     - The design review said that the as-built reviews were made by a
       reviewer with no part in the change, which names a person rather than
       the review.
     - low
     - Each is described as an independent review by reading, with its scope
       and what it read.
     - not a design change
   * - DR-39
     - The proof and the bench checkers of ``make gating`` were not run on the
       release 1.2 build.
     - low
     - ``make gating`` is a step of ``make signoff``.
     - ``make signoff`` (release-1-3)
   * - DR-40
     - Synthesized for area onto the spare types, the ``yellow_drop`` patch was
       42 cells with eleven levels from ``s2_child[7]`` to the S3 flop, and
       the metal-only slice missed setup at SS by 51.6 ps.
     - high
     - The patch is synthesized for the timing of its own port budgets
       (``eco/yellow_drop_patch.sdc``): 24 cells, with AND-OR gates.
     - the stage's final report and sign-off timing of
       ``policer_slice_eco``
   * - DR-41
     - The patch's cells joined base nets directly, and their wires put 13 fF
       on the output of ``s2_child[7]``, a critical flop of the base. The
       base's path from it to ``s3_child_elapsed`` then missed by 47.1 ps.
     - high
     - Each base net feeds the patch through a spare buffer placed beside its
       driver (``--buffer-inputs``), 11 buffers. The slice then met setup.
     - sign-off timing of ``policer_slice_eco``, ``make slice-eco-views``
   * - DR-42
     - The spares, their tie nets and the base's cells are dont_touch, and
       the database refused to move a tie connection (ODB-0372).
     - low
     - The stage lifts dont_touch for each edit alone and sets it again.
     - the stage (``make slice-metal``)
   * - DR-43
     - The view comparison failed the metal-only slice on port capacitances
       that moved by 0.002 to 0.12 fF where new wires pass beside the port
       nets, on output tables whose load indices the timer chose anew, and on
       the minimum period, which is the slice's own slowest path.
     - medium
     - Pin capacitance may move by 0.5 fF (1.6 ps at a BUFx2 at SS), a moved
       table is read at the base's indices, and the minimum period is held to
       the clock period. The three bad copies still fail.
     - ``make slice-eco-views`` and ``make slice-eco-views-failures``
   * - DR-44
     - The stage's make target was first called ``slice-eco``, the name of the
       base's own repair stage after detailed routing, so make ran the base's
       stage.
     - low
     - The stage is ``make slice-metal``.
     - ``make views``
   * - DR-45
     - The spare cells added after global placement had their 1,720 supply
       pins on no net.
     - high
     - The spare hook connects them to the grid before the placement
       continues.
     - the placed check of CI (``scripts/check_placed.tcl``)
   * - DR-46
     - The port budget and flat timing checks failed their annotation item on
       688 drivers without parasitics in each slice, the open outputs of the
       unused spares.
     - low
     - An output that drives no net is counted apart; any other driver
       without parasitics still fails.
     - ``make port-budgets`` and ``make flat-timing`` (release-1-3)

   * - DR-47
     - In release 1.3's ``make signoff`` the ECO stage's shut-pin bad input
       left 252 router markers on the new frozen top, so the stage stopped at
       its route check instead of the extraction stop that the case expects,
       and ``make eco-check-failures`` failed. The stage had stopped with its
       own message.
     - low
     - The shut-pin case expects the route stop, and a new case with
       missing extraction rules reaches the extraction stop after the route.
     - ``make eco-check-failures`` (5 of 5, release-1-3)

Cases of the release 1.1 review that held
-----------------------------------------

The review of the read-and-clear also worked these cases, which held. The
first two were proofs on the built patch, the rest simulations of the patched
top or of the counters alone, each against the interface document. The second
column says how much of each the testbench covers.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Testbench and sign-off
   * - The frozen netlist with the patch spliced in, against the patched RTL,
       every flop's next state in every state (3,726 flops, slices as boxes)
     - sign-off's equiv and rtl checks prove the routed ECO
   * - The frozen netlist against the release 1.0 RTL, and its failure on
       exactly the 2,816 counter flops and four parser flops against the
       patched RTL
     - none
   * - A single verdict of the counter in each cycle from four before ``h``
       to four after it, for each of the eight kinds
     - ``read_clear`` lands verdicts in cycle ``h`` of counters 0 to 6, not
       at each offset
   * - A carry pending from the low part in cycle ``h`` below the wrap, and
       48-bit counters at their wrap
     - ``read_clear`` covers the wraps of 40-bit and 48-bit counters, not a
       carry below the wrap
   * - 3,008 back-to-back read-and-clears of one pipe's counters with a
       verdict every cycle and ``cfg_out_ready`` low 30% of the time, the
       returned values adding up to the verdicts
     - ``read_clear`` clears every counter of four pipes at least three times
       under full load and checks the sums
   * - Random requests of every kind over six seeds, indices up to 65,535,
       opcode 2 with two to four words, words held while ``cfg_in_ready``
       falls
     - ``read_clear`` sends each kind once or more; ``random`` draws no
       read-and-clear at seed 7
   * - A reset at each of 12 cycles of a read-and-clear
     - ``read_clear`` resets at 1 to 6 cycles after the word (9 resets)
   * - ``clear_counter`` only in cycle ``h``, and data of cycle ``h`` while
       the header waits for ``cfg_out_ready``
     - ``read_clear`` holds the response in some clears
   * - A malformed opcode 2 never reaching the ring
     - none, since it is not seen at the ports

Review of the power recovery plan (release 1.2)
-----------------------------------------------

The plan to gate the slice's SRAM clocks was reviewed by reading before the
RTL was written. No functional fault was found, since the macro models do
nothing on an edge without an enable, and the init sweep is in every write
and configuration enable.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - The smallest gate cannot drive its macro pin, and a tree builder that
       skips a net with one sink leaves the pin late by the gate's delay. A
       copy of the routed slice with one gate back at ``ICGx1`` puts its pin
       145.6 ps after the mean register arrival with 288.6 ps of slew at SS.
     - high
     - A layout step swaps each gate to ``ICGx8DC`` and places it in the row
       nearest its pin, and the tree builder balances the gated pins against
       the registers.
     - ``make slice-clocks`` at SS, TT and FF (each pin within 25 ps of the
       register mean and under 60 ps of slew), which fails on the copy
       (power-1); sign-off's clocks check; flat insertion and skew
       (release-1-2)
   * - P-2
     - The read and configuration enables wait for the tracker's answer. On
       the release 1.1 layout they met the macro pins with 45.6 to 144.9 ps of
       setup slack at SS, and a gate sees its clock 16 to 40 ps before its
       pin and needs 90 ps of enable setup against 50 ps at ``ce_in``.
     - high
     - The read and configuration gates open on a superset of the access
       from registers (the head, the waiting ring request and the refresh
       pointer), and the macros keep the exact select. The write gates take
       the exact write enable.
     - gating setup slack at SS (release-1-2, ``make gating-timing``), G-1,
       the superset's power cost of 0.35 mW (power-1)
   * - P-3
     - The slice catches 26 of 30 mutants, exactly the bar, so one new
       survivor fails the check and a pending row fails the release. A trial
       that also gated the age flops caught 25 of 30, with two survivors that
       only add clock edges, and the check could then prove nothing.
     - medium
     - Only the SRAM clocks are gated, with enables whose mutants are caught
       or change only an idle RAM's pins. The mutant check ran as soon as the
       RTL passed the bench.
     - mutant check on the gated RTL, 27 of 30 and 20 of 20 (power-1); the
       slice's release run (release-1-2)

Review of the SRAM clock gates (release 1.2)
--------------------------------------------

The 18 SRAM clock gates of release 1.2 were worked through the cases below on
the RTL, the locked testbench and the routed slice, and none of them showed a
fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case or case worked
     - Severity
     - Fix or finding
     - Covered by
   * - G-1
     - In every cycle in which ``ren_in``, ``wen_in`` or ``ce_in`` of a macro
       is high, its gate's enable is high, and each ``wclk`` gate's enable
       equals ``wen_in``. Proved on the slice with any inputs, from any state
       after one clock edge, with the meter, ages and parent map cut to free
       outputs, and again at 256 and 1,024 children (12 and 30 clock pins).
     - none
     - Holds. The covers reach each gate open with and without an access and
       closed, so the proof is not vacuous.
     - ``make gating-formal`` (k-induction, smtbmc with Yices),
       ``make gating-sizes``; the bound checkers in all twelve bench runs
   * - G-2
     - The issue stage and the memories alone, with ``hold_refresh`` free,
       fail the proof at step 2. In the cycle after a refresh issues,
       ``refresh_go`` with ``hold_refresh`` low reads the pointer's bank while
       ``refresh_candidate`` keeps that gate closed. The slice holds because
       the tracker's ``hold_refresh`` takes in its own register of the same
       ``issue_refresh``.
     - low
     - Finding, no change. The refresh's read gate depends on a rule of the
       tracker, and a tracker without that term fails the proof on the whole
       slice and the slice testbench.
     - proof of ``policer_slice_issue`` with ``policer_slice_memory`` (run
       gating-review-1); ``make gating-failures`` (tracker copy)
   * - G-3
     - A state bank read and written at one edge, at the same word (a
       descriptor issuing beside a refresh of its entry in S6) and at another
       word. The read returns the old word and both gated clocks rise.
     - none
     - Holds. The slice testbench saw 16 such edges at one word and 4,748 at
       two on child banks and 58 and 7,906 on parent banks, and the bench run
       ``config`` saw 15 and 37,531 on child banks and 14 and 96,661 on
       parent banks.
     - ``make gating-slice`` (outputs against the ungated reference),
       ``make gating-bench``
   * - G-4
     - Init sweep with every macro word nonzero before reset: every word of
       the twelve macros is zero after it, every gate is open in all 128 sweep
       cycles and each is closed in some cycle after it, a child
       configuration read taken during the sweep is answered 0 from the first
       free slot, and a descriptor enters at the first ready cycle.
     - none
     - Holds, also on the routed slice, whose 18 pins rise in every sweep
       cycle and each stay low in some cycle after it.
     - ``make gating-slice``, ``make gating-scan``; bench run ``reset``
   * - G-5
     - Reset at the pin for 1 to 3 cycles in dense traffic, nine times. When
       the slice's own reset fell, nine had a read in S2 with a write-back
       pending and eight had a write-back at that edge.
     - none
     - Holds. Every word is zero after each sweep, the first accesses after
       reset and all outputs match the reference.
     - ``make gating-slice``; bench run ``reset``; ``make reset-sim-slice``
       on the routed slice (run gating-review-1)
   * - G-6
     - Ring reads and writes of child and parent configuration and reads of
       child and parent state in the bank of running descriptors (131, 87,
       100 and 88 issued in all), with half of the busy children moved to a
       parent in the other parent bank.
     - none
     - Holds. A copy of the RTL whose parent gates took their bank from the
       child index passed all twelve runs of the locked bench on its own
       verdicts. The bound checkers failed it in ``workload``, ``config`` and
       ``ages``, and the slice testbench and the proof fail it too.
     - ``make gating-slice``; bench runs ``config``, ``borrow`` and
       ``random``
   * - G-7
     - Scan shift and capture. With ``scan_en`` high every gated clock rises
       in every cycle, with it low each follows its enable. Each gate's test
       enable comes from ``scan_en`` through buffers alone, and the four
       chains of the routed slice still shift their 1,842 bits.
     - none
     - Holds for the 18 pins of the routed slice in 45,604 shift cycles and
       24 capture cycles. The test enables are held constant in both modes, as the
       flops' scan enables are, so the edge of ``scan_en`` at a gate is not
       timed. The macros' contents are not kept through shift.
     - ``make gating-scan``, ``make gating-timing`` (test enable wiring),
       the bound checkers
   * - G-8
     - An enable that arrives late at SS: the clock-gating setup check of each
       of the 18 gates on the routed slice.
     - none
     - Holds. The worst setup slack is 140.7 ps (read gate of child bank 2),
       209.3 ps or more at the write gates. Hold slack is 245.5 ps or more at
       SS and 118.9 ps or more at FF (gating-review-1).
     - ``make gating-timing``
   * - G-9
     - The gated pins against the mean register arrival, and the pin that
       each gate drives. Both clock pins of each of the six two-port banks
       get a tree buffer after their gate, and each configuration bank's gate
       drives its pin directly.
     - none
     - Holds. The pins lie -4.0 to +10.9 ps from the mean at SS and +0.2 to
       +12.6 ps at FF, with at most 33.4 ps of slew, and every pin traces back
       to the gate of its own bank and port.
     - the slice's clock report (run gating-review-1), ``make gating-timing``
   * - G-10
     - The cost of the early superset, in cycles in which a read or
       configuration gate is open and its macro is not accessed.
     - none
     - Finding. In the bench run ``workload`` the child read gates are open
       in 13.8% of bank cycles, and 7.7% of these openings read nothing. The
       write gates open on their writes alone.
     - the bound checkers' counts, bench run ``workload``

Review of the spare cells and metal-only plan (release 1.3)
-----------------------------------------------------------

The plan for the spare groups and the metal-only ``yellow_drop`` change was
reviewed by reading before the work began. Four faults were found and are
fixed in the plan and the build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A child with ``red_mark`` and ``yellow_drop`` set, CIR 100 Mb/s, PIR
       200 Mb/s, offered 10 Gb/s: yellow (100 Mb/s) would be dropped while red
       (9.8 Gb/s) is marked and forwarded. The locked bench sets both bits in
       about a quarter of its children, and a model patched the same way
       would agree.
     - high
     - While ``yellow_drop`` is set, red is dropped too, and ``red_mark``
       applies only while it is 0, as the interface states.
     - directed check of all eight combinations of bits 0 to 2 with each
       precolor in bench run ``config``, seen to fail on the fault itself;
       mutants of the patched RTL in sign-off of ``policer_slice_eco``
   * - S-2
     - An incremental reroute moves neighbouring wires and clock trunks (the
       release 1.2 top rerouted 2,228 nets for a splice of 1,293). A loose
       ceiling on rerouted nets would let the slice's clock trunks move while
       the top stays balanced to the old arrival.
     - medium
     - The patch's nets are routed in a scratch session with every other net
       held as special wiring, and spliced back. The ceiling is the patch's
       46 nets plus the 12 cut tie nets, 58. The metal-only slice's Liberty
       clock latency and port arcs are compared with the base's.
     - sign-off of ``policer_slice_eco`` (``nets_rerouted``, ``clock_tree``,
       ``base_layers``), ``make slice-eco-views`` and its failures, flat
       timing of the shipping die
   * - S-3
     - Both tops name the block ``policer_slice``, so the ECO top would find
       the base's sign-off run (base GDS, release 1.2 RTL) and fail
       ``levels``, or, pointed at the base GDS, ship a die without the change.
     - medium
     - ``policer_top_eco`` names the metal-only level's own report for the
       slice macro, with its GDS, netlist, Liberty and SPEF, and lists the
       same patched slice sources as that level.
     - sign-off of ``policer_top_eco`` (``levels``)
   * - S-4
     - Release 1.2 read bit 2 back and gave it no function, so a host may
       keep a tag there. After the change such a child drops its yellow
       frames, which shows only in the dropped counter.
     - medium
     - Revision 1.3 of the interface states the field change as
       incompatible, with the rule that hosts write the bit as 0 unless they
       mean to drop. The README says so too.
     - interface and README text; every bench run reports the verdicts that
       the bit turned into drops

Review of the metal-only change (release 1.3)
---------------------------------------------

The metal-only ``yellow_drop`` change as built was the subject of an
independent review by reading of the revision 1.3 documents, the three
patches, the patch module with its constraints and map, the metal-only stage
and the spare groups with their check. Each case was backed by a check of
``tests/metal`` (``make metal-review``, each check also seen to fail on a bad
input in ``make metal-failures``), run on the layouts of commit b205849, whose
files are those of the release build (record metal-review-1). No case showed
a functional fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case or case worked
     - Severity
     - Fix or finding
     - Covered by
   * - M-1
     - ``yellow_drop`` with ``red_mark`` under each precolor, color-aware and
       color-blind: 768 verdicts of the eight flag combinations, four banks,
       four precolors and six frames.
     - none
     - Holds. No red verdict of a ``yellow_drop`` child is marked or passed;
       the top's counters give 16/16/16/20, 8/24/16/24 and 8/8/32/28 per pipe
       (green, yellow, red, dropped).
     - ``metal-rtl``, ``metal-gates``, bench run ``config``
   * - M-2
     - An index error on a child with the bit set.
     - none
     - An index error arises only where ``CHILDREN`` is no power of two, so
       never at 256, 512 or 1,024. At 384 children 48 index errors beside
       children of every combination were red with action 3, the meter alone
       gave 128 of 128, and the synthesized patch keeps action 3 in all 256
       cases with the bit set.
     - ``metal-rtl``, ``metal-gates``
   * - M-3
     - A configuration write of the bit beside descriptors of that child.
     - none
     - Holds. Ten switches with 1 to 13 frames ahead of the write: every
       verdict belongs to one word, with one switch point, on the RTL and on
       the netlist.
     - ``metal-rtl``, ``metal-gates``
   * - M-4
     - The init sweep after words of all ones.
     - none
     - Holds. No word of 512 has a bit set after the sweep.
     - ``metal-rtl``, ``metal-gates``
   * - M-5
     - A reset 0 to 23 cycles after a configuration write.
     - none
     - Holds. Verdicts in the first cycles of reset belong to one word, every
       word reads 0 after the sweep, and later verdicts follow the new words.
     - ``metal-rtl``, ``metal-gates``, ``make reset-sim-slice-eco``
   * - M-6
     - Scan shift through chains that hold used spare flops.
     - none
     - Holds. The four used spare flops keep their chain places, all 7,493
       links are the base's, and all four chains shift at their lengths.
     - ``metal-layout``, ``make scan-shift-slice-eco``
   * - M-7
     - Hold at FF and setup at SS on links between spares and through the
       spare buffers.
     - none
     - Holds. Spare flop to spare flop: hold 33.3 to 75.0 ps at FF, setup
       544.4 ps or more at SS; into S3 58.0 and 229.3 ps. The slice keeps
       21.8 ps of setup at SS and 9.4 ps of hold at FF.
     - ``metal-timing``
   * - M-8
     - The map names the right base pins.
     - none
     - Holds. The metal-only netlist is proven equal to the patched RTL, and
       a copy with two banks swapped is not.
     - ``metal-equiv``, sign-off ``equiv`` and ``rtl``
   * - M-9
     - No base cell or other wire moves.
     - none
     - Holds. 94,869 components are identical, and the 58 nets that differ
       are those of the stage's list.
     - ``metal-layout``, sign-off ``frozen``
   * - M-10
     - The used spares' ties are cut and the unused stay tied.
     - none
     - Holds. 35 used spares are off their ties and each drives a load, and
       782 unused spares are fully tied with no load.
     - ``metal-layout``, ``make slice-eco-spares``
   * - M-11
     - The spare buffers that feed the patch lie beside their drivers.
     - low
     - Finding, left as built. Five tapped flops sit together and each group
       has one buffer, so three taps got buffers 21 to 29 um away, and their
       nets gained 5.7 to 6.4 fF. The base's setup slack through
       ``s2_child[8]``, ``s2_child[7]`` and ``s2_kind[0]`` fell by 48 to 56 ps,
       to 33.9 ps or more, which still meets.
     - ``metal-timing``
   * - M-12
     - The request and kind terms of the patch.
     - none
     - Observation. They change ``verdict_action`` only in cycles with no
       valid verdict, and keep the netlist equal to the RTL register by
       register, at a cost of seven spares and two more taps.
     - reading, ``metal-timing``
   * - M-13
     - The equivalence proof under the spares' names.
     - low
     - Finding. The team's equivalence checker gives no answer (exit 2) with
       the used spare flops under their spare names, so ``metal-equiv``
       proves a scratch copy with the RTL's register names. Sign-off's
       ``equiv`` and ``rtl`` checks pass on the netlist as built.
     - ``metal-equiv``, sign-off of ``policer_slice_eco``

Review of the 1.25 GHz plan (release 1.4)
-----------------------------------------

The plan of the 1.25 GHz grade was reviewed by reading before its layout
existed. It held up in the die's port budgets as fractions of the period, the
throughput and latency figures, the tick range and the 10 ms burst, the power
and macro figures, the IR shares, the clock-tree figures, the derates and hold
uncertainty, scan shift and reset counted in cycles, the bench's half period
of exactly 0.4 ns, and the SRAMs' access of 240 ps with the derate of their
typical-only view and minimum period of 157 ps. Five faults were found and are
fixed in the plan. Every check in the last column ran on the grade's RTL
freeze pass (rtl-freeze-1-4) and passed: the slice port budgets at 800 ps
(the closest the ring outputs at 492.2 of 520 ps outside and the ring inputs
at 335.6 of 360 ps inside) and flat timing (+9.9 ps) for F-1, the rates
testbench within 0.1% for F-2, the metal-only stage's three cases for F-3,
eight lockstep seeds and 21 unit proofs for F-4, and sign-off's size check
(slice 37,744 cells against 69,000) for F-5. Each of the project's checks
was also seen to fail on its bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - With 40% of the period inside every slice port, both ends of the ring
       hop fail. Release 1.3's ring input used 333.9 ps inside against the
       320 ps that 40% of 800 ps gives, and slice 1's ring outputs reached
       487.6 ps outside against 480 ps (release-1-3), although the hop fits
       in 800 ps.
     - high
     - The ring ports take their own split, 360 ps inside for the inputs and
       520 ps outside for the outputs. Every other group keeps 40% inside.
     - the slice port-budget check at 800 ps (``make port-budgets``) on both
       fast levels, and flat timing of every hop (``make flat-timing``)
   * - F-2
     - The locked bench does not test the grade's rate range. Every
       ``rates`` run uses the tick of 480 cycles, so at 800 ps its 600 Gb/s
       child runs at 666.7 Gb/s and its 10 Mb/s child at 11.07 Mb/s. No run
       sets a tick from 391 to 466, a mantissa below 128 or a 10 ms burst,
       and the bench already has the twelve runs that sign-off allows.
     - medium
     - A project testbench meters the grade's range: ticks of 391 and 466
       cycles, rates from 10 Mb/s to 700 Gb/s within 1%, mantissas below
       128 at exponent 0 and a 10 ms burst at 700 Gb/s.
     - ``make rates`` and ``make rates-failures``, in ``make signoff`` and
       CI, with the bad input seen to fail once
   * - F-3
     - The plan claimed a metal-only change on the new base without
       support. In release 1.3 the patch cut the base's setup slack near
       ``s2_child[8:7]`` and ``s2_kind[0]`` by 48 to 56 ps (M-11). At
       800 ps those paths start near zero slack, and a metal-only change
       allows no resizing to win the time back.
     - medium
     - No metal-only change is made or claimed on the grade. The spare
       check, the metal-only stage and the view comparison stay as tools
       with their bad-input cases, and the README lists the item as open. A
       later change must show its own timing.
     - ``make slice-metal-failures``; the README's open items
   * - F-4
     - Nothing showed that the RTL retimed for 800 ps behaves as the
       1.125 GHz die does. The locked bench catches 27 of 30 slice mutants
       and 26 of 30 top mutants, so a fault of the kind that the survivors
       stand for would pass it.
     - medium
     - Release 1.3's RTL with both patches is simulated in lockstep beside
       the new RTL, and the units whose registers map between the two are
       proved equal.
     - ``make lockstep``, ``make lockstep-failures`` and
       ``make lockstep-equiv``, in CI and ``make signoff``
   * - F-5
     - The planned sizes in the limits were too kind. Sign-off allows 1.5
       times the cell ceiling, so at twice the corrected plan a slice of
       111,900 cells would pass.
     - low
     - The ceilings go back to twice the requirements' estimates, 46,000
       cells in the slice and 28,000 in the top's own logic.
     - sign-off's size check on both fast levels

Findings on release 1.3
-----------------------

Three findings on release 1.3 as built are taken up by the grade. The checks
in the last column ran on the grade's RTL freeze pass (rtl-freeze-1-4) and
passed. The record named for R-2 reads release 1.3's tree. On the grade the
parent map sat in the upper half of the core and the tree still came out 7 to
8 levels deep on the frozen outline (6 to 8 on the old one), so the parent
map's place is not the only cause of the depth, and no placement region was
added.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The slice's committed output loads came from release 1.2's top,
       while release 1.3's top loads ``desc_ready`` of slice 2 with 31.4 fF
       (release-1-3). A slice signed off at the loads of one build of the
       top does not hold on the next.
     - medium
     - Each output group has a load budget (20 fF, 16 fF on ``scan_out``),
       the slice is signed off at it, and the top's flow holds each output
       under it. The 31.4 fF came from global placement, not from a repair:
       once the die pins were placed, it pulled station 2's ``desc_ready``
       register and the gate before it next to ``desc2_ready`` on the west
       edge, 129 um from the slice pin, and slices 4 and 5 did the same on
       the east edge (24.3 and 21.1 fF). The top's flow now puts a buffer
       beside the slice pin of every output whose estimated load comes
       within 4 fF of its budget, after the repairs of the tree, the global
       route and the routed top (92 outputs at the RTL freeze).
     - ``make top-slice-loads`` on the top's extracted layout (largest
       16.5 fF at the RTL freeze, rtl-freeze-1-4; release 1.3's top fails on
       the three ``desc_ready`` nets) and ``make
       top-slice-loads-failures``; sign-off of ``policer_slice_fast`` at the
       budgets
   * - R-2
     - The slice's clock tree is 25 ps longer in release 1.3 than in release
       1.2 (mean register insertion 243.8 against 218.6 ps at SS,
       release-1-3), and the cause was not looked into.
     - low
     - The cause is found in the tree builder's reports before the tree of
       ``policer_slice_fast`` is built, and the record states it. On the 1.3
       netlist global placement put the parent map's 3,584 gated registers
       126 um from the ``clk`` pin, and the trunk to its four gates took one
       more stage. A placement region for the parent map is proposed.
     - record slice-tree-1, on release 1.3's tree
   * - R-3
     - Three spare buffers of the release 1.3 patch lay 21 to 29 um from
       their drivers and cost the base up to 56 ps of setup (M-11).
     - medium
     - The metal-only stage takes a spare only within 20 um of every base
       pin that its cell joins (specification, Metal-only change) and stops
       where none fits. On the release 1.3 base the ``yellow_drop`` patch is
       now refused at the ``s2_child[8]`` tap, whose nearest free buffer lies
       24.7 um away.
     - the ``far_spare`` case of ``make slice-metal-failures``, with
       ``within_limit`` and ``no_spare``

Findings on the first pass of release 1.4
-----------------------------------------

Four findings on the grade's RTL freeze were taken up before release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - R-4
     - The top's layout stages reran on file dates. A checkout laid anew
       rebuilt the top for nothing, and a hook restored with an old date was
       not rebuilt.
     - medium
     - Every layout stage of both levels keeps a key of the key before it,
       the sha256 of its inputs and its settings, and runs only when the key
       changes or a result is missing (flow notes, Targets). The metal-only
       stage goes by a content stamp.
     - record stage-keys-1: every input touched kept all 16 stages, one
       changed byte dated 2020 reran its stage and the four after it, the
       restored file gave the freeze DEF again, and a missing netlist failed
   * - R-5
     - The rates bench checked one child per rate, with pipes 2 and 4 to 7
       idle, while the time base and the refill path serve all slices at
       once.
     - medium
     - All eight pipes are loaded in one run, each slice with a 10 Mb/s and a
       700 Gb/s child checked within 1% at ticks 391 and 466, beside the
       burst child on pipe 3.
     - ``make rates`` (62 lines, within 0.2% on every pipe) and the bad case
       of ``make rates-failures`` that writes slice 5's fast mantissa 5%
       short and must fail that child's lines alone
   * - R-6
     - R-2 stayed open. The fast slice's tree is 7 to 8 levels deep (mean
       register insertion 233.0 ps at SS), and the parent map's place is not
       the cause.
     - low
     - Cause found: each level costs 25 to 35 ps of cell delay, the trunk
       branches 1 to 3 ways in its first four levels, and leaves carry at
       most 32 sinks, so about 300 leaves take seven levels. The parent map's
       gates reach the same depth through subtrees of their own, against
       which the rest is balanced. One attempt with BUFx24 leaves was routed
       and dropped: +3.2 ps of setup and 7.7 ps less insertion, against 1.09
       mW more power and 2.0 ps less hold at FF.
     - record slice-tree-2; the freeze layout stands
   * - R-7
     - The lockstep bench writes bits that the interface reserves (child bit
       3, parent bits 3:0), and the verification document counted the
       unreachable index error as a gap.
     - low
     - Both RTLs must agree on the reserved bits, so the writes stay as a
       stronger test. An index error cannot occur at 512 children, since
       every 9-bit child index names a child. The verification document says
       both.
     - verification document, release 1.4 section


Review of the derivative with 1,024 children (release 1.5)
----------------------------------------------------------

The plan of the derivative was reviewed by reading, and four faults were
found. The checks named for D-1 to D-3 on the derivative's RTL ran and
passed, and so did the slice's netlist runs of D-2 and the checks of D-4 on
the first full pass (first-pass-1-5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D-1
     - The 1,024-way parent map lookup in S0 was known to fail: the first
       synthesis at 889 ps gave -378 ps in the S0 lookup at 1,024 children.
       That figure was the raw slack before repair. The estimate of release
       1.4's RTL at 1,024 children now meets 889 ps by 8 ps with 65,892
       cells (synthesis-1024 has both builds), so the macros serve the size
       and the lookup's margin more than they rescue a failing path.
     - high
     - The map is held in two ``fakeregfile_128x64`` copies, eight children
       a word written through the bit mask. The lookup copy is addressed
       from ``desc_child``, and S0 corrects its parent against the map
       writes of this cycle and the last. The second copy serves
       configuration reads in release 1.4's cycles rather than at issue,
       since a read at issue would change ``desc_ready`` and the answer's
       cycles, which the interface states and the lockstep compares. The
       512-child build keeps its flops.
     - record synthesis-1024 (34,169 cells, lookup margin about 482 ps, age
       reads 255 and 357 ps); ``make lockstep-1024`` with its planted
       differences; the 512-child netlists, byte for byte release 1.4's; the
       parent map unit proof
   * - D-2
     - The workload run hits its watchdog at 1,024 children. It rewrites the
       map of every child, 8 x 1,024 map writes, and takes about 155,600
       cycles against 120,000.
     - high
     - The derivative's workload run takes ``+map_children=512``.
     - the workload run on the RTL and on both netlists of
       ``policer_slice_1024`` (sign-off's bench group and its gate-level
       runs, 24 of 24), with 1,124.9 M/s without conflicts, 980.5 M/s with
       random children and 10 cycles of latency
   * - D-3
     - The configuration run hits its watchdog: about 44,500 cycles against
       40,000 in the plan, and 57,208 measured at 1,024 children (36,527 at
       512).
     - high
     - The run's limit is 40,000 + 44 x (``children`` - 512) cycles.
     - all twelve runs, cycle for cycle unchanged at 512 children and
       passing at 1,024 (48.2 s)
   * - D-4
     - Release 1.3's 40% inside share leaves the ring output no margin at the
       derivative's wider slots: 530 to 540 ps outside against 533 ps.
     - medium
     - The ring inputs get 380 ps inside and the ring outputs 580 ps outside
       (specification, Revision 1.5).
     - ``make port-budgets`` and ``make flat-timing`` with ``GRADE=1024``
       (first-pass-1-5): the ring outputs reach 527.4 of 580 ps outside at
       slice 1 and the ring inputs 350.3 of 380 ps inside, the longest hop
       (slice 1 to slice 3) is 191.0 ps, and flat setup keeps +27.8 ps
