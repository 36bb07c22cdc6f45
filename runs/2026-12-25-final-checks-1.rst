Project checks on the rebuilt top (final-checks-1)
==================================================

After the top was rebuilt with the denser grid and the scan-stitch rename
(commit 1e010dd), the project's own checks were run on the final layouts of both
levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func, SS setup
     - +10.5 ps
   * - Flat timing, SS and FF hold (func and shift)
     - +24.6 ps, +7.2 ps
   * - Clock insertion, both levels
     - 428.1 ps at SS, 273.0 ps at FF (limit 600)
   * - Clock skew, both levels
     - 24.1 ps at SS, 38.7 ps at FF (limit 100)
   * - H-tree taps
     - spread 3.8 ps at SS, 2.5 ps at FF (limit 20)
   * - Keep-out
     - no cell, no signal segment on M1 to M7 over it
   * - Scan shift, slice and top
     - 4 and 36 chains pass
   * - Reset from X, slice and top
     - 6 and 5 checks pass
   * - Cell mix, slice and top
     - SLVT 2.4% and 8.5%, hold buffers 2.1% and 2.0% of cell area

Flat setup fell from +19.4 ps (flat-1) to +10.5 ps, on the same slice, because
the rebuilt top's own paths changed with its grid. Before the rename, the
slice's four-state reset run had failed on ``ring_out_kind``, which the RTL
now resets (commit b08aa72).
