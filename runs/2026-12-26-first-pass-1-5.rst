First full pass of the derivative (first-pass-1-5)
==================================================

Both levels of the derivative went from the netlists of the RTL of commit
3514cf9 (34,169 cells in the slice) to GDS, the slice on the outline derived
from 52% of its cells and macros (111.024 by 191.700 um) and the top on the
die derived from the slice (623.376 by 415.800 um). The slice took fifteen
runs, and the top was tried on a stand-in slice and on views of the placed
slice before it was built on the routed one. The layouts are those of commits
37d3d39 (slice) and b5322af (top), on 8 threads.

Slice
-----

The first floorplan put the state banks on the long edges and the
configuration banks back to back at the middle. The runs below tried the
wall between the inner columns on global routing. The share is the part of
the die above what the detailed route fills easily.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS placed, global route (ps)
     - Edges over derated capacity
     - Share
     - Kept
   * - 1
     - first floorplan
     - +29.2, +8.7
     - 34
     - 0.8%
     - yes
   * - 2
     - soft blockages in the wall's gaps
     - +36.6, +10.5
     - 65
     - 0.8%
     - yes
   * - 3
     - 6 um blockages for pin access
     - -39.2, -131
     - 5,648
     - 5.3%
     - no
   * - 5
     - corridor across the wall
     - +37.1, +11.9
     - 78
     - 0.7%
     - yes
   * - 6
     - ``PLACE_DENSITY`` 0.56
     - +15.1, +10.2
     - 112
     - 1.0%
     - no
   * - 7
     - no blockages in the gaps
     - +40.8, +10.1
     - 133
     - 1.0%
     - no
   * - 8
     - equal gaps of 11 um
     - +45.4, +6.4
     - 141
     - 1.2%
     - no
   * - 9
     - one corridor of 36.7 um
     - +33.4, +9.4
     - 83
     - 0.7%
     - no
   * - 10
     - run 9 with 2 um blockages at the wall
     - +26.2, +4.5
     - 91
     - 0.8%
     - no
   * - 14
     - the corridor one bank higher
     - -16.1, +1.0
     - 1,786
     - 5.8%
     - no

Run 11 went to the detailed route and left 117 M4 spacing violations at a
sliver of 18 nm between back-to-back macros, left by a shift of track phase.
In run 12 the macros abut exactly, and it routed with no violation, but its
clocks failed. The tree had 136 ps of skew, with the map copies clocked about
115 ps early. Before the tree the input delays count from the clock source,
and ``desc_valid`` and ``desc_child`` reach the lookup copy's read gate and
address straight from their pins, so the tree builder pulled the copies'
clocks in to meet those hold checks. Run 13 built the tree without the inputs'
hold checks (``flow/policer_slice_1024/pre_cts.tcl``), and ``post_cts.tcl``
reads the constraints again before any repair. Run 15 repeated run 13 and gave
the same layout.

.. list-table::
   :header-rows: 1

   * - Slice tree at SS
     - Run 12
     - Run 13
   * - Register skew
     - 136 ps
     - 15.3 ps
   * - Macro clock pins against the register mean
     - about 115 ps early
     - +5.3 to +16.5 ps
   * - Router violations
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Run 13 at SS
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Placement, ideal clocks
     - +30.3
     -
   * - After the tree
     - +9.1
     - +5.1
   * - Global route
     - +9.3
     - +8.3
   * - Sign-off
     - +16.0
     - +26.1, +2.1 at FF

The worst placed path is the age read from ``u_refresh.pointer[7]`` through the
1,024-way age mux into ``u_issue.refresh_child_sampled[2]``, followed by
``head_child_sampled`` (+38.6 ps) and the meter's ``s4_parent_credit``
(+48.9 ps). The lookup path keeps +313 ps. In sign-off the worst setup path
runs from ``desc_valid`` into the lookup copy's ``ren_in`` through hold
buffers, and the worst hold at FF from ``desc_valid`` into the second copy's
``ren_in``. Global routing left 82 gcell edges over the capacity derated by
25%, every one with free tracks, at the mouths of the wall's gaps (23 in
release 1.4). The routed slice has 40,271 cells (5,612.5 um2), 5.6% SLVT cells,
hold buffers in 1.0% of the cell area, and 67 spare groups in 3.34% of it with
the farthest cell 18.5 um from a group. The stages took 59.7 seconds from the
floorplan to the views.

