Regular bump array (grid-array-1)
=================================

Release 1.0 met the top's 2% static drop (0.96% on VDD, 1.40% on VSS) only
with its bump rows on the lines where the IR analysis loads the slices. The
same bumps in eight even rows read 2.03% and 2.65% (grid-trial-1). A slice
draws its current over its whole area and a package gives a regular array, so
this record replaces the bump map by a regular array and sizes M9 for it. The
Power section of the specification gives the derivation.

Every figure here comes from a floorplan-stage harness, not from sign-off. The
top's floorplan stage, which builds the grid, was run in a scratch work area
with each trial grid, and the drop was solved by the same analysis commands
and settings that sign-off uses: the kit's resistances, 0.7 V, the per-instance
powers of the release 1.0 sign-off run and the bump pads as source boxes on M9,
each a square of the strap's width. The top's own cells are not placed at that
stage, so only the slices draw current (0.724 of 0.733 W).

Calibration
-----------

.. list-table::
   :header-rows: 1

   * - Grid and bumps of release 1.0
     - Sign-off
     - Harness
   * - Bump rows on the load lines, VDD and VSS
     - 6.72 mV, 9.84 mV
     - 6.69 mV, 9.79 mV
   * - Same bumps in 8 even rows, VDD and VSS
     - 2.03%, 2.65%
     - 2.02%, 2.64%

Current in the slice straps
---------------------------

``make top-strap-drop`` on release 1.0 gave 5.19 mA for the most loaded VDD
strap and 8.17 mA for VSS. The analysis ties a slice to the middle of each of
its straps. On both rows of slices the middle of a VDD strap lies on a VDD
stack (an M8 VDD strap crosses there), while the middle of a VSS strap lies
between two VSS stacks 2.42 um apart. Part of a VDD strap's current therefore
leaves its middle straight up the stack, which the script did not count, since
it read only the M5 segments at the middle. Counted with the vias, the middles
of a slice draw 129.3 mA on either rail, and the most loaded VDD strap carries
9.3 to 10.0 mA, more than VSS. VSS has the larger drop because its middles lie
1.1 to 1.3 um of M5 from a stack, 1.03 ohm to M8 against about 0.6 ohm for
VDD. The script now counts every segment that ends at the middle, and fails
when a slice's VDD and VSS currents at the middles differ by more than 5%. On
release 1.0 it now reads 1.55% in place of 1.51%.

Trials
------

Each array was solved at two offsets: as written, and moved by half a pitch in
x and y (``--half-pitch``). With 22.54 um rows and the array centred on the
die, the rows lie within 0.2 um of both slice rows' load lines, and half a
pitch away when moved. M8 is 0.8 um at 2.732 um a rail unless stated.

.. list-table::
   :header-rows: 1

   * - M9 (width, rail pitch)
     - Array (x, y, pad)
     - As written, VDD and VSS
     - Half a pitch, VDD and VSS
   * - 2.0, 6.0
     - 21, 22.54, 10
     - 0.99%, 1.34%
     - 1.65%, 1.77%
   * - 2.0, 6.0
     - 21, 22.54, 12
     - 0.96%, 1.33%
     - 1.20%, 1.48%
   * - 2.0, 6.0, M8 1.2 at 3.532
     - 21, 22.54, 12
     - 1.39%, 1.14%
     - 1.50%, 1.38%
   * - 2.0, 6.0, M8 0.683 um higher
     - 21, 22.54, 12
     - 1.21%, 1.20%
     - 1.43%, 1.45%
   * - 2.0, 6.0
     - 27, 30.05, 14
     - 0.86%, 1.48%
     - 1.64%, 1.90%
   * - 2.0, 6.0
     - 27, 22.54, 14
     - 1.21%, 1.31%
     - 1.33%, 1.45%
   * - 1.6, 5.4 (release 1.0)
     - 21.6, 22.54, 14
     - 1.01%, 1.19%
     - 1.34%, 1.31%
   * - 2.0, 6.0 (committed)
     - 24, 22.54, 14
     - 0.98%, 1.13%
     - 1.27%, 1.26%

The width of the pad decides most. A 10 um pad covers one M9 strap of its rail
after the move, and the drop rose to 1.65% and 1.77%. With a checkerboard, pads
of one rail sit alternately between two straps and on a strap, and a 12 um pad
at a 21 um pitch covered one strap in half the rows. From 14 um (two rail
pitches and a strap width) every pad covers at least two straps wherever it
sits. Rows 30 um apart read 1.90% at half a pitch, above the 1.8% aimed at.
Wider M8, and M8 set halfway between the rails' load points, only moved the
drop from one rail to the other.

The committed array was also solved at a quarter and three quarters of a pitch
(1.02% and 1.13%, 0.98% and 1.21%) and with the move in y alone (1.24%, 1.23%),
so half a pitch in both directions is the worst offset found. The worst point
is a slice at each offset:

.. code-block:: text

   as written     VDD  Worstcase IR drop: 6.84e-03 V   Percentage drop  : 0.98 %   u_slice3
   as written     VSS  Worstcase IR drop: 7.94e-03 V   Percentage drop  : 1.13 %   u_slice4
   half a pitch   VDD  Worstcase IR drop: 8.92e-03 V   Percentage drop  : 1.27 %   u_slice7
   half a pitch   VSS  Worstcase IR drop: 8.83e-03 V   Percentage drop  : 1.26 %   u_slice7

``scripts/strap_drop.py`` on the harness's currents at both offsets (the folder
name shortened):

.. code-block:: text

   half a pitch VDD u_slice7: 129.3 mA at the strap middles, up to 6.38 mA a strap, ...
     analysed 8.93 mV with a strap share of 4.36 mV; load between the stacks 11.58 mV,
     spread evenly 6.68 mV, beyond the outermost stacks (up to 1.85 um) 21.76 mV
   note: with the load beyond the outermost stacks of a strap, 3.97%
   PASS drop with each strap's load between its stacks or spread along it: 1.65% (at most 2.0%)

The script failed as it should on the VDD currents of the committed array with
the M5 to M6 vias taken out (``u_slice0: 74.3 mA on VDD and 129.3 mA on VSS at
the strap middles``) and on a current table with no rows (``no M5 segment``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - grid-array-1 (harness)
   * - Bumps, VDD and VSS
     - 84 and 84, rows on the load lines
     - 173 and 172, 24 by 22.54 um
   * - Top drop as written, VDD and VSS
     - 0.96%, 1.40% (harness 0.96%, 1.40%)
     - 0.98%, 1.13%
   * - Top drop half a pitch away
     - 2.03%, 2.65% (8 even rows)
     - 1.27%, 1.26%
   * - Load between the stacks, either rail
     - 1.55%
     - 1.65%

Unchecked
---------

No top was rebuilt or signed off with this grid. The M9 straps are at the
layer's largest width (2.0 um) and 1.0 um apart, which no DRC run has seen yet.
The top's own cells drew no current in the harness. The note for a strap's
whole current drawn beyond its outermost stack rose from 2.46% to 3.97% with
the VDD current now counted in full. That load, the last 1.87 um of a strap
past its last stack, is drawn by no part of the slice, and stays a note.
