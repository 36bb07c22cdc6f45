Release 1.1 (release-1-1)
=========================

Commit eb1779c was cloned into an empty folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record`` rebuilt the slice and the frozen top
from the RTL to GDS, patched the read-and-clear into the frozen top, ran the
three whole sign-off runs, the top's IR check with the bumps moved by half a
pitch and every project check on both tops. It ended with "all sign-off steps
passed" after 4,450 s (74 minutes). The release runs of the three
configurations followed on the same build. The ``--record`` flag renewed
``runs/signoff.csv``, which is committed after the run, with the ECO's figures
added. The patch and its map had the same contents as on the working build
(eco-1), and so had every figure below.

.. code-block:: text

   SIGNOFF PASS policer_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  drc          3 of 5 items passed, 1176 s
   SIGNOFF OPEN policer_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   OPEN  drc          3 of 5 items passed, 998 s
   SIGNOFF OPEN policer_top_eco (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record

Both tops found 320 markers of M4.W.3 and 170 of M4.S.2 on the 415 of 2,072
windows that the deck checks, all inside the kit SRAMs nested in the slices
(``make top-drc-markers`` on each). ``lock`` was not applicable in the clean
clone, which has no locked copy beside it. ``signoff lock`` passes in the
working tree.

The release runs (``signoff run signoff/NAME.toml --release``) on the same
build took 840 s, 1,543 s and 1,071 s. The slice passed the release bars, and
the frozen top and the ECO failed them on the pending DRC item alone, since a
release allows nothing to be pending.

.. code-block:: text

   SIGNOFF PASS policer_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  drc          3 of 5 items passed, 1540 s
   SIGNOFF FAIL policer_top (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  drc          3 of 5 items passed, 1067 s
   SIGNOFF FAIL policer_top_eco (not signed off): 29 passed; failed: drc; not applicable: lock, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Frozen top
     - ECO
   * - Setup at SS
     - +21.6 ps
     - +92.3 ps
     - +48.0 ps
   * - Hold at SS and FF
     - +6.4 ps (worst)
     - +22.7 ps, +10.3 ps
     - +23.0 ps, +10.0 ps
   * - Static drop, VDD and VSS
     - 0.42%, 0.35%
     - 0.98%, 1.13%
     - 0.98%, 1.13%
   * - Static drop, bumps half a pitch away
     -
     - 1.27%, 1.26%
     -
   * - Power at the workload
     - 90.5 mW
     - 733.0 mW
     - 733.0 mW
   * - Mutants, all modules and control logic
     - 26 of 30, 20 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Coverage, lines and branches
     - 99.1%, 98.4%
     - 99.4%, 99.0%
     - 99.4%, 99.0%
   * - Cells, synthesis and routed
     - 37,252, 42,012
     - 16,558, 20,391
     - 17,201, 21,324
   * - ECO: cells added, moved, removed, nets rerouted
     -
     -
     - 933, 0, 0, 2,048
   * - DRC
     - none
     - 490 markers, all inside kit SRAMs of the slices
     - the same

The ECO's equiv and rtl checks proved all 3,726 flops and 83 outputs equal to
the patched RTL synthesized again and to the patched RTL.

Project checks
--------------

Flat timing of both levels, each slice with its own parasitics, the same for
the frozen top and the ECO to 0.1 ps:

.. code-block:: text

   func PASS clock_insertion_slow: 434.1 ps at most, 406.0 ps at least, over 62766 clock pins (limit 600)
   func PASS clock_skew_slow: 28.1 ps (limit 100)
   func PASS flat_setup_slow: worst slack 17.1 ps
   func PASS flat_hold_slow: worst slack 21.2 ps
   func PASS clock_insertion_fast: 278.1 ps at most, 237.3 ps at least, over 62766 clock pins (limit 600)
   func PASS clock_skew_fast: 40.8 ps (limit 100)
   func PASS flat_hold_fast: worst slack 8.2 ps

Power grid, port budgets, taps and the ECO's screen:

.. code-block:: text

   half pitch: Percentage drop  : 1.27 % (VDD), 1.26 % (VSS)
   frozen: PASS drop with each strap's load between its stacks or spread along it: 1.65% (at most 2.0%)
   ECO:    PASS drop with each strap's load between its stacks or spread along it: 1.59% (at most 2.0%)
   frozen: PASS outside ring_out: budget 533.0 ps, reached 512.7 ps, margin 20.3 ps at u_slice1/ring_out_slice[3]
   ECO:    PASS outside ring_out: budget 533.0 ps, reached 513.6 ps, margin 19.4 ps at u_slice1/ring_out_slice[3]
   tap spread, SS and FF: frozen 6.3 and 4.3 ps, ECO 6.2 and 4.3 ps (limit 20)
   PASS 3726 flops and 83 outputs agree on 32768 random states

Cell mix, keep-out, floorplan, scan shift through every chain and the reset
simulation passed on both tops. The ECO's scan shift used the frozen top's
chains, since the patch adds no flop. The CI command was not part of this
run; a clean clone of 7bd43bb passed it in 819 s with an empty ``HOME``.
