Review of the metal-only change (metal-review-1)
================================================

Release 1.3 gives bit 2 of the child configuration word its function,
``yellow_drop``, and makes the change in metal on the spare cells of the
routed base slice. This independent review by reading covered the revision
1.3 sections of the interface specification (with the child configuration
word table), of the specification (spare groups and the metal-only change)
and of the verification notes, the three ``yellow_drop`` patches, the patch
module with its constraints and map, the metal-only stage and its scripts,
and the spare groups with their check. Every case was then backed by a check
of ``tests/metal`` (``make metal-review`` and ``make metal-failures``), run on
the built base slice, the metal-only slice and the stage's files. No case
showed a functional fault. Two findings concern margin and cost, not
function, and one concerns the equivalence proof.

The sources are those of commit b205849. The layouts were written at 02:48,
after commit 753bd7d, and the only later commit to the RTL, the patches, the
stage or the spare scripts adds report lines to ``scripts/def_splice_nets.py``.
The layout files were copied once into the review's own folder, and every run
reads the copy: base ``6_final.v`` (sha256 ``7dad2b7f``), ``6_final.def``
(``977bc631``), ``6_final.spef`` (``03ff6a87``); metal-only ``6_final.v``
(``5fc1f353``), ``6_final.def`` (``34be0e50``), ``6_final.spef``
(``46d76951``), ``scan_chains.tsv`` (``b41d81c8``); stage ``patch.v``
(``ab940276``), ``spares_used.tsv`` (``c5f64229``) and ``nets.txt``
(``3fee688e``). The patched sources were made again from the committed patches.
Every run used 4 threads.

