Integration notes
=================

The policer is delivered as one die-level block, ``policer_top``, that contains
eight copies of the hardened slice ``policer_slice``. In the 1.25 GHz grade of
release 1.4 both run at 800 ps and are signed off as ``policer_top_fast`` and
``policer_slice_fast``. These notes give what the chip needs from its
surroundings and what each slice needs from the top. Release 1.3, the
1.125 GHz product, is built at commit 4b08e05. The figures of the grade come
from its RTL freeze pass (rtl-freeze-1-4), whose layouts release 1.4's build
(release-1-4, commit 7e1b2cf) rebuilt byte for byte.

Die and pins
------------

The grade keeps the floorplan and pin edges of release 1.3, whose die was
554.7 by 369.4 um. Its outline was fixed at the RTL freeze of the grade's
netlist: the die is 555.984 by 370.440 um and each slice 97.586 by 169.000 um
(rtl-freeze-1-4). Pipes 0
to 3 enter on the west edge and pipes 4 to 7 on the east edge. ``clk``,
``rst_n``, the configuration stream and the scan ports are on the north edge
near its middle. Every port has a driver of ``BUFx2_ASAP7_75t_R`` strength and
a 5 fF load in the constraints.

The keep-out for the die's process and thermal monitor is the south slot
beside the west corner, about one slice in size and centred near 0.3 of the die
width. It is free of cells and of signal routing on M1 to M7. M8 and M9 cross
it with power.

Clock and reset
---------------

``clk`` enters mid-north and is distributed by the project's H-tree on M6 and
M7 to one tap per slice. The tap report (``make top-taps``) gives each tap's
arrival at SS and FF. The clock's limits, given under Clock, supply and
outline, hold unchanged at 800 ps. On the routed top of the grade the taps
lie at 196.8 to 203.7 ps at SS and 130.2 to 135.0 ps at FF, and flat timing
reads an insertion delay of at most 459.7 ps at SS and 287.6 ps at FF and a
skew of 48.8 ps at SS and 41.4 ps at FF (rtl-freeze-1-4).

``rst_n`` is synchronous and must be low for at least 16 cycles. The policer
takes configuration and descriptors again once ``cfg_in_ready`` and
``desc<p>_ready`` rise, 136 cycles after the first cycle in which ``rst_n`` is
high.

Per-slice budgets
-----------------

Every slice input except ``clk``, ``scan_en`` and ``scan_in`` is registered
next to its pin, and every output comes from a register, so most port paths
inside the slice are a register and a buffer. The slice constraints give those
ports 40% of the period inside and the rest outside, 320 and 480 ps at 800 ps.
In ``shift`` every port has 6 ns outside and 4 ns inside of the 10 ns period.

The ring ports take a split of their own. A ring input is not only a register
and a buffer, because the request register loads on a compare of
``ring_in_slice`` at the pin. On the base slice of release 1.3 that path
(``ring_in_slice[3]`` to ``u_ring.request_data[34]``) used 333.9 ps of its 356
ps inside, with a setup slack of 22.1 ps, and the ring outputs of slice 1,
whose hop runs round the keep-out, reached 487.6 ps outside on the frozen top
(release-1-3). At 800 ps a 40% split would fail both ends of that hop, against
320 ps inside and 480 ps outside, although the hop as a whole fits in the
period. Ring inputs therefore get 360 ps inside and 440 ps outside, and ring
outputs 520 ps outside, which leaves 280 ps inside for a path that used 250.2
ps on release 1.3's metal-only slice. A hop from one slice to the next then
keeps 160 ps for the top's wire and buffers between the two insides, and after
global routing the top resizes the buffers of every ring hop until they fit.

.. list-table::
   :header-rows: 1

   * - Port group
     - Outside budget (ps)
     - Inside budget (ps)
     - Load budget (fF)
   * - Descriptor inputs (``desc_valid``, ``desc_child``, ``desc_length``,
       ``desc_color``)
     - 480
     - 320
     -
   * - ``desc_ready`` and ``verdict_*`` outputs
     - 480
     - 320
     - 20
   * - Ring inputs (``ring_in_*``)
     - 440
     - 360
     -
   * - Ring outputs (``ring_out_*``)
     - 520
     - 280
     - 20
   * - Time base (``time_now``)
     - 480
     - 320
     -
   * - Reset (``rst_n``)
     - 480
     - 320
     -
   * - Slice number (``slice_id``)
     - 480
     - 320
     -
   * - ``init_done``
     - 480
     - 320
     - 20
   * - ``scan_in`` in ``shift``
     - 6,000
     - 4,000
     -
   * - ``scan_out`` in ``shift``
     - 6,000
     - 4,000
     - 16

