Synthesis at three slice sizes
==============================

Both levels were synthesized at full size at 889 ps from the first run, with
``CHILDREN`` at 256, 512 and 1,024 (``make sizes``, commit 94cc97d). The slice
RTL is unchanged between the three runs except for the package value.

.. list-table::
   :header-rows: 1

   * - CHILDREN
     - Slice cells
     - Slice registers
     - Slice area (um2, with SRAMs)
     - Slice SRAMs
     - Top cells
   * - 256
     - 23,787
     - 4,792
     - 5,175
     - 8
     - 16,674
   * - 512
     - 37,410
     - 7,367
     - 8,275
     - 12
     - 16,579
   * - 1,024
     - 65,872
     - 12,502
     - 14,453
     - 20
     - 16,519

The cell count grows by about 53 cells a child. Most of it is the parent map
(7 flops a child) and the ages (3 flops a child and a parent), each flop with
its write multiplexer and its share of the 512-way read multiplexers. At 512
children the ages and the parent map hold about 28,600 of the slice's cells.

Choice
------

``CHILDREN`` stays at 512. At 256 the cell count (23,787) is nearest the
specification's estimate of 23,000 cells a slice, but the slice then has 8
SRAMs, not the 12 that the specification lists for a slice (four child state,
four child configuration, two parent state and two parent configuration
banks), and the die would hold 64 macros instead of 96. At 512 the slice
matches the specification's memories and the die its 96 macros, and the
37,410 cells lie within the size limit (1.5 times the planned 46,000 of the
limits file). The slice and die outlines are derived from this size at 52%
utilization (see the floorplan records).

What was not run
----------------

No bench run at 256 or 1,024 children has been made, since the bench cannot
override the package. At 1,024 the slice's worst slack in synthesis was
-378 ps, so that size would need more pipelining in the S0 lookup.
