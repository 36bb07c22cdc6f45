H-tree, top trees and global route of the top (top-clock-1)
===========================================================

The H-tree script builds six stages of ``BUFx12f`` buffers from the ``clk``
pin to each slice's clock pin on M6 and M7, with double width and spacing
(commit 414bfbd). Slices 2 and 3 share a leaf halfway between their pins,
because the keep-out takes the leaf position that slice 3 would have had, and
the leaves of the other pairs are set half a pitch in to match. The top's own
registers hang on four trees from the leaves, delayed to the slices' mean
register arrival at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Taps at SS (ps)
     - Spread at SS
     - Taps at FF (ps)
     - Spread at FF
   * - Placed, after the tree
     - 214.8 to 216.0
     - 1.2
     - 143.6 to 144.6
     - 0.9
   * - Global route
     - 189.9 to 197.2
     - 7.3
     - 117.5 to 122.1
     - 4.6

At global route the insertion delay is 419 ps at SS and the skew across both
levels 27 ps at SS and 32.5 ps at FF (each slice counted at its mean register
arrival, from its view). Setup WNS is +54.1 ps, hold +31.9 ps at SS and
+10.1 ps at FF, with 78 gcell edges over capacity. The tap report failed as it
should on a copy with one leaf buffer moved 110 um west (spread 43.5 ps).

Global-route repair added 8,640 buffers on nets into or over the slices, which
took the top from about 16,600 to 28,789 cells. Their cause is still open.
Detailed routing of the top has not been run.