Both sides count from the mean late clock arrival at the registers of the slice
concerned, since setup takes the late arrival of the reference register in the
slice constraints. The inside figures are timed on the slice alone, from its
routed netlist and SPEF. For an input the inside figure is the period less the
time from the mean arrival to the required time at the pin. It holds the setup
of the first register, the clock uncertainty and the offset of that register
from the mean. For an output it is the latest arrival at the pin. The outside
figures are timed on the flat netlist of both levels, with the parasitics of
each slice read at its instance. For an input the outside figure is the latest
arrival at the first cell inside the slice, and for an output it is the period
less the required time at the output buffer of the slice. Where the ring links
two slices, the outside figure thus includes the share that the neighbouring
slice takes inside. Hops that span two branches of the H-tree also carry the 5%
derate on the uncommon clock path, about 50 ps of setup at SS.

``make port-budgets`` prints the budget, the figure reached and the margin of
each group at SS. It fails when a figure is over its budget, when a pin has no
timed path, or when a netlist, parasitics or constraints file cannot be read.
Inputs that the top ties to a constant and outputs that it leaves unloaded are
counted apart. ``scan_en`` is held by case analysis in both modes and has no
timed path. The top ties ``ring_in_kind`` and ``ring_in_error`` of slice 2,
the first slice on the ring, and leaves the index, opcode, slice and table
outputs of slice 4, the last one, unloaded.

On the routed grade every group meets its budget at SS (``make
port-budgets``, rtl-freeze-1-4). The closest are ``init_done`` at 478.3 of 480
ps outside, the ring outputs at 492.2 of 520 ps outside and the descriptor
inputs at 310.3 of 320 ps inside.

.. list-table::
   :header-rows: 1

   * - Port group
     - Inside reached (ps)
     - Outside reached (ps)
   * - Descriptor inputs
     - 310.3 of 320
     - 306.2 of 480
   * - ``desc_ready`` and ``verdict_*``
     - 222.8 of 320
     - 404.4 of 480
   * - Ring inputs
     - 335.6 of 360
     - 321.9 of 440
   * - Ring outputs
     - 205.5 of 280
     - 492.2 of 520
   * - Time base
     - 266.3 of 320
     - 405.8 of 480
   * - Reset
     - 240.2 of 320
     - 244.0 of 480
   * - Slice number
     - 238.7 of 320
     - tied to constants
   * - ``init_done``
     - 200.3 of 320
     - 478.3 of 480
   * - ``scan_in`` in ``shift``
     - 240.3 of 4,000
     - 5,408.4 of 6,000
   * - ``scan_out`` in ``shift``
     - 191.5 of 4,000
     - 5,711.0 of 6,000

Output loads
~~~~~~~~~~~~

Each slice output has a load budget of wire and pins: 20 fF on ``ring_out_*``,
``verdict_*``, ``desc_ready`` and ``init_done``, and 16 fF on ``scan_out``.
The top's layout must not exceed the budget on any slice output, and the slice
is signed off at the budgets. The slice's layout sizes its output buffers for
24 fF, a fifth above the budget.

The budgets replace loads measured on one build of the top, because each build
moves them. Release 1.3's slice was signed off at the largest loads of release
1.2's top, 16.7, 16.2, 15.4 and 13.2 fF (ring, verdict, ``init_done`` and
``scan_out`` outputs), rounded up. Release 1.3's top, built again on that
slice's views, put 31.4 fF on ``desc_ready`` of slice 2, a 30.9 fF wire to a
gate that the top's repair had placed far off, 19.8 fF on ``verdict_valid``
and 18.1 fF on ``ring_out_data[56]`` (release-1-3). The budgets lie above
every load of both tops but the 31.4 fF on ``desc_ready``, which is fixed at
its cause in the top rather than taken into the budget (R-1 of the design
review).

The top's flow holds each slice output under its budget, and ``make
top-slice-loads`` reads the top's extracted layout and fails on any slice
output over its budget, with its bad inputs in ``make
top-slice-loads-failures``. On the routed grade the largest loads are 16.5 fF
on the 20 fF outputs and 11.1 fF on ``scan_out`` (rtl-freeze-1-4).

