First whole sign-off run of the top (top-signoff-1)
===================================================

``signoff run signoff/policer_top.toml`` ran on a copy of the routed top and
slice of commit 12a4841 (20 minutes). Nineteen checks passed, among them
slack, clocks, electrical, routing, LVS, grid, macros, placement, coverage and
the goals.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 64 s
   PASS  routing      6 of 6 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 410 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  ir           0 of 2 items passed, 525 s
   OPEN  mutants      1 of 2 items passed, 1076 s
   OPEN  drc          3 of 5 items passed, 1213 s
   SIGNOFF FAIL policer_top (not signed off): 19 passed; failed: gatesim, crossings, power; open: mutants, equiv, rtl, structure, ir, drc, levels, record

The three failures were pending rows under which nothing failed any more
(gatesim, crossings and power passed), and the rows were removed. What stays
open:

* ``equiv``, ``rtl`` and ``structure``: slice 3's ``slice_id[2]`` tie kept the
  name ``scan_out[32]``, which sign-off joined to the port. Fixed in the stitch
  script (commit bca0583), pending a rebuild of the top.
* ``ir``: 6.03% on VDD and 7.54% on VSS against 2%.
* ``drc``: markers inside the kit SRAMs nested in the slices, a fault of the
  sign-off command (see ``signoff/pending``).
* ``mutants``: 17 of 30 on this run's bench, 24 of 30 on the later one.
* ``levels``: the slice's own run is not a pass.
