First placement of the top (top-place-1)
========================================

The top's 16,600 cells were placed around the eight slice abstracts from
slice-place-1 (commit 820823b). The die is 555.6 by 369.9 um with channels of
12 um, and the keep-out (97.5 by 178.8 um) is centred at 0.303 of the die
width on the south edge.

The first floorplan gave the top region the whole north c2 slot. The counter
read multiplexer spread round the slot's edges, and the worst path
(``u_counters`` to ``u_config.response_data``) was -181 ps with a TNS of
-5,574 ps. The region was cut to a strip of 97.5 by 30 um along the central
channel, where the buses, the ring and the counters meet. That path then met,
and TNS fell to -813 ps.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``scan_out[4]``
     - -177
   * - ``scan_out[0]``
     - -157
   * - ``scan_in`` of slices 6 and 1
     - about -56
   * - ``u_slice3/ring_in_error``
     - -48
   * - ``u_config.response_data``
     - -23

The scan ports were timed for setup in ``func`` with the configuration
stream's 355 ps budget, across 300 um of die. In ``func`` the flops' scan
inputs are deselected and nothing reads ``scan_out``, so their setup is now
checked in ``shift`` only (commit bf97a56), and hold stays checked in both
modes.
