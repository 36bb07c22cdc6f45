Trial netlists at 800 ps (grade-trial-1)
========================================

Both levels were synthesized at 800 ps from the folded RTL (commit 124fbf0,
read-and-clear and ``yellow_drop`` in ``rtl/``) and placed with scan flops,
clock gates, 5% OCV and 27 ps of setup uncertainty, on the outline and
floorplan of release 1.3. The top was placed on the views of the release 1.3
slice, since the 800 ps slice had no layout yet. Slack is the placer's
estimate at SS with ideal clocks, read by ``scripts/path_classes.tcl``, which
groups the endpoints under 60 ps by their start and end registers with the
bit indices taken off.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Registers
     - Cell area (um2)
     - Utilization placed
   * - slice, 124fbf0
     - 37,952
     - 7,372
     - 8,287.2
     - 58%
   * - slice, 99a6831
     - 37,918
     - 7,372
     - 8,300.8
     - 58%
   * - top, 124fbf0
     - 17,547
     - 3,726
     - 2,478.9
     - 66% (die, with the slices)

The slice's worst class was the ring input. The request register of
``u_ring`` loaded on ``take``, which compares ``ring_in_slice`` with the
slice's number at the pin, so the compare drove about a hundred enables
inside the ring input's 360 ps. Commit 99a6831 loads the register whenever the
ring state is idle and holds it from the cycle that takes a request. Nothing
reads the register while the state is idle, so the slice's ports behave as
before (the lockstep simulation compares them).

.. list-table::
   :header-rows: 1

   * - Slice class (endpoints under 60 ps)
     - 124fbf0
     - 99a6831
   * - ``ring_in_slice`` to ``u_ring.request_index``
     - -2.1 (8)
     - none under 60
   * - ``ring_in_slice`` to ``u_ring.request_data``
     - +22.6 (46)
     - none under 60
   * - ``ring_in_slice`` to ``u_ring.state``
     - over 60
     - +54.3 (1)
   * - parent state SRAM ``rdata_out`` to ``u_meter.s3_parent_elapsed``
     - +21.0 (4)
     - +32.6 (3)
   * - ``u_meter.s5_debit_left`` to ``u_meter.s6_pool_ok``
     - +20.9 (1)
     - over 60
   * - ``u_meter.s3_parent_elapsed`` to ``u_meter.s4_parent_credit``
     - +24.0 (11)
     - +50.9 (4)
   * - ``u_meter.s3_peak_rate`` to ``u_meter.s4_peak_credit``
     - +27.0 (5)
     - +33.6 (5)
   * - ``u_meter.s3_committed_rate`` to ``u_meter.s4_committed_credit``
     - +28.4 (3)
     - +34.4 (5)
   * - ``u_ring.ring_out_data`` to ``ring_out_data``
     - +35.7 (30)
     - +52.8 (16)
   * - worst setup slack, all endpoints
     - -2.1
     - +32.6
   * - endpoints under 60 ps
     - 179
     - 70

The meter's classes moved by up to 27 ps between the two placements with no
change to the meter, which is the spread of one placement against another.

The top's worst classes, placed at 124fbf0:

.. code-block:: text

   worst slack max 13.9
       13.9     17  u_config.state[] -> u_config.response_data[]
       27.3     11  u_counters.count_frame[] -> u_counters.g_pipe[].g_counter[].low[]
       28.8      2  u_counters.count_dropped[] -> u_counters.g_pipe[].g_counter[].low[]
       36.1      3  u_counters.count_frame[] -> u_counters.g_pipe[].g_counter[].carry
       44.9      7  u_counters.g_pipe[].g_counter[].low[] -> u_counters.g_pipe[].g_counter[].low[]

Its worst path runs from the configuration state through the select of the
response word, whose last gate (an OA332x1 into 10.9 fF, 181 ps) placement
had not yet sized. Both levels were within the -40 ps that the trial asks
for, so the top's RTL was left as it was until the full pass.

Not run: hold (ideal clocks), any stage after placement, and the top on the
800 ps slice's own views.
