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
arrival at SS and FF. On the routed top the taps lie at 188.4 to 193.9 ps at SS
and 124.8 to 128.3 ps at FF. Flat timing across both levels reads an insertion
delay of at most 432.7 ps at SS and a skew of 36.0 ps (limits 600 and 100
ps).

``rst_n`` is synchronous and must be low for at least 16 cycles. The policer
takes configuration and descriptors again once ``cfg_in_ready`` and
``desc<p>_ready`` rise, about 140 cycles after the release.

Per-slice budgets
-----------------

The slice's constraints give the outside of every port 60% of the period. Inside
the slice every input is registered at its pin and every output comes from a
register.

.. list-table::
   :header-rows: 1

   * - Slice port group
     - Outside budget (ps)
     - Inside (ps)
   * - Descriptor inputs, ``time_now``, ``ring_in_*``, ``rst_n``,
       ``slice_id``
     - 533 input delay
     - 356
   * - ``desc_ready``, ``verdict_*``, ``ring_out_*``, ``init_done``
     - 533 output delay
     - 356
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``shift``
     - 60% of 10 ns
     - 40% of 10 ns

A slice-to-slice ring hop keeps 178 ps for wire and buffers after both
insides. Hops that span two branches of the H-tree also carry the 5% derate on
the uncommon clock path (about 50 ps of setup at SS and 30 ps of hold at FF),
which the hold buffers in the channels absorb.

Power
-----

Slices carry power on M1 to M5 with M5 straps. The top carries power on M8 and
M9 and reaches the slices' M5 straps with stacked vias. The static IR-drop
limit of 3% is shared as 1% inside a slice and 2% in the top. For analysis the
macros count 3, 2, 1.5 and 1 mW (child state, child configuration, parent
state, parent configuration), 26 mW a slice.

Hand-off views
--------------

``make views`` builds, for the slice and for the top, the GDS, the LEF, the
Liberty of each corner, the netlist, the SPEF and the SDC of each mode, in
``build/views/``. Figures of the current build, and whether each level is
signed off, are in the README and in ``runs/``.
