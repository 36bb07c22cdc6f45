Top from global route to GDS (top-route-1)
==========================================

The top was routed on the routed slice's views (commit 12a4841).

Global-route repair had added 8,640 buffers on nets into, over and beside the
slices, which took the top from about 16,600 to 28,789 cells. Before that
repair there was no slew, capacitance or fanout miss, and the buffers were the
repair's cure for crosstalk, which no limit asks for. After global route the
top now repairs timing alone and stops if any limit is broken.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold at SS / FF (ps)
     - Cells
     - Hold buffers
     - SLVT
   * - Clock tree
     - +32.7
     - +21.5 / +8.7
     - 19,741
     - 0.5%
     - 7.0%
   * - Global route
     - +68.8
     - +35.6 / +11.5
     - 20,013
     - 1.2%
     - 9.9%
   * - Sign-off
     - +89.7
     - +25.6 / +8.2
     - 20,039
     -
     -

Detailed routing left no marker. An earlier DRC run found 145,000 V6 spacing
and 1,400 M6 width markers in the top's own M5-to-M8 power stacks, which now
use a 78 nm cut pitch and at most five rows. Slot positions follow the slice
LEF so that channels stay at 11.87 to 11.90 um.

The H-tree taps of the routed top lie at 188.4 to 193.9 ps at SS and 124.8 to
128.3 ps at FF (spread 5.6 and 3.5 ps), with insertion of 386.6 ps and skew
across both levels of 23.0 ps at SS.

Open after this run:

* The top's DRC run reported 3,963 M4.W.3 and 122 M4.S.2 markers, every one
  inside a kit SRAM nested in a slice, which the slice's own run treats as a
  black box and passes. It stands as a fault of the sign-off command, with
  ``make top-drc-markers`` checking that no marker lies elsewhere.
* Static drop, fed ideally along every M9 strap, was 6.03% on VDD and 7.54% on
  VSS against the top's 2%, at slices 3 and 1.
* The tie that ``scan_out[32]`` left kept the port's name, so sign-off joined
  slice 3's ``slice_id[2]`` to the port (rtl, equiv and structure). The stitch
  script now renames such nets (commit bca0583), which needs a rebuild of the
  top.