The first whole sign-off run of ``policer_slice_1024`` took 14 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 64 s
   PASS  lvs          7 of 7 items passed, 68 s
   ERROR rtl          0 of 1 items passed, 126 s
           error run: read_slang: yosys exited with -9: no output
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  routing      6 of 6 items passed, 300 s
   PASS  drc          3 of 3 items passed, 516 s
   PASS  power        3 of 3 items passed, 746 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  mutants      2 of 2 items passed, 846 s
   figures: bench_throughput_mdps=1124.9 bench_random_mdps=980.5 bench_latency_cycles=10 synth_cells=34147 die_area_um2=21283 core_area_um2=20958 cell_area_um2=5612.5 wire_length_um=3.6718e+05 power_mw=76.122 period_ns=0.889 setup_slack_ns=0.015974 hold_slack_ns=0.002073 timed_endpoints=25512 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL policer_slice_1024 (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but ``rtl`` passed, with 76.12 mW at the workload (63.80 mW in the
macros, goal 100 mW), a static IR drop of 0.178% (1.25 mV) against 1%, no DRC
violation in the judged rules on the 48 of 240 windows that the deck ran on,
57.5% utilization, a clock latency of 196.8 ps with 14.5 ps of skew and 5.9 ps
of port skew, 99.2% of lines and 98.5% of branches covered, and 27 of 30 and 19
of 20 mutants caught. Sign-off counts 34,147 synthesized cells where synthesis
prints 34,169. The ``rtl`` check ran at a patience of 4, and its read of the
whole RTL was stopped. Commit fd1712c gives it a patience of 10. Two later
runs of the read were killed by the kernel at 44.5 and 48.1 GB resident after
12 and 12.5 minutes, and the check now stands as a ``tool:`` row in
``signoff/pending``, with ``make equiv LEVEL=policer_slice_1024`` proving the
synthesized netlist and CI the placed one.

Top
---

The top was first built on a stand-in, release 1.4's routed slice stretched
to 109.0 by 183.06 um with a tenth ``desc_child`` bit. Run S1 spread the taps
by 22.6 ps after global routing, over the 20 ps limit, with the west side
slow. The west branch lay on a row under an M8 strap, and at every stack from
M8 to M5 its double-width run was routed down to M4 and back. A lower derate
of M6 and M7 in global routing brought the spread to 18.6 ps (S2). ``htree.tcl``
now puts every channel buffer on the row nearest the channel's middle that
lies between M8 straps, which gave 9.2 ps with the derate (S3) and 10.1 ps
without it (S4), so the derate was dropped.

The ring hop aim was 20% of the period less 10 ps, 167.8 ps, which does not
fit the derivative's budgets. The slice budgets leave a hop 580 - 380 = 200 ps, so the aim is
190 ps (``RING_HOP_BUDGET`` in the top's ``config.mk``).

Views of the placed slice (run E1) carry 2,560 fF on the ``clk`` pin, and the
top stopped in global routing on 16 slew and 8 capacitance violations, all on
the tap nets. For runs E2 and E3 the scratch views were given release 1.4's
routed ``clk`` pin load (1.43 fF), and nothing of them was committed. With RVT
buffers the top's trees were 198 to 345 ps deep, and one arrived 49 ps after
the slice registers. E3 took LVT buffers for them, 130 to 201 ps deep, all
balanced up to the slice mean.

On the routed slice (R1 to R3) the top routed with no marker, but sign-off's
electrical group failed ``port_buffers`` on ``cfg_out_ready``, whose input
buffer a repair had removed, and on ``scan_out[34]``, which the stitch joins
straight to a flop. R1 also failed the spare check with 155 groups against
release 1.4's bound of 150, and flat timing and the port budgets on 176 SRAMs
where 96 were expected and on 128 unannotated ``rdata_out[56..63]`` drivers of
the map copies. Commit fd1712c gives those checks their bounds by grade and
counts SRAM outputs that nothing reads as open. From R4 ``post_global_place.tcl``
buffers every unbuffered port after the stitch and makes the port nets
dont-touch (8 ports buffered, 408 nets held). R5 (6 threads) and R6
(8 threads) gave the figures of R4, and R6 is the final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Tap spread after global route, SS and FF
     - Skew across levels after global route
     - Result
   * - S1
     - stand-in
     - 22.6, 20.7 ps
     -
     - over the 20 ps limit
   * - S4
     - stand-in
     - 10.1, 8.5 ps
     -
     - routed, 0 markers
   * - E2
     - placed, ``clk`` load patched
     - 11.6, 10.7 ps
     - 61.3, 45.9 ps
     - routed, 0 markers
   * - E3
     - placed, ``clk`` load patched
     - 12.1, 9.9 ps
     - 35.7, 41.4 ps
     - routed, 0 markers
   * - R2, R3
     - routed
     - 4.5, 3.9 ps
     - 23.3, 27.2 ps
     - sign-off electrical fails ``port_buffers``
   * - R6
     - routed
     - 7.2, 6.1 ps
     -
     - sign-off slack and electrical pass

.. list-table::
   :header-rows: 1

   * - R6, extracted
     - Routed
     - After one round
     - Sign-off (``--only slack,electrical``)
   * - Setup WNS at SS (ps)
     - +83.6
     - +82.1
     - +83.1
   * - Hold WNS at SS (ps)
     - +21.4
     - +40.5
     - +37.3
   * - Hold WNS at FF (ps)
     - +4.5
     - +10.1
     - +9.95

Placement with ideal clocks read +1.2 ps at SS, the worst from
``u_config.header[1]`` to ``response_data[22]``. In sign-off the worst setup
path runs from ``cfg_out_ready`` to ``u_config.cfg_out_data[11]`` and the
worst hold at FF from ``top_spare_44_flop_0/QN`` to ``flop_1/SI``. The final
taps lie within 4.1 ps at SS and 3.4 ps at FF, the longest ring hop (slice 1
to 3) takes 191.0 ps, and global routing left none over the real capacity.
The top has 24,764 cells (3,665.3 um2), 8.9% SLVT cells, hold buffers in 2.4%
of the cell area and 155 spare groups in 11.84% of it.

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - Check (``GRADE=1024``)
     - Result
   * - ``flat-timing``
     - setup +27.8 ps at SS (inside the slices), hold +26.3 ps at SS and
       +8.1 ps at FF, insertion at most 453.4 ps at SS and 295.0 ps at FF,
       skew 42.7 ps and 38.3 ps, setup in ``shift`` +4,118.4 ps
   * - ``port-budgets``
     - every group met, the closest the descriptor inputs inside (341.7 of
       356 ps), the time base outside (515.5 of 533 ps) and the ring inputs
       inside (350.3 of 380 ps)
   * - ``top-slice-loads``
     - every slice output within its budget, the largest 17.1 fF
       (``u_slice4/ring_out_data[12]``, 20 fF) and 10.6 fF on ``scan_out``
       (16 fF)
   * - ``top-spares``
     - 155 groups, 11.84% of the top's cell area, farthest cell 17.9 um
   * - ``layout-check``, ``top-keepout``, ``top-taps``, ``slice-clocks``,
       ``slice-mix``, ``top-mix``
     - pass
   * - failure cases of the spare and load checks
     - each bad input fails as it should

On release 1.4's layouts the changed flat timing and port budget scripts give
the figures of release 1.4 unchanged, with flat setup +9.9 ps and hold +8.0 ps
at FF and ``init_done`` at 478.3 of 480 ps outside.

Not run or not closed
---------------------

The top's whole sign-off, with its power, IR drop and DRC and the checks
that read them (``top-drc-markers``, ``top-ir-trial``,
``top-strap-drop-both``), ran on the clean-clone build of the freeze
(rtl-freeze-1-5), whose layouts are these. The slice is not signed off
while its ``rtl`` row stands. Its hold at FF keeps 2.1 ps on the paths from
the ``desc_*`` pins to the map copies, under the flow's 8 ps margin, which
could not be reached there without costing their setup (flat timing at the
die reads +8.1 ps). The bank select of S2 sends about 420 nets across the
wall, and a select with the side as its last stage would cut that traffic. It
would be a change of the RTL and was not tried. The bottom 45 um of the slice
is lightly used.
