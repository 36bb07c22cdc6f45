Integration notes
=================

The policer is delivered as one die-level block, ``policer_top``, that contains
eight copies of the hardened slice ``policer_slice``. These notes give what the
chip needs from its surroundings and what each slice needs from the top.

Die and pins
------------

The die is 554.7 by 369.4 um. Pipes 0 to 3 enter on the west edge and pipes 4 to 7
on the east edge. ``clk``, ``rst_n``, the configuration stream and the scan
ports are on the north edge near its middle. Every port has a driver of
``BUFx2_ASAP7_75t_R`` strength and a 5 fF load in the constraints.

The keep-out for the die's process and thermal monitor is the south slot
beside the west corner, about one slice in size and centred near 0.3 of the die
width. It is free of cells and of signal routing on M1 to M7. M8 and M9 cross
it with power.

Clock and reset
---------------

``clk`` enters mid-north and is distributed by the project's H-tree on M6 and
M7 to one tap per slice. The tap report (``make top-taps``) gives each tap's
arrival at SS and FF. On the routed top the taps lie at 195.4 to 202.4 ps at SS
and 129.5 to 134.1 ps at FF. Flat timing across both levels reads an insertion
delay of at most 448.3 ps at SS and a skew of 42.6 ps at SS and 41.6 ps at FF
(limits 600 and 100 ps, release-1-2).

``rst_n`` is synchronous and must be low for at least 16 cycles. The policer
takes configuration and descriptors again once ``cfg_in_ready`` and
``desc<p>_ready`` rise, 136 cycles after the first cycle in which ``rst_n`` is
high.

Per-slice budgets
-----------------

Every slice input except ``clk``, ``scan_en`` and ``scan_in`` is registered
next to its pin, and every output comes from a register, so a port path inside
the slice is a register and a buffer. The slice constraints therefore give the
outside of each port 60% of the period and leave the rest inside. At 889 ps
that is 533 ps outside and 356 ps inside, and in ``shift`` it is 6 ns outside
and 4 ns inside of the 10 ns period. A hop from one slice to another keeps 178
ps for wire and buffers after both insides.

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
timed path. The figures below come from the layouts of the metal-only slice
and the ECO top, the die as it ships, of release-1-3.

.. list-table::
   :header-rows: 1

   * - Port group
     - Outside budget (ps)
     - Inside budget (ps)
     - Slice inside, SS (ps)
     - Top outside, SS (ps)
   * - Descriptor inputs (``desc_valid``, ``desc_child``, ``desc_length``,
       ``desc_color``)
     - 533
     - 356
     - 314.5
     - 319.8
   * - ``desc_ready`` and ``verdict_*`` outputs
     - 533
     - 356
     - 249.1
     - 457.5
   * - Ring inputs (``ring_in_*``)
     - 533
     - 356
     - 335.5
     - 422.0
   * - Ring outputs (``ring_out_*``)
     - 533
     - 356
     - 250.2
     - 487.4
   * - Time base (``time_now``)
     - 533
     - 356
     - 257.3
     - 472.6
   * - Reset (``rst_n``)
     - 533
     - 356
     - 238.4
     - 217.1
   * - Slice number (``slice_id``)
     - 533
     - 356
     - 235.4
     - tied to constants
   * - ``init_done``
     - 533
     - 356
     - 231.8
     - 486.0
   * - ``scan_in`` in ``shift``
     - 6,000
     - 4,000
     - 223.2
     - 5,399.3
   * - ``scan_out`` in ``shift``
     - 6,000
     - 4,000
     - 226.2
     - 5,505.5

Every group meets its budget, and the ring outputs come closest. After global
routing the top resizes the buffers of every ring hop until its wire and
buffers fit into the 178 ps that two insides leave. The ring outputs of slice
1, whose hop runs round the keep-out, come closest, at 487.4 ps of their
533 ps. The slice's layout sizes its output buffers for a
20 fF load, and from release 1.3 its sign-off times each output group into
the largest load of wire and pins that the top puts on it: 17 fF on the ring
and verdict outputs, 16 fF on ``desc_ready`` and ``init_done`` and 14 fF on
``scan_out``.
The top ties ``ring_in_kind`` and ``ring_in_error`` of slice 2, the first slice
on the ring, and leaves the index, opcode, slice and table outputs of slice 4,
the last one, unloaded.

The insertion limit of 600 ps is split as in the clock budget of the
specification, with about 300 ps for the H-tree and 250 ps for the slice tree.
The top guarantees that the taps lie within 20 ps of each other, which leaves
the slice 80 ps of the 100 ps skew limit. The top balances its own registers to
the mean of the slices. Of the 3% IR-drop limit, 1% is left to the slice
because the drops of both levels add. The slice figures below are from the
slice's sign-off run and the tap report of the top in release-1-2. Figures
marked as estimates rest on the Liberty views of
the SRAMs, which are typical only.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Reached
   * - Tap arrival at SS, from the top
     - within 20 ps
     - 195.4 to 202.4 ps
   * - Tap arrival at FF, from the top
     - within 20 ps
     - 129.5 to 134.1 ps
   * - Slice insertion, ``clk`` pin to the mean register, SS
     - 250 ps
     - 196.7 ps
   * - Slice skew over its registers
     - 80 ps
     - 19.5 ps
   * - SRAM clock pins against the mean register arrival, SS to FF
     - 25 ps
     - 0.9 ps before to 11.9 ps after, slew at most 34.3 ps at SS
   * - Static IR drop
     - 1%
     - 0.18% on VDD (1.26 mV) and 0.14% on VSS (1.01 mV), estimate
   * - Power at the workload, TT
     - 60.0 mW
     - 45.6 mW, of which 36.3 mW in the SRAMs, estimate
   * - Outline
     - 16,381 um2, fixed at RTL freeze
     - 16,380 um2, 97.255 by 168.425 um, core 96.174 by 167.13 um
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
slice and 2% in the top. For analysis the macros count 3, 2, 1.5 and 1 mW
(child state, child configuration, parent state, parent configuration), 25 mW
a slice. The top is fed from a regular array of 14 um bumps, 24 um apart in x
and 22.54 um in y with VDD and VSS alternating, 173 VDD and 172 VSS
(``signoff/policer_top.sources.toml``, written by ``make power-sources``). The
Power section of the specification derives the array. A package with another
bump map needs its own analysis.

Hand-off views
--------------

``make views`` collects the views of both levels in
``build/views/policer_slice`` and ``build/views/policer_top``, with the logs of
the constraint views in ``build/views/logs``. The slice's views are those of
the metal-only level of release 1.3 (``build/policer_slice_eco``), which has
``yellow_drop`` and the base's abstract, and timing views within 4 ps of the
base's (``make slice-eco-views``). The top's views are those of the ECO
(``build/policer_top_eco``), which has the read-and-clear and the same ports,
pins, outline, clock tree and placement as the frozen top, and carries the
metal-only slice's GDS. It depends on the views of both slices, the frozen top
and the ECO, so it first runs the layout flow for whatever is out of date.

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

The committed constraints take their port delays from a helper of the sign-off
tools, which an integrator does not have. The SDC views are written by the
timer after it has read them on the routed level, so each port delay stands as
a number against the reference register that the helper chose near the mean
clock arrival, and the clock is propagated. ``make views`` fails when a view
contains a ``source`` line, lacks ``create_clock`` for ``clk`` with the mode's
period, or lacks a ``-min`` or ``-max`` delay on a data port. The reference
register is a pin of the netlist that the view was written from, so the SDC
views go with that netlist and are written again after each layout.

Figures of the current build, and whether each level is signed off, are in the
README and in ``runs/``.
