Runs
====

One line for each run that decided something. Slack is at SS with 5% OCV and
27 ps of setup uncertainty, hold at the worse of SS and FF. Figures before
extraction are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synthesis-sizes
     - 94cc97d
     - slice, top
     - synthesis
     - +6, +4 (estimate)
     - 0
     -
     -
     -
     - 5,063, 2,402
   * - slice-place-1
     - 820823b
     - slice
     - detailed placement
     - +16.1
     - 0
     -
     - 6 edges
     -
     - 5,190
   * - top-place-1
     - 820823b
     - top
     - detailed placement
     - -177
     - -813
     -
     - 51 edges
     -
     - 2,460
   * - top-clock-1
     - 414bfbd
     - top
     - global route
     - +54.1
     - 0
     - +10.1
     - 78 edges
     -
     - 4,000 (about)
   * - bench-1
     - 8ac9650
     - die (RTL)
     - bench
     -
     -
     -
     -
     -
     -
   * - slice-signoff-1
     - f5b643d
     - slice
     - whole sign-off
     - +16.8
     - 0
     - +5.1
     - none
     - 0
     - 6,127
   * - top-route-1
     - 12a4841
     - top
     - sign-off timing and layout
     - +89.7
     - 0
     - +8.2
     - none
     - 0 router, 4,085 DRC in kit SRAMs
     - 3,092
   * - flat-1
     - 4afc9a1
     - die, flat
     - flat timing
     - +19.4
     - 0
     - +8.1
     -
     -
     -
   * - top-signoff-2
     - 1e010dd
     - top
     - whole sign-off
     - +99.4
     - 0
     - +12.1
     - none
     - 0 router, 4,131 DRC in kit SRAMs
     - 3,126
   * - final-checks-1
     - 1e010dd
     - die, flat
     - flat timing and project checks
     - +10.5
     - 0
     - +7.2
     -
     -
     -
   * - grid-trial-1
     - cee8b8c
     - both, flat
     - routed, top IR check, flat timing
     - +17.1
     - 0
     - +8.2
     - none
     - 0 router
     -
   * - release-1
     - b443fe5
     - slice, top, flat
     - make signoff and release runs
     - +21.6, +92.4, +17.1
     - 0
     - +6.4, +10.3, +8.2
     - none
     - slice 0, top 490 in kit SRAMs
     - 6,138, 3,097
   * - grid-array-1
     - 9d4e3ed
     - top
     - floorplan, IR harness
     -
     -
     -
     -
     -
     -
   * - top-signoff-3
     - 9d4e3ed
     - top
     - whole sign-off, IR trial
     - +92.3
     - 0
     - +10.3
     - none
     - 0 router, 490 in kit SRAMs
     - 3,097
   * - eco-1
     - 4b49a2e
     - ECO top
     - whole sign-off
     - +48.0
     - 0
     - +10.0
     - none
     - 0 router, 490 in kit SRAMs
     - 3,177
   * - release-1-1
     - eb1779c
     - slice, top, ECO, flat
     - make signoff and release runs
     - +21.6, +92.3, +48.0, +17.1
     - 0
     - +6.4, +10.3, +10.0, +8.2
     - none
     - slice 0, both tops 490 in kit SRAMs
     - 6,138, 3,097, 3,177
   * - eco-checks-1
     - 4f7838a
     - ECO top
     - ECO stage on bad inputs
     -
     -
     -
     -
     -
     -
   * - read-clear-bench-2
     - d797c0d
     - ECO top (RTL)
     - bench
     -
     -
     -
     -
     -
     -
   * - power-1
     - 6d56142
     - slice
     - sign-off slack, clocks, power, mutants
     - +17.7
     - 0
     - +8.7
     - none
     -
     - 6,126
   * - release-1-2
     - 208aa04
     - slice, top, ECO, flat
     - make signoff and release runs
     - +18.6, +76.1, +44.4, +13.8
     - 0
     - +7.3, +10.5, +11.4, +8.3
     - none
     - slice 0, both tops 490 in kit SRAMs
     - 6,128, 3,097, 3,175
   * - metal-review-1
     - b205849
     - metal-only slice
     - review checks of the metal-only change
     - +21.8
     - 0
     - +9.4
     - none
     -
     - 6,268
   * - release-1-3
     - b205849
     - slice, metal-only slice, top, ECO, flat
     - make signoff and release runs
     - +22.1, +23.0, +86.2, +69.0, +23.2
     - 0
     - +9.3, +9.3, +10.5, +10.6, +8.6
     - none
     - slices 0, both tops 490 in kit SRAMs
     - 6,268, 6,268, 3,135, 3,211
   * - grade-trial-1
     - 99a6831
     - slice, top
     - synthesis and placement at 800 ps
     - +32.6, +13.9 (estimates)
     - 0
     -
     -
     -
     - 8,301, 2,479 (synthesis, with the slice's macros)
   * - slice-tree-1
     - 4b08e05
     - release 1.3 slice, release 1.2 netlist
     - clock tree
     -
     -
     -
     -
     -
     -
   * - grade-pass-1
     - 99a6831
     - slice, top, flat
     - GDS on release 1.3's outline, slice sign-off
     - +14.7, +14.3, +9.1
     - 0
     - +7.1, +10.5, +7.3
     - none
     - slice 0
     - 6,278, 3,521
   * - rtl-freeze-1-4
     - 9115926, 36d5410
     - slice, top, flat
     - GDS on the frozen outline, both sign-off runs, make signoff on a
       clean clone
     - +12.1, +37.2, +9.9
     - 0
     - +7.9, +10.4, +8.0
     - none
     - slice 0, top 772 in kit SRAMs
     - 6,293, 3,677
   * - stage-keys-1
     - 7268b60
     - slice, top
     - GDS and views of the freeze netlists, reruns on touched and changed
       inputs
     - as rtl-freeze-1-4 (layouts byte for byte equal)
     -
     -
     -
     -
     -
   * - slice-tree-2
     - 3725288
     - slice
     - clock tree trial routed to GDS, timing and power groups of sign-off
     - +15.3 (trial; freeze +12.1)
     - 0
     - +5.9 (trial; freeze +7.9)
     -
     - not run
     -
   * - release-1-4
     - 7e1b2cf
     - slice, top, flat
     - make signoff on a clean clone, the slice's release run
     - +12.1, +37.2, +9.9
     - 0
     - +7.9, +10.4, +8.0
     - none
     - slice 0, top 772 in kit SRAMs
     - 6,293, 3,677
   * - synthesis-1024
     - 3514cf9
     - derivative slice, top
     - synthesis at 889 ps
     - +1, +3 (estimates)
     - 0
     -
     -
     -
     - 10,682.3, 2,465.8 (synthesis, with the slice's macros)
   * - lockstep-1024
     - fd11700
     - derivative die (RTL)
     - lockstep simulation against release 1.4 at 1,024 children
     -
     -
     -
     -
     -
     -
   * - first-pass-1-5
     - b5322af
     - derivative slice
     - GDS, whole sign-off (rtl check failed)
     - +16.0
     - 0
     - +2.1
     - none (82 edges over the derated capacity)
     - 0
     - 5,612.5
   * - first-pass-1-5
     - b5322af
     - derivative top, flat
     - GDS, sign-off slack and electrical, flat timing
     - +83.1, +27.8
     - 0
     - +9.95, +8.1
     - none (153 edges over the derated capacity)
     - 0 router, sign-off DRC not run
     - 3,665.3
   * - standins-1
     - e2e18a4 (layouts)
     - both tops, derivative slice
     - sign-off of all four levels, DRC marker check by rule, routed slice
       netlist proved against the RTL
     -
     -
     -
     -
     - M4.W.3 and M4.S.2 inside the nested SRAMs only
     -
