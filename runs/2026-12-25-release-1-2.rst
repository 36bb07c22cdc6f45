Release 1.2 (release-1-2)
=========================

Commit 208aa04 was cloned into an empty folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record`` rebuilt the gated slice, the frozen top
on its views and the ECO on the frozen top from the RTL to GDS, ran the three
whole sign-off runs, the top's IR check with the bumps moved by half a pitch
and every project check on both tops. It ended with "all sign-off steps
passed" after 3,877 s (65 minutes). The layout of both levels and the ECO took
about 4 minutes of it. The patch and its map had the same contents as on the
working build. ``--record`` renewed ``runs/signoff.csv``, committed after the
run.

.. code-block:: text

   SIGNOFF PASS policer_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN policer_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN policer_top_eco (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record

Both tops found 320 markers of M4.W.3 and 170 of M4.S.2 on the 415 of 2,072
windows that the deck checks, all inside the kit SRAMs nested in the slices,
as in release 1.1 (``make top-drc-markers`` on each). ``lock`` was not
applicable in the clean clone, which has no locked copy beside it; ``signoff
lock`` passes in the working tree.

Release runs
------------

The release runs (``signoff run signoff/NAME.toml --release``) on the same
build took 872 s, 948 s and 1,002 s. The slice passed the release bars, and
the frozen top and the ECO failed them on the pending DRC item alone, since a
release allows nothing to be pending.

.. code-block:: text

   SIGNOFF PASS policer_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  drc          3 of 5 items passed, 944 s
   SIGNOFF FAIL policer_top (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  drc          3 of 5 items passed, 997 s
   SIGNOFF FAIL policer_top_eco (not signed off): 29 passed; failed: drc; not applicable: lock, antenna, rebuilt, faults

The first release runs of the slice and of the frozen top were killed by the
kernel for memory (exit 137), because a CI run had been started beside them,
and the first run of the ECO then also failed ``levels`` and ``record``, since
no release run of the slice had judged its GDS. All three were run again one
at a time, the slice first, with the results above. The CI command
(``.ci/run`` with an empty ``HOME``) then passed alone on a clean clone of
b669882 in 796 s.

Power
-----

Sign-off's power check on the workload run of the locked testbench, at TT,
unchanged from release 1.1 (no ``power.workload``, window or corner is set).
The die's figure is the top's own logic and the eight slices as the slice's
run gives them.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.1
     - Release 1.2
   * - Slice, total (goal 60.0)
     - 90.49
     - 45.59
   * - Slice SRAM clock pins
     - 54.49
     - 9.75
   * - Slice SRAM analysis figure and leakage
     - 25.00 + 1.55
     - 25.00 + 1.55
   * - Slice flops
     - 5.26
     - 5.27
   * - Slice clock tree
     - 2.73
     - 2.57
   * - Slice other logic
     - 1.46
     - 1.45
   * - Die, frozen top (goal 500)
     - 733.03
     - 373.81
   * - of it, eight slices
     - 723.90
     - 364.72
   * - of it, the top's own logic (release 1.1 by difference)
     - 9.13
     - 9.09
   * - Die, ECO (goal 500)
     - 733.0
     - 373.83

The kit's SRAM views charge 1.345 pJ on every clock edge whether or not the
macro is enabled, so the saving is what the kit's views give. A compiled SRAM
draws less on a deselected edge, and gating would save less there. The
workload's own bank accesses use 3.08 clock pins a cycle, which bounds the
SRAM clock power at 9.41 mW, and the gates open 3.20.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Frozen top
     - ECO
   * - Setup at SS
     - +18.6 ps
     - +76.1 ps
     - +44.4 ps
   * - Hold at SS and FF
     - +24.3 ps, +7.3 ps
     - +24.7 ps, +10.5 ps
     - +35.9 ps, +11.4 ps
   * - Static drop, VDD and VSS
     - 0.18%, 0.14%
     - 0.49%, 0.57%
     - 0.49%, 0.57%
   * - Static drop, bumps half a pitch away
     -
     - 0.64%, 0.64%
     -
   * - Mutants, all modules and control logic
     - 27 of 30, 20 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Coverage, lines and branches
     - 99.1%, 98.4%
     - 99.4%, 99.0%
     - 99.4%, 99.0%
   * - Cells, synthesis and routed
     - 37,543, 42,199
     - 16,558, 20,376
     - 17,201, 21,317
   * - ECO: cells added, moved, removed, nets rerouted
     -
     -
     - 941, 0, 0, 2,228 (goals 984, 0, 0, 2,277)

Worst paths
-----------

Each level's sign-off run, functional mode:

.. list-table::
   :header-rows: 1

   * - Level, check, corner
     - Slack
     - From, to
   * - slice, setup, SS
     - +18.6 ps
     - ``ring_in_valid`` to ``u_ring.ring_out_data[5]``
   * - slice, hold, SS
     - +24.3 ps
     - ``u_meter.s3_pool[1]`` to ``u_meter.s3_parent_burst[1]`` (SI)
   * - slice, hold, FF
     - +7.3 ps
     - ``scan_in[1]`` to ``u_ring.ring_out_opcode[0]`` (SI)
   * - frozen top, setup, SS
     - +76.1 ps
     - ``cfg_out_ready`` to ``u_config.cfg_out_data[3]``
   * - frozen top, hold, SS and FF
     - +24.7 ps, +10.5 ps
     - ``u_counters.count_frame[22]`` to ``u_counters.count_length[108]`` (SI)
   * - ECO, setup, SS
     - +44.4 ps
     - ``u_config.header[1]`` to ``u_config.response_data[40]``
   * - ECO, hold, SS
     - +35.9 ps
     - ``u_counters.g_pipe[5].g_counter[7].low[0]`` to ``u_counters.count_length[111]`` (SI)
   * - ECO, hold, FF
     - +11.4 ps
     - ``cfg_in_data[2]`` to ``u_config.in_data[2]``
   * - flat, setup, SS (both tops)
     - +13.8 ps
     - ``u_slice7/u_meter.s3_committed_rate[1]`` to ``u_slice7/u_meter.s4_committed_credit[18]``
   * - flat, hold, SS (both tops)
     - +25.0 ps
     - ``u_slice4/u_meter.s3_pool[1]`` to ``u_slice4/u_meter.s3_parent_burst[1]``
   * - flat, hold, FF (both tops)
     - +8.3 ps
     - ``u_slice1/u_queue.entries[0][30]`` to ``u_slice1/u_queue.entries[1][30]``

The slice's clock-gating checks on the routed slice of this build (``make
gating-timing``, 43 s): the worst setup slack at SS is 135.7 ps at the write
gate of child state bank 2 and 139.5 ps at the read gate of parent state bank
0, the worst hold slack 248.9 ps at SS and 126.8 ps at FF.

.. code-block:: text

   slow     gates   18  worst setup slack at an enable   135.7 ps
   slow     gates   18  worst hold slack at an enable   248.9 ps
   fast     gates   18  worst hold slack at an enable   126.8 ps

Project checks
--------------

.. code-block:: text

   func PASS clock_insertion_slow: 448.3 ps at most, 405.7 ps at least, over 62766 clock pins (limit 600)
   func PASS clock_skew_slow: 42.6 ps (limit 100)
   func PASS flat_setup_slow: worst slack 13.8 ps
   func PASS flat_hold_slow: worst slack 25.0 ps
   func PASS clock_insertion_fast: 280.2 ps at most, 238.6 ps at least, over 62766 clock pins (limit 600)
   func PASS clock_skew_fast: 41.6 ps (limit 100)
   func PASS flat_hold_fast: worst slack 8.3 ps
   slow     macro pins   18  offset   -0.9 to  +10.9 ps from the register mean, worst slew  34.3 ps
   typical  macro pins   18  offset   +1.7 to  +11.4 ps from the register mean, worst slew  23.5 ps
   fast     macro pins   18  offset   +2.9 to  +11.9 ps from the register mean, worst slew  17.7 ps
   frozen: PASS outside ring_out: budget 533.0 ps, reached 496.3 ps, margin 36.7 ps at u_slice1/ring_out_slice[3]
   ECO:    PASS outside ring_out: budget 533.0 ps, reached 496.2 ps, margin 36.8 ps at u_slice1/ring_out_slice[3]
   frozen: PASS drop with each strap's load between its stacks or spread along it: 0.83% (at most 2.0%)
   ECO:    PASS drop with each strap's load between its stacks or spread along it: 0.80% (at most 2.0%)
   tap spread, SS and FF: frozen 6.9 and 4.6 ps, ECO 6.8 and 4.5 ps (limit 20)
   PASS 3726 flops and 83 outputs agree on 32768 random states
   eco-check-failures: 4 passed, 0 failed

Cell mix (slice 2.3% SLVT and 1.9% hold buffers, frozen top 7.8% and 1.9%,
ECO 7.9% and 1.9%), keep-out, floorplan, scan shift through every chain and
the reset simulation passed on both tops.

Not run here
------------

``make gating`` and ``make gating-failures`` are not part of ``make
signoff``. Of them the timing and scan parts were run on this build and
passed (scan: 4 passed, 0 failed).
