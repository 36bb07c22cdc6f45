Whole sign-off run of the rebuilt top (top-signoff-2)
=====================================================

The top was rebuilt with the denser power grid into the slices and the
scan-stitch rename, and fed from 84 bumps on each rail (commit 1e010dd and
later). ``signoff run signoff/policer_top.toml --record`` took 37 minutes, with
a CI run sharing the machine.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1360 s
           fail drop/VDD: 3.4951 % (at most 2), 24.5 mV at u_slice7 (496.248, 94.366)
           fail drop/VSS: 3.7034 % (at most 2), 25.9 mV at u_slice0 (58.008, 274.67)
   OPEN  mutants      1 of 2 items passed, 1803 s
           fail all: 80 % (at least 85), 24 of 30 caught
   OPEN  drc          3 of 5 items passed, 2222 s
   figures: ... power_mw=732.71 setup_slack_ns=0.099393 hold_slack_ns=0.012097
   SIGNOFF FAIL policer_top (not signed off): 22 passed; failed: equiv, rtl, structure, record; open: mutants, ir, drc, levels

Equivalence, rtl and structure passed; their failures were the pending rows
for the ``scan_out[32]`` net, which the rebuilt top no longer has, and the rows
were removed with the record row. With the pending list as committed now the
verdict is open on IR drop, DRC, mutants and levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-2
   * - Setup at SS
     - +89.7 ps
     - +99.4 ps
   * - Hold at FF
     - +8.2 ps
     - +12.1 ps
   * - Static drop VDD, VSS
     - 6.03%, 7.54% (fed along every M9 strap)
     - 3.50%, 3.70% (84 bumps a rail)
   * - DRC markers, all inside kit SRAMs
     - 4,085
     - 4,131

The drop sits mostly in the 1.3 um of M5 between the line where sign-off loads
each slice and the nearest M5-to-M8 stack, and in the stack. The bump rows are
aligned with those load lines. A further cut needs the slice's supply pins in
shorter pieces, so that its load spreads over more points, or more stacks over
the slices; neither was tried in this session.

``make top-drc-markers`` found all 4,131 markers of M4.W.3 and M4.S.2 inside
the kit SRAMs of the slices and none elsewhere.