Clock, supply and outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion limit of 600 ps is split as in the clock budget of the
specification, with about 300 ps for the H-tree and 250 ps for the slice tree.
The top guarantees that the taps lie within 20 ps of each other, which leaves
the slice 80 ps of the 100 ps skew limit. The top balances its own registers to
the mean of the slices. Of the 3% IR-drop limit, 1% is left to the slice
because the drops of both levels add. The grade keeps every budget below.
The last column gives the figures of the RTL freeze pass (rtl-freeze-1-4):
the slice's sign-off run, ``make slice-clocks`` and the top's tap report.
Figures marked as estimates rest on the Liberty views of the SRAMs, which are
typical only.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Release 1.4 at RTL freeze
   * - Tap arrival at SS, from the top
     - within 20 ps
     - 196.8 to 203.7 ps
   * - Tap arrival at FF, from the top
     - within 20 ps
     - 130.2 to 135.0 ps
   * - Slice insertion, ``clk`` pin to the mean register, SS
     - 250 ps
     - 210.6 ps in the timing view, 233.0 ps by ``make slice-clocks``
   * - Slice skew over its registers
     - 80 ps
     - 14.3 ps
   * - SRAM clock pins against the mean register arrival, SS to FF
     - 25 ps
     - 1.9 to 11.5 ps after, slew at most 27.3 ps at SS
   * - Static IR drop
     - 1%
     - 0.20% on VDD (1.39 mV) and 0.18% on VSS (1.29 mV), estimate
   * - Power at the workload, TT
     - 60.0 mW
     - 51.13 mW, estimate
   * - Outline
     - fixed at RTL freeze
     - 16,492.0 um2, 97.586 by 169.000 um, core 96.498 by 167.67 um
   * - Pins
     - one short edge
     - all 263 signal pins on M5 along the north edge, in the frame of the
       slice
   * - Routing layers
     - M1 to M5
     - signals on M2 to M5, power on M1 to M5 with M5 straps

Power
-----

