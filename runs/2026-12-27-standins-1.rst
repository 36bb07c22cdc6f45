Sign-off stand-ins: DRC rows by rule and the derivative slice's routed proof (standins-1)
========================================================================================

The layouts are those of main at e2e18a4, built from an empty build folder
by ``make signoff`` in a clone of that commit. Its four sign-off runs gave
the verdicts below; the run was stopped in its project checks, once the
checks that this record needs had their inputs, and those checks ran in the
working tree with the changed ``Makefile`` and scripts. Nothing in the RTL,
constraints or layout changed, and no level was laid out again.

Sign-off runs on the rebuilt layouts
------------------------------------

.. code-block:: text

   SIGNOFF PASS policer_slice_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN policer_top_fast (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN policer_slice_1024 (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN policer_top_1024 (not signed off): 27 passed; open: drc, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The clone had no locked files beside it, so ``lock`` was not applicable.
The top runs' DRC:

.. code-block:: text

   policer_top_fast
   OPEN  drc          3 of 5 items passed, 2539 s
           fail rule/M4.S.2: 282 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/M4.W.3: 490 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 426 of the die's 2128 windows; --seed draws others
           note: 959605 markers lie in 16 rules that stock blocks break too, and are not judged
   policer_top_1024
   OPEN  drc          3 of 5 items passed, 3020 s
           fail rule/M4.S.2: 174 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/M4.W.3: 382 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 530 of the die's 2646 windows; --seed draws others
           note: 1174412 markers lie in 15 rules that stock blocks break too, and are not judged

The judged markers are those of release 1.4's freeze and of the derivative's
freeze, rule for rule.

The DRC marker check
--------------------

Sign-off's ``drc/violations.txt`` holds the markers of every rule, those
that it does not judge too. On these layouts those are 959,605 markers of 16
rules on ``policer_top_fast`` and 1,174,412 of 15 rules on
``policer_top_1024``. Of them, 852,779 and 979,266 lie outside the nested
SRAMs (629,374 and 722,513 in the slices' own area, 223,405 and 256,753 in
the top's), so a check that failed on a marker of any rule outside the SRAMs
would fail both tops on markers that sign-off does not judge on any block.
The check reads the run's ``report.json`` as well: a rule is judged when the
report's drc check has an item ``rule/NAME`` for it. It fails on a marker of
a judged rule outside every SRAM, on a judged rule that the rows do not name
or that has no marker, on a row's rule that the report does not judge, when
the markers of the other rules are not as many as the report's
``drc_stock_markers``, on a line that is not a rule and a box, and on a
report without the drc check.

On the committed layouts:

.. code-block:: text

   make top-drc-markers
   PASS drc_markers: 772 markers of the judged rules inside the slices' SRAMs (282 of M4.S.2, 490 of M4.W.3), 0 elsewhere; 959605 of 16 rules not judged, against the report's 959605
   make GRADE=1024 top-drc-markers
   PASS drc_markers: 556 markers of the judged rules inside the slices' SRAMs (174 of M4.S.2, 382 of M4.W.3), 0 elsewhere; 1174412 of 15 rules not judged, against the report's 1174412

``make top-drc-markers-failures`` writes 11 inputs from the grade's real top
DEF, slice DEF, markers and report (``scripts/drc_marker_cases.py``), and
each must end with its verdict and line. The point in the top's own area is
(442, 300) um on ``policer_top_fast`` and (500, 300) um on
``policer_top_1024``, in the channel east of the fourth column's upper
slice; (500, 300) um lies in ``u_slice6`` on ``policer_top_fast``. On the
derivative's top, after the mend:

.. code-block:: text

   PASS sram_only: exit 0, PASS drc_markers: 2 markers of the judged rules inside the slices' SRAMs (1 of M4.S.2, 1 of M4.W.3), 0 elsewhere; 0 of 0 rules not judged, against the report's 0
   PASS other_rule_outside: exit 1, outside: M2.S.1 in the top's own area: M2.S.1 499.950 299.950 500.050 300.050
   PASS other_rule_outside_unreported: exit 1, FAIL drc_markers: 1 markers of rules that the report does not judge, where it counts 0
   PASS real_other_rule_outside: exit 1, outside: M2.S.1 in the top's own area: M2.S.1 499.950 299.950 500.050 300.050
   PASS real_other_rule_unreported: exit 1, FAIL drc_markers: 1174413 markers of rules that the report does not judge, where it counts 1174412
   PASS real_row_rule_outside: exit 1, outside: M4.W.3 in the top's own area: M4.W.3 499.950 299.950 500.050 300.050
   PASS real_other_rule_in_slice: exit 1, outside: V2.S.1 in the slice's own area: V2.S.1 20.270 403.490 20.370 403.590
   PASS real_stock_rule_outside: exit 0, PASS drc_markers: 556 markers of the judged rules inside the slices' SRAMs (174 of M4.S.2, 382 of M4.W.3), 0 elsewhere; 1174413 of 15 rules not judged, against the report's 1174413
   PASS real_unread_line: exit 1, unread: line 1174969: M2.S.1 1.000 2.000
   PASS empty: exit 1, FAIL drc_markers: judged rules without a marker: M4.S.2, M4.W.3
   PASS no_drc_report: exit 1, FAIL drc_markers: cannot read the layouts, the markers or the report: KeyError('checks')
   top-drc-markers-failures: 11 passed, 0 failed

On ``policer_top_fast`` the same 11 passed, at (442, 300) um.

``other_rule_outside`` is the case of a marker of M4.W.3 inside an SRAM of
``u_slice0`` and one of M2.S.1 in the top's own area, with the report that
sign-off gives such markers (M2.S.1 judged); ``other_rule_outside_unreported``
is the same marker file with a report that judges only the rows' rules.
``real_stock_rule_outside`` adds a marker of a rule that sign-off does not
judge (GATE.ACTIVE.S.4 on the fast top, GATE.S.1 on the derivative's), with
the report's count raised by one, and passes, as sign-off does.

Before the mend, the same cases ran on the check of e2e18a4, which takes no
report (called with the report left out). It passed the real markers
(``PASS drc_markers: 556 markers of M4.W.3, M4.S.2 inside the slices' SRAMs,
0 elsewhere``, and 772 on the fast top), and it passed the case of the M2.S.1
marker:

.. code-block:: text

   PASS drc_markers: 1 markers of M4.W.3, M4.S.2 inside the slices' SRAMs, 0 elsewhere

The bad-input target then failed 11 of 11 cases on both tops: the check gave
exit 0 on every case with a marker of another rule, the unread line and the
missing report, and its lines do not have the new form.

The rows now name the items ``rule/M4.W.3`` and ``rule/M4.S.2`` of each top
(``signoff/pending``). Sign-off's drc check, run again on both tops with the
new rows (``--only drc``), left each item open on its own row:

.. code-block:: text

   policer_top_fast
   OPEN  drc          3 of 5 items passed, 2780 s
           fail rule/M4.S.2: 282 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: 282 markers on the 426 of 2,128 windows ...]
           fail rule/M4.W.3: 490 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: 490 markers on the 426 of 2,128 windows ...]
   policer_top_1024
   OPEN  drc          3 of 5 items passed, 2998 s
           fail rule/M4.S.2: 174 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: 174 markers on the 530 of 2,646 windows ...]
           fail rule/M4.W.3: 382 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: 382 markers on the 530 of 2,646 windows ...]

