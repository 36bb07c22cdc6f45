First full pass at 800 ps (grade-pass-1)
========================================

Both levels went from the netlists of commit 99a6831 to GDS on the outline of
release 1.3 (slice 97.255 by 168.425 um), with the slice's spare groups, its
scan chains and tree, the top's H-tree, the top's spare groups and every
stage of the committed flow. The top's spare script was the one of commit
de2d468 in its working state (88 groups, against 136 in the committed one),
and the top had no hook on the slices' output loads yet. The slice took about
two minutes from placement to its views on 8 threads, and the top about five.

Slice
-----

Global placement put the parent map at (51.3, 133.5) um, in the upper half of
the core, and the tree came out with a path depth of 6 to 8 and a latency of
220.9 to 234.7 ps (mean register insertion 233.5 ps at SS by ``make
slice-clocks``). Setup met at every stage. Sign-off (``signoff run
signoff/policer_slice_fast.toml``) gave SIGNOFF FAIL, on items that were not
the layout's:

.. list-table::
   :header-rows: 1

   * - Failed check
     - Cause
     - Fixed in
   * - bench, coverage, mutants, gatesim
     - the design file still named the run ``counters``, which the locked
       testbench calls ``read_clear``
     - 1daa3e2
   * - sdc
     - the ring inputs matched both the 480 ps entry for every port and their
       own 440 ps, and sign-off holds a port to every entry that names it
     - 1daa3e2
   * - record
     - ``runs/signoff.csv`` had no row for the new level
     - the run with ``--record``

Every other check passed, the ``rtl`` check among them (1,125 s), with these
figures: setup +14.7 ps at SS, hold +7.1 ps, 50.87 mW at the workload,
1,250 M/s without conflicts, 1,109.4 M/s with random children and 10 cycles
of latency.

Top
---

The routed top read +37.2 ps of setup at SS and -1.4 ps of hold at FF. The
routed repair's hold buffers then cost an input path 43 ps once extracted
(``desc4_valid`` to ``g_station[4].u_station.slice_desc_valid``, three hold
buffers behind a long input wire), and the stage stopped at -5.5 ps. The stage
now repairs in up to three rounds (commit 7252d6c):

.. code-block:: text

   [INFO FLW-0971] routed: setup 37.20 ps at SS, hold 25.29 ps at SS and -1.40 ps at FF
   [INFO FLW-0974] after repair round 1: setup -5.50 ps at SS, hold 35.60 ps at SS and 10.50 ps at FF
   [INFO FLW-0974] after repair round 2: setup 14.33 ps at SS, hold 36.09 ps at SS and 10.50 ps at FF

The top was not signed off on this outline.

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - setup +9.1 ps at SS, hold +23.9 ps at SS and +7.3 ps at FF, insertion
       at most 457.4 ps, skew 47.2 ps at SS
   * - ``make port-budgets``
     - every group within budget, the closest ring outputs outside (492.9 of
       520 ps), the descriptor inputs inside (306.5 of 320 ps) and the ring
       inputs inside (346.0 of 360 ps)
   * - ``layout-check``, ``top-keepout``, ``slice-clocks``, ``slice-mix``,
       ``top-mix``, ``top-taps``, ``slice-spares``, ``slice-spares-failures``,
       ``slice-views-failures``
     - pass

No path called for a change of the RTL: the slice met setup by 14.7 ps in
sign-off, flat timing by 9.1 ps, and the only miss on the way, in the top's
routed repair, came from the repair itself. The RTL was frozen as it stood
(``runs/2026-12-26-rtl-freeze-1-4.rst``).