.. code-block:: text

   make metal-review      # 3 min 52 s, of which the top bench build is about 3 min
   make metal-failures    # 3 min 17 s

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``metal-layout``
     - the metal-only DEF against the base's: every component, every net's
       pins and wiring, the special nets, the tie and output of every spare,
       and every link of the recorded scan chains
   * - ``metal-equiv``
     - the metal-only netlist against the patched RTL through the
       ``prove`` macro, with the hints of the patched RTL's synthesis
   * - ``metal-timing``
     - the timer with the kit's SS and FF Liberty, the SPEF and
       ``constraints/policer_slice_func.sdc``: the links between the spare
       flops, the paths into S3 and into the action, each spare buffer, and
       the base's paths through every pin that feeds the patch, on the base
       and on the metal-only slice
   * - ``metal-scan``
     - ``make scan-shift`` and ``make reset-sim`` on the metal-only netlist
       with the base's recorded chains
   * - ``metal-rtl``
     - a directed slice testbench on the patched RTL at 512 children and on
       a copy with 384, and the meter alone with index errors (Verilator)
   * - ``metal-gates``
     - the same slice testbench on the metal-only netlist from X with the
       kit's cell models, whose report must match the RTL run's line for
       line, and the synthesized patch against the action rule for every
       input
   * - ``metal-bench``
     - bench run ``config`` of the patched top testbench, with its counter
       checks of every flag combination and precolor. This is the
       testbench patch's own check, seen to fail as the verification notes
       record, and has no bad input here.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - Id
     - Case
     - Result
     - Check
   * - M-1
     - ``yellow_drop`` with ``red_mark``, every precolor, ``color_aware``
       0 and 1
     - Eight flag combinations on one child of each bank, six frames each
       for each precolor: 768 verdicts, none off the rule, and no red verdict
       of a ``yellow_drop`` child marked or passed (S-1). Precolor 0 gave
       green, yellow, red 64, 64, 64 and pass, mark, drop 64, 48, 80, as the
       rule gives; the netlist run printed the same. The top bench's
       counters read 16, 16, 16, 20 per pipe at precolor 0, 8, 24, 16, 24 at
       1 and 8, 8, 32, 28 at 2 and 3 (``BENCH PASS``).
     - ``metal-rtl``, ``metal-gates``, ``metal-bench``
   * - M-2
     - An index error on a child with the bit set
     - An index error needs a child of ``CHILDREN`` or more, and the slice's
       index has ``clog2(CHILDREN)`` bits, so it arises only where
       ``CHILDREN`` is not a power of two, at none of the built sizes. At 384
       children 48 index errors between children of every flag combination
       were red with action 3. The bank that such an index selects does not
       exist, and its read gave the bit as 0 in Verilator, so the meter was
       also driven alone: 128 index errors with every flag, bit 2 included,
       and every precolor, all red with action 3 and no state write. The
       synthesized patch keeps action 3 with the bit set in all 256 such
       cases.
     - ``metal-rtl``, ``metal-gates``
   * - M-3
     - A configuration write of the bit beside descriptors of the child
     - Ten switches between a word that makes a yellow frame yellow and
       dropped and one that makes it green and passed, with 40 frames
       streaming and the write sent after 1 to 13 of them, on all four
       banks. Each verdict was of one word, with one switch point: a bit
       taken from the other word would show as a yellow frame marked. 20
       descriptors were in flight when a write was sent and 328 came behind
       one; same on the netlist.
     - ``metal-rtl``, ``metal-gates``
   * - M-4
     - The init sweep writes the bit as 0
     - 16 words of all ones (4 a bank) read back before reset, and all 512
       words 0 after the sweep; same on the netlist.
     - ``metal-rtl``, ``metal-gates``
   * - M-5
     - Reset in the middle of an access
     - 24 resets, 0 to 23 cycles after a write request, with descriptors of a
       ``yellow_drop`` child streaming: the write was answered before 9 of
       them and its word seen before 3. 9 verdicts left in the first 4
       cycles of reset, each of one word, none later, and 181 descriptors
       were discarded. After each sweep the word read 0 and 288 verdicts
       under newly written words followed the rule. The netlist's reset
       simulation passed its 6 checks.
     - ``metal-rtl``, ``metal-gates``, ``metal-scan``
   * - M-6
     - Scan shift through chains with used spare flops
     - The four used spare flops are on the recorded chains (chain 0
       positions 363 and 365, chain 2 position 1626, chain 3 position 19),
       and all 7,493 links are as in the base. All 4 chains shifted at their
       recorded lengths (1,875, 1,874, 1,874, 1,874), with 7,497 of 7,497
       flops on them.
     - ``metal-layout``, ``metal-scan``
   * - M-7
     - Hold at FF and setup at SS on the spare links and from base nets
       through the spare buffers
     - See the timing figures below. Worst hold at FF on a spare link 33.3 ps
       (S3 to S4), worst setup at SS into S3 229.3 ps; every spare buffer's
       paths met.
     - ``metal-timing``
   * - M-8
     - The map names the right base pins
     - The metal-only netlist is equivalent to the patched RTL (exit 0 in
       6 s), and the copy with two banks swapped at a spare input is not
       (exit 1). The netlist's testbench report matched the RTL run's in all
       21 lines.
     - ``metal-equiv``, ``metal-gates``
   * - M-9
     - No base cell moved, and only the listed nets changed
     - 94,869 components identical in master, place and orientation. 43,851
       of 43,878 base nets keep their pins and wires. 58 nets differ, all on
       the stage's list, 27 base nets rejoined and 31 new, and the special
       nets are identical.
     - ``metal-layout``
   * - M-10
     - Ties of the used and unused spares
     - 35 used spares, as in the stage's table, are off their ties and drive
       a load. The 782 unused spares have every input on their group's tie
       and no load, and the unused flops keep clock, scan enable and chain.
     - ``metal-layout``
   * - M-11
     - Spare buffers beside their drivers (DR-41)
     - Five taps lie within 7 by 31 um at the issue and ring registers, and
       each group has one BUFx2, so three taps got buffers 21 to 29 um away.
       Their nets grew by 5.7 to 6.4 fF at x1 flop outputs. The base's worst
       setup at SS through ``s2_child[8]`` fell from 90.2 to 33.9 ps, through
       ``s2_child[7]`` from 100.7 to 52.6 ps and through ``s2_kind[0]`` from
       173.5 to 118.9 ps. It still meets.
     - ``metal-timing``
   * - M-12
     - The patch's request path
     - The patch takes bit 2 from the request on a configuration write. A
       verdict is valid only for a descriptor, so this path moves
       ``verdict_action`` only in cycles without a verdict. It keeps the
       netlist equal to the RTL at the ports, at the cost of 7 spares and the
       taps on ``s2_kind`` and ``request_data[2]``, which cost the base 54.6
       ps of setup through ``s2_kind[0]``.
     - reading, ``metal-timing``
   * - M-13
     - The equivalence proof of the metal-only level
     - With the spare flops under their own names the proof found no
       relation between the registers and gave no answer (exit 2), with the
       hints of either synthesis and with none. The base's netlist proves
       against the unpatched RTL with its own hints and gives no answer
       without them (both by hand through the ``prove`` macro).
       ``metal-equiv`` therefore gives the four used spare flops the RTL's
       register names in a copy. No target of the flow proves the metal-only
       slice against the patched RTL.
     - ``metal-equiv``

Timing
------