The markers were those of the whole runs, to the marker count.

The derivative slice's routed netlist
-------------------------------------

``make GRADE=1024 slice-final-equiv`` writes the netlist of the routed slice
from ``6_final.odb``, the database that ``6_final.def`` is written from,
without tap, fill and decap cells (40,271 cells), and proves it equal to the
RTL at 1,024 children with the synthesized netlist's stage hints:

.. code-block:: text

   PASS slice-final-equiv: policer_slice_1024's routed netlist against its RTL: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...; boxes, compared at their pins alone: 22; ...

The proof took 12 s. On a copy of the netlist with one AND2 gate
(``_35519_``, driving ``_06775_``) made an OR2, the same proof ended
``Verdict: NOT-EQUIVALENT (exit 1)`` and make stopped.

``make -n signoff`` lists it in the derivative's checks:

.. code-block:: text

   make GRADE=1024 flat-timing port-budgets layout-check top-keepout top-drc-markers top-drc-markers-failures top-ir-trial top-strap-drop-both slice-clocks slice-mix top-mix top-taps scan-shift-slice scan-shift-top reset-sim-slice reset-sim-top gating slice-spares slice-spares-failures top-spares top-spares-failures top-slice-loads top-slice-loads-failures gating-failures slice-final-equiv

The rtl row tried again
-----------------------

In the whole run of ``policer_slice_1024`` the rtl check's read was killed
by the kernel after 441 s, while the run's other checks held memory too.
Run alone (``signoff run signoff/policer_slice_1024.toml --only rtl``, with
nothing else on the machine), the read grew to 48.2 GB resident and was
killed after 1,284 s:

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 1284 s
           error run: read_slang: yosys exited with -9: no output; ...; read_verilog: yosys exited with 1: rtl/policer_meter.sv:2: ERROR: syntax error, unexpected TOK_IMPORT, ...

The row stands, with ``make GRADE=1024 slice-final-equiv`` in its reason.

The rest of make signoff
------------------------

Every step of ``make signoff`` but its four sign-off runs ran on commit
2acd3d4's ``Makefile``, in the order of its recipe, on the layouts above:
``make views`` and ``make GRADE=1024 views`` (every layout stage kept by its
key), the 1.25 GHz grade's checks, the derivative's checks with
``top-drc-markers-failures`` and ``slice-final-equiv``, and the derivative's
benches. All passed, in 7,856 s beside the two drc runs and CI. The four
sign-off runs are those of the clone of e2e18a4 above, on the same layouts,
with the DRC rows of that commit; the drc runs with the new rows are above.
``make signoff`` was not run end to end on one commit.

CI on a clean clone of 4862c2c (``.ci/run`` with an empty HOME, beside the
checks above) passed in 1,803 s.
