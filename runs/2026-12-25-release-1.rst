Release 1.0 (release-1)
=======================

Commit b443fe5 was cloned into an empty folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from the RTL to GDS,
ran both whole sign-off runs and every project check. It ended with "all
sign-off steps passed" after 2,708 s (45 minutes). The release runs of both
levels followed on the same build. The ``--record`` flag renewed
``runs/signoff.csv``, which is committed after the run.

.. code-block:: text

   SIGNOFF PASS policer_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  drc          3 of 5 items passed, 1194 s
           fail rule/M4.S.2: 170 of 'Min. horizontal spacing between M4 : 40nm' at (128.37, 201.90) ...
           fail rule/M4.W.3: 320 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF OPEN policer_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The release runs (``signoff run signoff/NAME.toml --release``) on the same
build took 974 s and 1,261 s. The slice passed the release bars, and the top
failed them on the pending DRC item alone, since a release allows nothing to
be pending.

.. code-block:: text

   SIGNOFF PASS policer_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  drc          3 of 5 items passed, 1256 s
   SIGNOFF FAIL policer_top (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` was not applicable in the clean clone, which has no locked copy
beside it. ``signoff lock`` passes in the working tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS
     - +21.6 ps
     - +92.4 ps
   * - Hold at SS and FF
     - +6.4 ps (worst)
     - +22.9 ps, +10.3 ps
   * - Static drop, VDD and VSS
     - 0.42%, 0.35%
     - 0.96%, 1.40%
   * - Power at the workload
     - 90.5 mW
     - 733.0 mW
   * - Mutants, all modules and control logic
     - 26 of 30, 20 of 20
     - 26 of 30, 16 of 20
   * - Coverage, lines and branches
     - 99.1%, 98.4%
     - 99.4%, 99.0%
   * - Cells, synthesis and routed
     - 37,252, 42,012
     - 16,558, 20,392
   * - DRC
     - none
     - 490 markers, all inside kit SRAMs of the slices

Project checks
--------------

Flat timing of both levels, each slice with its own parasitics:

.. code-block:: text

   func PASS clock_insertion_slow: 434.3 ps at most, 406.2 ps at least, over 62766 clock pins (limit 600)
   func PASS clock_skew_slow: 28.1 ps (limit 100)
   func PASS flat_setup_slow: worst slack 17.1 ps
   func PASS flat_hold_slow: worst slack 21.2 ps
   func PASS clock_insertion_fast: 278.1 ps at most, 237.3 ps at least, over 62766 clock pins (limit 600)
   func PASS clock_skew_fast: 40.8 ps (limit 100)
   func PASS flat_hold_fast: worst slack 8.2 ps

The worst setup path at SS runs from ``u_slice1/u_meter.s4_parent_credit[0]``
to ``u_slice1/u_meter.s5_pool[23]`` (arrival 1,221.8 ps, required 1,238.9 ps),
and the worst hold path at FF from ``u_slice1/u_meter.s4_parent_credit[2]`` to
``u_slice1/u_ages.parent_age[14][1]`` (arrival 269.0 ps, required 260.8 ps).
Both lie inside a slice. The named paths:

.. code-block:: text

   path ring_hop_slice3_to_slice5 setup_slow: slack 186.2 ps
   path ring_hop_slice1_to_slice3 setup_slow: slack 178.3 ps
   path descriptor_into_slice1 setup_slow: slack 458.1 ps
   path descriptor_into_slice3 setup_slow: slack 285.4 ps
   path ring_hop_slice3_to_slice5 hold_fast: slack 118.0 ps
   path ring_hop_slice1_to_slice3 hold_fast: slack 147.6 ps
   path descriptor_into_slice1 hold_fast: slack 44.1 ps
   path descriptor_into_slice3 hold_fast: slack 79.3 ps

The hop from slice 3 to slice 5 spans the two halves of the tree and shares
only the clock pin, root and trunk (70.7 ps late and 60.3 ps early at SS). The
derates on the rest of its clock paths cost about 33 ps of setup at SS and 21
ps of hold at FF, less 10.4 ps and 5.6 ps of reconvergence credit.

H-tree taps (``make top-taps``, final layout):

.. code-block:: text

   slice      net                 SS        FF
   u_slice0   clk_tap0         203.2     134.1
   u_slice1   clk_tap1         205.3     135.9
   u_slice2   clk_tap2         200.9     132.8
   u_slice3   clk_tap3         204.9     135.3
   u_slice4   clk_tap4         199.0     131.6
   u_slice5   clk_tap5         201.0     133.3
   u_slice6   clk_tap6         199.8     132.1
   u_slice7   clk_tap7         200.4     132.7
   spread                        6.3       4.3
   limit                        20.0      20.0
   slice tree latency          190.9     114.8
   insertion delay             399.3     250.7
   skew across both levels      22.9      29.7

Port budgets at SS (``make port-budgets``) pass in every group. The closest
are the ring outputs, at 512.3 ps of their 533 ps outside budget (slice 1 round
the keep-out), and the ring inputs inside the slice, at 330.0 ps of 356 ps.

.. code-block:: text

   PASS drc_markers: 490 markers of M4.W.3, M4.S.2 inside the slices' SRAMs, 0 elsewhere
   note: with the load beyond the outermost stacks of a strap, 2.45%
   PASS drop with each strap's load between its stacks or spread along it: 1.51% (at most 2.0%)

The marker check was shown to fail once: with one M4.W.3 marker at
(300.0, 185.0), outside every SRAM, added to a copy of an earlier report, it
printed ``FAIL drc_markers: 4131 markers of M4.W.3, M4.S.2 inside the slices'
SRAMs, 1 elsewhere`` and exited with 1. The keep-out, scan shift of all 40
chains, the four-state reset simulation of both netlists, the clock tree and
cell mix of both levels, the floorplan checks and the four SDC views passed
too. The cell mix gives 1.4% SLVT cells and 2.0% of the cell area in hold
buffers in the slice, and 11.0% and 1.9% in the top.

The top's DRC deck ran on 415 of the die's 2,072 windows, as the command does
at this size, so the count of 490 markers is that of those windows. Its
earlier runs drew other windows and counted 4,131.
