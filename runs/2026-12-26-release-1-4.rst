Release 1.4, the 1.25 GHz grade (release-1-4)
=============================================

Release 1.4 is commit 7e1b2cf. ``make signoff SIGNOFF_FLAGS=--record`` ran on
a clean clone of it and passed every step in 3,144 s (52.4 min), with 8
layout threads. It rebuilt both levels from the committed files. Their
synthesized netlists, final DEF, netlists, SPEF and abstracts are byte for
byte those of the RTL freeze pass (rtl-freeze-1-4), and their GDS files differ
from them only in the dates of the library and cell headers. No layout changed
after the freeze. The attempt at a shallower slice tree was dropped
(slice-tree-2), and the flow's move to content keys rebuilt the same layouts
(stage-keys-1).

.. code-block:: text

   SIGNOFF PASS policer_slice_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN policer_top_fast (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   OPEN  drc          3 of 5 items passed, 1060 s
           fail rule/M4.S.2: 282 of 'Min. horizontal spacing between M4 : 40nm' at (128.54, 203.01) in policer_top ...
           fail rule/M4.W.3: 490 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   PASS drc_markers: 772 markers of M4.W.3, M4.S.2 inside the slices' SRAMs, 0 elsewhere
   all sign-off steps passed

   signoff run signoff/policer_slice_fast.toml --release   (alone, after make signoff, 921 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS policer_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

During ``make signoff`` the clone had no copy of the locked files beside it, so
sign-off's lock check was not applicable in those two runs. The locked files
were placed beside it before the release run, whose lock check passed, and
``signoff lock`` passes in the checkout and in CI on the same commit. The
record check is not applicable under ``--record``, which wrote
``runs/signoff.csv`` from this build. The release run's record check then
passed against it.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failing items by class
   * - ``policer_slice_fast``
     - SIGNOFF PASS, and PASS under ``--release``
     - none
   * - ``policer_top_fast``
     - SIGNOFF OPEN
     - decks: DRC, 772 markers of two M4 rules, all inside the kit SRAMs
       nested in the slices (``tool:`` row in ``signoff/pending``, ``make
       top-drc-markers`` standing in). It cannot pass ``--release`` while the
       row stands.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL freeze pass
     - Release build
   * - Slice setup at SS
     - +12.1 ps
     - +12.1 ps
   * - Slice hold at SS and FF
     - +25.2, +7.9 ps
     - +25.2, +7.9 ps
   * - Top setup at SS
     - +37.2 ps
     - +37.2 ps
   * - Top hold at SS and FF
     - +35.2, +10.4 ps
     - +35.2, +10.4 ps
   * - Flat setup at SS, ``func``
     - +9.9 ps
     - +9.9 ps
   * - Flat hold at SS and FF, ``func``
     - +25.2, +8.0 ps
     - +25.2, +8.0 ps
   * - Flat insertion at SS and FF, skew
     - 459.7, 287.6 ps, 48.8 and 41.4 ps
     - 459.7, 287.6 ps, 48.8 and 41.4 ps
   * - Power, slice and die
     - 51.13, 421.0 mW
     - 51.13, 421.0 mW

In ``shift`` the flat setup slack is 4,138.4 ps and hold the same as in
``func``. The worst setup path of the slice runs from ``desc_valid`` to
``desc_child_pin[1]``. Its input delay counts from a parent map register
whose clock arrives 232.9 ps after the edge, while the capturing register
sits on a faster branch (195.8 ps), and the path carries two hold buffers that
the fast corner asks for:

.. code-block:: text

   0.4800    0.7129 ^ input external delay
   0.0378    0.7539 ^ input187/Y (BUFx3_ASAP7_75t_L)
   0.0450    0.7989 ^ _52769_/Y (OR2x2_ASAP7_75t_L)
   0.0226    0.8215 v _52770_/Y (INVx1_ASAP7_75t_SL)
   0.0437    0.8652 v _52772_/Y (AO32x1_ASAP7_75t_L)
   0.0309    0.8960 v hold5785/Y (BUFx2_ASAP7_75t_R)
   0.0395    0.9356 v hold5786/Y (BUFx4_ASAP7_75t_R)
             0.9356   data arrival time
             0.9477   data required time
             0.0121   slack (MET)

The top's worst setup path runs from ``cfg_out_ready`` to
``u_config.cfg_out_data[8]`` (arrival 1,074.6 ps, required 1,111.8 ps,
+37.2 ps). Its worst hold paths are ``u_counters`` carry to count bits at FF
(+10.4 ps) and ``u_config.header[3]`` to ``header[1]`` at SS (+35.2 ps). The
slice's worst hold at FF ends in the parent map on the scan input from a
spare flop (+7.9 ps).

Project checks
--------------

Every check of ``SIGNOFF_CHECKS`` passed in the same build, with the figures
of the freeze pass: every port budget met (closest ``init_done`` at 478.3 of
480 ps outside, ring outputs at 492.2 of 520 ps, descriptor inputs at 310.3 of
320 ps inside), slice output loads at most 16.5 fF, the keep-out clear, the
DRC markers all inside the SRAMs, the strap drop at 1.13%, IR with the bumps
moved by half a pitch at 0.79% and 0.76%, SRAM clock pins at +1.9 to +11.5 ps
from the register mean, cell mix, taps, gating, the spare groups of both
levels with their bad copies, scan shift and reset simulation on both final
netlists, the lockstep simulation with its failures and unit proofs, and the
rates testbench on all eight pipes with its failures.

.. code-block:: text

   slow     registers  7501  insertion  226.5 to  240.8 ps, mean  233.0, skew  14.3 ps
   slow     macro pins   18  offset   +1.9 to  +11.5 ps from the register mean, worst slew  27.3 ps
   PASS keepout_signal_wires: 0 signal segments on M1 to M7 over the keep-out
   PASS outside init_done: budget 480.0 ps, reached 478.3 ps, margin 1.7 ps at u_slice7/init_done
   PASS outside ring_out: budget 520.0 ps, reached 492.2 ps, margin 27.8 ps at u_slice3/ring_out_slice[0]

``runs/signoff.csv`` and the three pictures in ``runs/`` were written again by
this build (``make pictures-commit``, 19 s) and came out byte for byte equal
to the committed files.

Release 1.3 rebuilt
-------------------

``make signoff`` (without ``--record``) ran on a clean clone of 4b08e05,
release 1.3, in 5,625 s, with no locked files beside the clone. Every project
check passed, and so did every sign-off check but ``record``:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 6268.4, recorded as 6127.7 (within 123)
   SIGNOFF FAIL policer_slice (not signed off): 27 passed; failed: record; not applicable: lock, ...
   SIGNOFF FAIL policer_slice_eco (not signed off): 28 passed; failed: record; ...
   SIGNOFF FAIL policer_top (not signed off): 26 passed; failed: levels, record; open: drc; ...
   SIGNOFF FAIL policer_top_eco (not signed off): 27 passed; failed: levels, record; open: drc; ...
   FAIL: policer_slice policer_slice_eco policer_top policer_top_eco

The rebuilt slice has the 6,268.4 um2 of release 1.3's own release build,
which commit 1b1d32a recorded. The file at 4b08e05 still holds the figures of
the build before it, and has no row for the metal-only levels, so ``levels``
fails at the tops only because the slice's run failed. Release 1.3's own
release build ran with ``--record`` (release-1-3), and the README now gives
that call for a build of release 1.3. A plain ``make signoff`` at 1b1d32a,
which holds the recorded file, was not run.

Not run
-------

No ``--release`` run was made on ``policer_top_fast``, since its ``tool:`` row
keeps it open. Sign-off's DRC of the top runs on 426 of its 2,128 windows and
the slice's on 36 of 170, as the command draws them.
