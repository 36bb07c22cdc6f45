First flat timing across both levels (flat-1)
=============================================

``make flat-timing`` links the routed top (``6_final.v``) with the routed
slice netlist in all eight instances, reads the top's SPEF and each slice's
SPEF at its instance, and times both modes at SS for setup and at SS and FF for
hold (commit 4afc9a1). Every driver is annotated.

The first two attempts failed for reasons in the script, not in the layout:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst setup at SS
     - Worst hold at SS, FF
     - Cause
   * - 1
     - -227.7 ps (``verdict3_action[0]``)
     - -307.5, -190.8 ps (``desc3_length[0]``)
     - the SDC was read without ``clock_tree_built``, so the port budgets
       counted from the ideal clock edge, about 400 ps before the registers'
       arrival
   * - 2
     - -28.8 ps (``u_slice2/u_meter.s3_parent_rate[3]`` to
       ``s4_parent_credit[14]``)
     - +9.7, -0.3 ps
     - the top SDC's 10% derate on the slice abstracts reached every cell
       inside the slices
   * - 3
     - +19.4 ps
     - +25.6, +8.1 ps
     - slices at the specification's 5%, their SRAMs at 10%

.. code-block:: text

   func PASS clock_insertion_slow: 432.7 ps at most, 396.7 ps at least, over 62766 clock pins (limit 600)
   func PASS clock_skew_slow: 36.0 ps (limit 100)
   func PASS flat_setup_slow: worst slack 19.4 ps
   func PASS flat_hold_slow: worst slack 25.6 ps
   func PASS flat_hold_fast: worst slack 8.1 ps
   shift PASS flat_setup_slow: worst slack 4064.3 ps
   shift PASS flat_hold_fast: worst slack 8.1 ps

The top was routed with slice views from an earlier slice layout than the one
timed here. Both slice layouts come from the same netlist flow, and the slice's
ports are registered, so the boundary paths differ little, but the top should
be timed again once it is routed on the current views.