Slices carry power on M1 and M2 rails and on M5 straps of 0.408 um, 27 a rail
at a 3.6 um pitch, which are their supply pins. The top carries power on M8
(0.8 um, each rail every 2.732 um) and M9 (2.0 um, each rail every 6.0 um) and
reaches every crossing of a slice strap with an M8 strap of its rail by a stack
of 40 cuts a level. The static IR-drop limit of 3% is shared as 1% inside a
slice and 2% in the top. For analysis the macros count 3.34, 2.23, 1.67 and
1.12 mW (child state, child configuration, parent state, parent
configuration), 27.86 mW a slice. These are release 1.3's 3, 2, 1.5 and 1 mW
raised by the 11% of the faster clock. At the RTL freeze the grade drew
51.13 mW a slice and 421.0 mW a die at the workload, against 60 and 500 mW
(rtl-freeze-1-4, an estimate, since the SRAMs' views are typical only). The top is fed from a regular
array of 14 um bumps, 24 um apart in x and 22.54 um in y with VDD and VSS
alternating, 173 VDD and 172 VSS (written by ``make power-sources``). The
Power section of the specification derives the array. A package with another
bump map needs its own analysis.

Hand-off views
--------------

``make views`` collects the views of both levels in
``build/views/policer_slice`` and ``build/views/policer_top``, with the logs of
the constraint views in ``build/views/logs``. In the grade the slice's views
are those of ``policer_slice_fast`` and the top's those of
``policer_top_fast``, which carries the slice's GDS. Both have the
read-and-clear and ``yellow_drop`` in their RTL, and the grade has no
metal-only level. ``make views`` depends on the views of both levels, so it
first runs the layout flow for whatever is out of date. Release 1.3's
hand-off, the metal-only slice and the ECO top, is built at its own commit.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
     - Use
     - Made by
   * - GDS
     - ``6_final.gds``
     - ``6_final.gds``
     - The layout. The top's contains the slice layout, and the SRAMs are
       empty cells because the kit has no layout for them.
     - The final stage of the flow.
   * - LEF
     - ``policer_slice.lef``
     - ``policer_top.lef``
     - The abstract with which the level above places and routes the level
       (the slice in the top, the die in the chip).
     - The abstract step of the flow, from the extracted final layout.
   * - Liberty
     - ``policer_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``policer_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing of the level as a block in the level above, one file per
       corner.
     - The abstract step, one corner per session, from the final database
       and its SPEF. It reads a copy of the final SDC without the
       ``set_driving_cell`` lines, which would otherwise add the driver's
       delay to every arc.
   * - Netlist
     - ``6_final.v``
     - ``6_final.v``
     - Flat timing, gate-level simulation and equivalence.
     - The final stage of the flow.
   * - SPEF
     - ``6_final.spef``
     - ``6_final.spef``
     - Parasitics. In flat timing the slice's file is read once for each
       instance (``read_spef -path``).
     - Extraction in the final stage.
   * - SDC
     - ``policer_slice_func.sdc``, ``policer_slice_shift.sdc``
     - ``policer_top_func.sdc``, ``policer_top_shift.sdc``
     - Constraints of each mode that need no file outside the views.
     - The timer, from the routed netlist, its SPEF and the SS Liberty (at
       the top with the slice's slow view), after reading the committed
       constraints of the mode (``scripts/write_sdc_view.tcl``).

The committed constraints take their port delays from a procedure of the
sign-off tools, which an integrator does not have. The SDC views are written by
the timer after it has read them on the routed level, so each port delay stands
as a number against the reference register that the procedure chose near the
mean clock arrival, and the clock is propagated. ``make views`` fails when a
view contains a ``source`` line, lacks ``create_clock`` for ``clk`` with the
mode's period, or lacks a ``-min`` or ``-max`` delay on a data port. The
reference register is a pin of the netlist that the view was written from, so
the SDC views go with that netlist and are written again after each layout.

What the chip must hold
-----------------------

* The die's port budgets at 800 ps: descriptor inputs arrive at most 360 ps
  after the clock edge at the pin, ``desc<p>_ready`` and the verdicts are
  captured with 400 ps left, and the configuration stream has 320 ps either
  way. Every port expects a ``BUFx2_ASAP7_75t_R`` driver and a load of 5 fF.
* ``clk`` at the pin mid-north, with the chip's own tree balanced to the
  die's insertion (459.7 ps at most at SS) and the uncertainty of the
  constraints. The die's own budget of 600 ps insertion and 100 ps skew holds
  inside it.
* ``rst_n`` low for at least 16 cycles, synchronous to ``clk``.
* The keep-out slot free of the chip's cells and signal wires on M1 to M7.
* Supply on M9 from bumps no farther apart than the array that the IR
  analysis used (24 by 22.54 um, 14 um pads), or a new analysis of the
  chip's own map.
* ``scan_en`` low in function. Shift runs at 10 ns.

Inside the die the top holds what each slice needs: taps within 20 ps, every
slice port within its outside budget and every slice output under its load
budget. A top built anew must show these again (``make port-budgets``, ``make
top-taps``, ``make top-slice-loads``).

Figures of the current build, and whether each level is signed off, are in the
README and in ``runs/``.

Derivative with 1,024 children
------------------------------

Release 1.5 adds the derivative ``policer_top_1024``, which contains eight
copies of ``policer_slice_1024`` and runs at 889 ps (Revision 1.5 of the
specification). Its ports are those of release 1.4, with child buses of 10
bits. The figures below come from its first full pass (first-pass-1-5).

Die, pins and keep-out
~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the floorplan and pin edges of release 1.4. The die is
623.376 by 415.800 um, and each slice is 111.024 by 191.700 um with its core at
0.54 to 110.484 um by 0.54 to 191.160 um. A slice has 264 signal pins on M5
along its north edge, in the order of release 1.4 with ``desc_child[9]`` at
the east end of its bus. The keep-out is 111.024 by 201.960 um, from the south
edge at x = 133.200 to 244.224 um, centred at 0.303 of the die width. It is
free of cells and of signal routing on M1 to M7, and M8 and M9 cross it with
power.

The die's port budgets are the requirements' at 889 ps, as in release 1.3.
Descriptor inputs arrive at most 400 ps after the clock edge at the pin,
``desc<p>_ready`` and the verdicts have 445 ps outside, and the configuration
stream, ``rst_n`` and the scan ports in ``func`` have 355 ps either way. Every
port has a driver of ``BUFx2_ASAP7_75t_R`` strength and a 5 fF load in the
constraints. The top's sign-off timing meets them, with +83.1 ps of setup at
SS over all its paths and +37.3 ps and +9.95 ps of hold at SS and FF.

Slice budgets
~~~~~~~~~~~~~

Every slice port group but the ring keeps 40% of the period inside. The ring
inputs get 380 ps inside and the ring outputs 580 ps outside, which leaves a
hop 200 ps for the top's wire and buffers (specification, Port budgets of the
derivative). The top resizes the buffers of every ring hop towards 190 ps,
10 ps under that, and the longest hop (slice 1 to slice 3) reached 191.0 ps
after routing. Both sides count from the mean late clock arrival at the
registers of the slice concerned, as described under Per-slice budgets, and
``make GRADE=1024 port-budgets`` prints them.

.. list-table::
   :header-rows: 1

   * - Port group
     - Inside reached (ps)
     - Outside reached (ps)
     - Load budget (fF)
   * - Descriptor inputs
     - 341.7 of 356
     - 297.8 of 533
     -
   * - ``desc_ready`` and ``verdict_*`` outputs
     - 244.2 of 356
     - 445.7 of 533
     - 20
   * - Ring inputs
     - 350.3 of 380
     - 336.7 of 509
     -
   * - Ring outputs
     - 202.5 of 309
     - 527.4 of 580
     - 20
   * - Time base
     - 239.3 of 356
     - 515.5 of 533
     -
   * - Reset
     - 219.9 of 356
     - 210.6 of 533
     -
   * - Slice number
     - 231.7 of 356
     - tied to constants
     -
   * - ``init_done``
     - 223.3 of 356
     - 446.3 of 533
     - 20
   * - ``scan_in`` in ``shift``
     - 206.4 of 4,000
     - 5,436.3 of 6,000
     -
   * - ``scan_out`` in ``shift``
     - 197.4 of 4,000
     - 5,748.4 of 6,000
     - 16

The closest are the descriptor inputs inside (14.3 ps left at
``desc_valid``), the time base outside (17.5 ps at slice 1) and the ring inputs
inside (29.7 ps). The slice is signed off with its outputs at the load
budgets of release 1.4, and the top must keep every slice output under them.
On the routed top the largest loads are 17.1 fF on the 20 fF outputs
(``u_slice4/ring_out_data[12]``) and 10.6 fF on ``scan_out``
(``u_slice3/scan_out[0]``), as ``make GRADE=1024 top-slice-loads`` reads them.

Clock and taps
~~~~~~~~~~~~~~

``clk`` enters mid-north and reaches one tap for each slice through the
H-tree, under the clock limits of release 1.4. The tap report (``make
GRADE=1024 top-taps``) gives each tap's arrival at SS and FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivative
   * - Tap arrival at SS, from the top
     - within 20 ps
     - 213.7 to 217.7 ps
   * - Tap arrival at FF, from the top
     - within 20 ps
     - 143.1 to 146.5 ps
   * - Slice insertion, ``clk`` pin to the mean register, SS
     - 250 ps
     - 190.6 ps in the timing view, 216.2 ps by ``make slice-clocks``
   * - Slice skew over its registers
     - 80 ps
     - 15.3 ps
   * - SRAM clock pins against the mean register arrival, SS to FF
     - 25 ps
     - 2.2 to 16.5 ps after, slew at most 29.2 ps at SS
   * - Insertion delay across both levels, flat timing
     - 600 ps
     - at most 453.4 ps at SS and 295.0 ps at FF
   * - Skew across both levels, flat timing
     - 100 ps
     - 42.7 ps at SS and 38.3 ps at FF

Power
~~~~~

A slice carries its supply on M1 and M2 rails and on 31 M5 straps a rail,
0.408 um wide and 3.6 um apart, which are its supply pins. The top's grid and
its stacks down to the slice straps are those of release 1.4. The top is fed
from 14 um bumps 24 um apart in x and 20.358 um in y, VDD and VSS alternating,
237 VDD and 238 VSS (written by ``make GRADE=1024 power-sources``). At the
workload a slice draws 76.12 mW and the die 619.9 mW. The static IR drop is
0.178% (1.25 mV) in a slice against its 1% share, and 0.911% in the top on
this array (0.943% with the bumps moved by half a pitch) against its 2%. All
are estimates, since the SRAMs' views are typical only.
A package with another bump map needs its own analysis, and the chip's supply
must reach M9 from bumps no farther apart than this array.

Hand-off views
~~~~~~~~~~~~~~

``make GRADE=1024 views`` writes the views of the derivative to
``build/views-1024``, with the slice's in ``policer_slice``, the top's in
``policer_top`` and the logs of the constraint views in ``logs``. The views
are those of release 1.4 (see Hand-off views), made the same way from the
derivative's layouts and from its constraints of ``func`` and ``shift``. The
top's GDS contains the slice's.
