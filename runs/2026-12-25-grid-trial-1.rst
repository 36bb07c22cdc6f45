Supply stacks into the slices (grid-trial-1)
============================================

The top missed its 2% static drop at 3.50% on VDD and 3.70% on VSS
(top-signoff-2). The drop was not in the bumps or the M9 and M8 mesh: the top's
own cells in the channels saw at most 9.3 mV, and a slice saw 24.5 mV. The IR
analysis loads each slice supply pin at one point, its middle, and from there
the current ran 1.07 um along a 0.216 um M5 strap and up one stack of 21 cuts
a level to M8. This record sizes the slice straps and the stacks for the current
that a strap carries, wherever along it the current is drawn.

Arithmetic
----------

Resistances are the kit's as the IR analysis applies them: M5 0.463 ohm a
square, 11.8 ohm a V5 cut and 8.2 ohm a V6 or V7 cut. A slice draws 90.9 mW
(its own sign-off power run), 130 mA on each rail.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Slice straps a rail
     - 18, 0.216 um at 5.4 um
     - 27, 0.408 um at 3.6 um
   * - Mean current a strap
     - 7.2 mA
     - 4.8 mA
   * - Strap resistance
     - 2.14 ohm/um
     - 1.135 ohm/um
   * - Cuts a stack level
     - 21 (7 by 3)
     - 40 (8 by 5)
   * - Stack resistance, V5 + V6 + V7
     - 1.343 ohm
     - 0.705 ohm
   * - M8 of one rail crosses a strap every
     - 5.464 um (1.6 um straps)
     - 2.732 um (0.8 um straps)
   * - Worst point between two stacks
     - (2.14 x 2.732 + 1.343) / 2 = 3.6 ohm
     - (1.135 x 1.366 + 0.705) / 2 = 1.13 ohm

With 8.2 mA on the most loaded strap that is about 9.3 mV at the worst point,
against 14 mV for the top's 2% share, where the grid above M8 took about 2 mV.
0.408 um is the widest M5 of the layer's width table under the deck's 480 nm
rule, and the eight rows of cuts keep the M6 pad of a stack at 600 nm, under
the 640 nm rule. The M8 straps of 0.8 um stand 0.566 um apart, above the
0.5 um spacing that the rules ask between wide M8 wires.

Trial
-----

Both levels were rebuilt from the committed netlists in a scratch build and
the top's IR check was run alone on it (``signoff run signoff/policer_top.toml
--only ir``, with the slice's power of 90.9 mW from the slice's own power run
on the same layout). The first trial kept 18 straps a rail at 0.408 um and
read 1.30% and 1.91%, and the bound below gave 2.06% with the load between the
stacks, so the straps were also made a third denser.

.. code-block:: text

   pass drop/VDD: 0.95986 % (at most 2), 6.72 mV at u_slice7 (495.156, 94.372)
   pass drop/VSS: 1.4051 % (at most 2), 9.84 mV at u_slice1 (58.908, 94.361)

``make top-strap-drop`` (``scripts/strap_drop.py``) then takes that run's
currents and drop per slice, removes each strap's share at its middle and adds
the worst share for the same current drawn between the strap's stacks, or
spread along it:

.. code-block:: text

   VSS u_slice1: strap current up to 7.99 mA, 62 stacks a strap, the smallest 0.705 ohm;
     analysed 9.84 mV with a strap share of 8.41 mV; load between the stacks 10.61 mV,
     spread evenly 7.59 mV, beyond the outermost stacks (up to 0.50 um) 10.68 mV
   note: with the load beyond the outermost stacks of a strap, 2.46%
   PASS drop with each strap's load between its stacks or spread along it: 1.52% (at most 2.0%)

The bound holds the share of M8, M9 and the bumps fixed at its value for the
middle of the strap. The bump rows of ``signoff/policer_top.sources.toml`` are
placed on the lines where the analysis loads the slices, 84 bumps a rail in 7
rows. A trial with the same bumps in 8 even rows over the die (96 a rail, made
by ``scripts/power_sources.py`` without ``--lef``), on the same layout, read
2.03% on VDD and 2.65% on VSS, so with the load 25 um from a bump row the grid
above the stacks adds about 9 mV. The committed bumps stay on the load lines,
and a load that moves along the straps away from a bump row is not bounded by
this record.

.. code-block:: text

   fail drop/VDD: 2.0269 % (at most 2), 14.2 mV at u_slice6 (495.156, 274.663)
   fail drop/VSS: 2.6539 % (at most 2), 18.6 mV at u_slice0 (58.908, 274.673)

The figure beyond the outermost stacks puts a strap's whole current on the
last 1.87 um of a VDD strap, past its last stack, which no part of the slice
draws. It stays above 2% and is left as a note. The script failed as it should
on a run in which the slices drew no power (``no current drawn at the middle
of the strap``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2
     - grid-trial-1
   * - Top drop, VDD and VSS
     - 3.50%, 3.70%
     - 0.96%, 1.41%
   * - Load between the stacks, either rail
     - not bounded
     - 1.52%
   * - Top drop with 8 even bump rows, VDD and VSS
     - not run
     - 2.03%, 2.65%
   * - Slice's own drop, VDD and VSS (18 straps of 0.408 um)
     - 0.65%, 0.68%
     - 0.81%, 0.73%
   * - Slice global route, M5 use
     - 29.0%
     - 34.9%
   * - Slice router markers
     - 0
     - 0
   * - Flat setup at SS, hold at SS and FF
     - +10.5, +24.6, +7.2 ps
     - +17.1, +21.2, +8.2 ps

The slice's own drop was read on the first trial's slice. The whole sign-off
runs of the rebuilt levels are recorded apart.
