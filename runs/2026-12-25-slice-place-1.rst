First placement of the slice (slice-place-1)
============================================

The slice netlist of 37,788 cells (7,366 registers) was floorplanned at 52%
utilization of cells and macros, scan-swapped, placed and stitched into four
chains of 1,841 or 1,842 flops (commit 820823b).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 16,162 um2, die 97.5 by 168.9 um
   * - Utilization after placement
     - 56.7% (53.4% counting scan flops as the flops they replaced)
   * - Congestion, M2 to M5
     - 33.6% of tracks, 6 gcell edges over by one track
   * - Worst setup at SS, ideal clock
     - +16.1 ps, ``u_meter.s4_committed_room[8]`` to ``u_meter.s5_increase[22]``

The slice is larger than the plan's 85 by 148 um because the RTL has 37,410
cells against the estimate of 23,000 (see synthesis-sizes). The die grows to
about 556 by 370 um at the same 1.5 to 1 ratio.
