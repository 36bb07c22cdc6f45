RTL freeze of the derivative (rtl-freeze-1-5)
=============================================

The derivative's RTL is frozen at commit 3514cf9, the parent map in two SRAM
copies. Synthesis at 889 ps closed the lookup and the age reads with margin
(synthesis-1024), and the first full pass called for no change to the RTL
(first-pass-1-5), so the netlists of the first pass are the frozen ones. The
outline of that pass was already derived from 52% starting utilization of the
frozen netlist, so it is the frozen outline, and the layouts of the first pass
stand.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis at 889 ps (3514cf9)
     - Sign-off's count (``synth_cells``)
     - Routed
   * - ``policer_slice_1024``
     - 34,169 cells, 5,365 registers, 22 SRAMs (at most 90,000 cells)
     - 34,147
     - 40,271 cells, 5,612.5 um2
   * - ``policer_top_1024``, own logic
     - 17,271 cells, 3,734 registers
     - 17,263
     - 24,764 cells, 3,665.3 um2, with 155 spare groups

Outline
-------

The frozen slice netlist holds 4,569.4 um2 of cells and 6,341.9 um2 of macros
(10,911.3 um2). At 52% that is a core of 20,983 um2. Two rows of five slots
with four channels of 12 um across, one channel up and 10 um margins give a
die of 1.5 to 1 when the slice's height h and width w meet h = (5w + 20) / 3,
an aspect of 1.734. With margins of 0.54 um and rounded to 0.432 um in x and
0.54 um in y the slice is 111.024 by 191.700 um, and the die derived from it
623.376 by 415.800 um (1.50 to 1). The floorplan check holds the slice to that
outline (``outline_setting``) and the die to its derivation, margins, keep-out
and top region, and both outlines stand as goals on ``die_area_um2`` in the
levels' configurations (21,284 and 259,200 um2).

.. list-table::
   :header-rows: 1

   * - Outline
     - Plan
     - Freeze
   * - Slice
     - about 109 by 183 um (1.67 to 1)
     - 111.024 by 191.700 um, 21,283.3 um2 (core 20,957.5 um2)
   * - Die
     - about 613 by 398 um
     - 623.376 by 415.800 um, 259,199.7 um2
   * - Channels
     - at most 12 um
     - 11.856 to 11.880 um
   * - Keep-out
     - one slice at south c1, near 0.3 of the width
     - 111.024 by 201.960 um, centred at 0.303 of the width

The plan's slice came from about 10,400 um2 of cells and macros and an aspect
that leaves out the channels and margins (1.55 to 1 for the die). The frozen
netlist is larger and the aspect is derived for a die of 1.5 to 1.

Rebuilt from a clean clone
--------------------------

``make signoff`` on a clean clone of commit d977558, with a build folder of
its own, rebuilt all four levels from the committed files in about four
minutes of layout. The synthesized netlists and the final DEF, netlist and
SPEF of every level are identical (sha256) to those of the first pass, and
release 1.4's layouts to those of its freeze. The clone has no locked files
beside it, so the lock check is N/A in its runs.

.. code-block:: text

   SIGNOFF PASS policer_slice_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN policer_top_fast (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN policer_slice_1024 (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL policer_top_1024 (not signed off): 26 passed; failed: drc, record; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  drc          3 of 5 items passed, 1274 s
           fail rule/M4.S.2: 174 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/M4.W.3: 382 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 530 of the die's 2646 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail policer_slice: build/signoff/policer_slice_1024/report.json says OPEN [open: listed at the block's level]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for policer_top_1024: run once with --record, and commit it
   PASS drc_markers: 556 markers of M4.W.3, M4.S.2 inside the slices' SRAMs, 0 elsewhere

Release 1.4's levels gave the figures of release-1-4: the slice +12.1 ps of
setup and +7.9 ps of hold at FF with 51.13 mW, the top +37.2 and +10.4 ps
with 421.0 mW, and the top's DRC its 490 and 282 markers inside the slices'
SRAMs. The derivative's top fails DRC on the same two rules, every marker
inside a kit SRAM nested in a slice (``make GRADE=1024 top-drc-markers``,
which now takes the SRAMs of a slice by grade), so its row stands in
``signoff/pending`` as a ``tool:`` row beside release 1.4's. Its levels check
is open while the slice's run is open. Its record check had no row, and a
whole run in the checkout's build with ``--record`` wrote it. The top draws
619.9 mW at the workload (goal 850 mW), its static IR drop is 0.911%
(6.38 mV) against its 2% share, 0.943% with the bumps moved by half a pitch
(``make GRADE=1024 top-ir-trial``), and a slice strap's load between its
stacks or spread along it reaches 1.11% (``top-strap-drop``), 3.83% with the
whole load drawn past the outermost stacks, which no part of the slice
draws.

In the clean-clone build every project check of release 1.4's levels passed
(flat timing, port budgets, floorplan, keep-out, DRC markers, IR with the bumps
moved, strap drop, clock pins, cell mix, taps, scan shift, reset simulation,
the gating checks, the spares and slice loads with their bad copies, the view
comparison's and metal-only stage's bad inputs, the lockstep simulation with
its unit proofs and failures, and the rates testbench with its failures). Of
the derivative's checks, flat timing, port budgets, the floorplan and
keep-out checks, the IR trial and the strap drop passed there. Its DRC marker
check failed on ``8 slices and 22 SRAMs found, 8 and 12 expected``, since the
script then took a slice's SRAM count as 12, and commit 06a01d1 takes it by
grade. The build was stopped during the slice's clock report to free the
machine for CI. Every check of ``GRADE=1024`` also ran one at a time on the
checkout's build, whose layouts are identical, and passed (flat timing, port
budgets, floorplan, keep-out, DRC markers on the clean clone's markers, strap
drop, IR with the bumps moved, slice clocks, cell mix, taps, scan shift, reset
simulation, spares and slice loads with their bad copies, and the gating
checks with their 23 bad inputs). ``make signoff`` as a whole has therefore
not run to its end at the landing commit.