Slacks of the metal-only slice against the base, from ``metal-timing``.
Setup is at SS, hold at FF unless marked.

.. list-table::
   :header-rows: 1

   * - Path
     - Base (ps)
     - Metal-only (ps)
   * - S3 to S4 spare flops through ``spare_22_inv_2``, hold / setup
     - ---
     - 33.3 / 705.5
   * - S4 to S5 through ``spare_19_inv_1``, hold / setup
     - ---
     - 75.0 / 544.4
   * - S5 to S6 through ``spare_38_inv_1``, hold / setup
     - ---
     - 62.3 / 593.8
   * - into S3, hold / setup (from ``request_data[2]`` / ``s2_child[7]``)
     - ---
     - 58.0 / 229.3
   * - ``verdict_action[0]`` D, hold / setup
     - 51.6 / 448.7
     - 61.0 / 342.2
   * - ``verdict_action[1]`` D, hold / setup
     - 43.9 / 550.5
     - 68.5 / 322.6
   * - through ``s2_child[8]`` QN, setup
     - 90.2
     - 33.9
   * - through ``s2_child[7]`` QN, setup
     - 100.7
     - 52.6
   * - through ``s2_kind[0]`` QN, setup
     - 173.5
     - 118.9
   * - through the bank reads ``rd_out[2]``, setup
     - 235.8 to 315.1
     - 235.2 to 319.0
   * - whole slice, setup / hold at SS / hold at FF
     - 21.6 / 31.6 / 9.5
     - 21.8 / 31.6 / 9.4

.. code-block:: text

   fast   hold      33.3 ps  link s3-s4                 spare_22_flop_2/QN -> spare_22_flop_0/D
   slow   setup    229.3 ps  into s3                    u_issue.s2_child[7]$_DFF_P_/QN -> spare_22_flop_2/D
   u_issue.s2_child[8]$_DFF_P_/QN                             slow   setup      90.2      33.9     -56.3

The timer's net report, taken by hand with the same libraries and
constraints, gives the net of ``s2_child[8]`` 0.69 to 0.83 fF in the base and
6.97 to 7.26 fF in the metal-only slice, 6.23 fF of it wire to
``spare_20_buf_0``. The flop's output delay at SS grew from 66.3 to 106.6 ps.

Bad inputs
----------

Each new check failed once on a bad input (``make metal-failures``, 14 of
14).

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check that failed
   * - a base cell moved by one site in the DEF
     - ``metal-layout`` (``FAIL cells``)
   * - ``spare_38_inv_0/A`` back on its tie
     - ``metal-layout`` (``FAIL spares``)
   * - ``spare_38_flop_0/SI`` taken off its chain onto the tie
     - ``metal-layout`` (``FAIL chains``)
   * - bank 2 and 3 inputs swapped at ``spare_19_oai22_0``
     - ``metal-equiv`` (exit 1), ``metal-gates`` (36 of 768 verdicts off
       the rule)
   * - ``verdict_action[0]`` D behind 40 buffers
     - ``metal-timing`` (setup slack -744.1 ps at SS)
   * - ``spare_38_flop_0/SI`` tied to 0 in the netlist
     - ``metal-scan`` (chain 3, 1,876 of 3,763 bits wrong)
   * - the patch's action inverter fed from the other bit
     - ``metal-gates`` (768 of 2,048 cases off the rule)
   * - ``red_mark`` ahead of ``yellow_drop`` for red (S-1)
     - ``metal-rtl`` (96 red verdicts forwarded)
   * - the bit one stage short from S3 to S5
     - ``metal-rtl`` (10 of 10 switches fail)
   * - the init sweep writing bit 2
     - ``metal-rtl`` (init sweep 512 of 512 words, reset 24 faults)
   * - the index error below the bit
     - ``metal-rtl`` (meter 64 of 128)
   * - the index error without its action
     - ``metal-rtl`` (48 verdicts at 384 children)

The index error below the bit passed the slice testbench at 384 children,
because the missing bank reads as 0 there, and only the meter alone caught it.

Not run
-------

Sign-off of ``policer_slice_eco`` and of the shipping die, flat timing of the
die with the metal-only slice, ``make slice-eco-views``, DRC and LVS of the
metal-only layout and its power were not run here. The shift mode's timing
(``constraints/policer_slice_shift.sdc``) and the TT corner were not checked,
nor the bench runs other than ``config`` on the patched top. The netlist's
index-error path at 512 children was not simulated, since no input reaches
it. The finding on the buffers (M-11) leaves positive slack, so it is a
question of margin, not a fault.
