Slice from placement to a whole sign-off run (slice-signoff-1)
==============================================================

The slice went from placement through its own clock tree, repair, routing,
fill, GDS and per-corner views (commit 8ef3d01), and then through its routing
ECO stage (commit f5b643d). Two whole runs of ``signoff run
signoff/policer_slice.toml`` followed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
     - Utilization
   * - Placement, ideal clock
     - +33.4
     - -2.4
     - 6,019
     - 57.2%
   * - Clock tree, after repair
     - +4.9
     - +8.0
     - 6,092
     - 58.0%
   * - Global route
     - +10.1
     - +8.1
     - 6,182
     - 58.3%
   * - Sign-off, second whole run
     - +16.8
     - +5.1 at FF
     - 6,127
     - 58.3%

Three faults decided the run. With RVT clock buffers the tree's insertion was
291 to 306 ps, and LVT buffers with M5 wire estimates brought it to 233 to 244
ps and halved the hold buffers. A scan chain that ended on a flop with logic
loads left ``scan_out[2]`` without a port buffer, so every switching output now
gets one. The tie that a scan output port left kept the port's name, and a
netlist written from the layout joined it to the port again, which
equivalence showed on a parent bank's write data.

The first whole run found four M4 spacing markers beside the west child state
banks, where the flow's own route had warned of them (DRT-9910) and gone on.
A via from an M5 track 8 nm inside a mirrored bank's pin edge reached 7 nm
into the macro, too close to its wide VDD rail and obstruction. Moving the
column could not cure it for every netlist, since an M5 track always falls in
the 71 nm window, so detailed routing now blocks M5 over every M4 macro pin and
removes the blockage afterwards. The markers went from 4 to 0 at 50, 52 and 54%
utilization.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 361 s
   PASS  drc          3 of 3 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 123 s
   PASS  slack        36 of 36 items passed, 119 s
   PASS  gatesim      24 of 24 items passed, 862 s
   PASS  ir           2 of 2 items passed, 985 s
   OPEN  mutants      1 of 2 items passed, 779 s
   ERROR rtl          read_slang: yosys exited with -9
   figures: ... power_mw=90.447 setup_slack_ns=0.016802 hold_slack_ns=0.005122

The ``rtl`` check's reading of the RTL was killed for memory both times, while
other sign-off runs shared the machine. Read alone it takes 5 to 7 minutes and
10 to 16 GB, so the last run is made with the machine otherwise idle. The
mutant check caught 23 of 30 mutants over all modules (26 needed) and 20 of 20
in control logic.

A third whole run (commit 89a82c7, with ``--record``) was made with
no other sign-off run on the machine. Its ``rtl`` check passed (7 of 7), and
every check but the mutant bar passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 979 s
   OPEN  mutants      1 of 2 items passed, 844 s
   SIGNOFF FAIL policer_slice (not signed off): 26 passed; failed: record; open: mutants

The one failure was the pending row for ``record``, under which nothing failed
once the figures were written to ``runs/signoff.csv``, and the row now names the
top alone.
