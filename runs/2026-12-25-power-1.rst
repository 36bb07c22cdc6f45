Slice power recovery (power-1)
==============================

Release 1.1 drew 90.5 mW a slice at the testbench's workload, 81.0 mW of it
in the SRAMs. Sign-off's power report (``power/instances.tsv``) put 54.5 mW of
that on the 18 macro clock pins, each drawing 3.03 mW, and the workload's
activity showed that each bank's enable is high in 12% to 26% of the cycles.
Nearly all of those accesses are refreshes in idle slots. Release 1.2 gives
each macro clock pin a gate of its own (commits 6d56142 and a45f9b0).

.. code-block:: text

   u_memory.g_child_bank[0].u_state.u_macro   fakeregfile_128x64   internal 0.006052 W   (release 1.1)
   u_memory.g_child_bank[0].u_config.u_macro  fakeram7_128x64      internal 0.003026 W   (release 1.1)
   u_ages (1,920 flops)                       SDFHx1               internal 2.602 mW     (release 1.1)
   u_parent_map (3,584 gated flops)           SDFHx1               internal 0.008 mW     (release 1.1)

Enable timing
-------------

The exact read and configuration enables of release 1.1 met the macro pins
with 45.6 ps (``ce_in`` of parent configuration bank 1) to 144.9 ps of setup
slack at SS, read without derates on the release 1.1 layout. On the gated
layout the gates see their clock 16 to 40 ps before their macro pins, and
``ICGx8DC`` needs 90.4 ps of enable setup at SS against 50 ps at ``ce_in``.
The gates therefore open on a superset of the access from registers, and the
macros keep the exact select. The clock-gating checks at SS with 5% derates,
worst first:

.. code-block:: text

   u_memory.g_child_bank[0].u_state.u_write_gate   setup slack 161.7 ps  (exact write enable)
   u_memory.g_child_bank[0].u_state.u_read_gate    setup slack 165.6 ps  (superset)
   u_memory.g_child_bank[2].u_state.u_read_gate    setup slack 175.6 ps
   u_memory.g_parent_bank[1].u_state.u_read_gate   setup slack 178.2 ps
   hold slack at every gate enable                 229.0 ps or more

Gate drive and balance
----------------------

Synthesis maps each gate to ``ICGx1``. A netlist copy of the routed slice with
one gate back at ``ICGx1`` fails ``make slice-clocks``:

.. code-block:: text

   slow     macro pin u_memory.g_child_bank[0].u_state.u_macro/rclk      from ICGx1_ arrival  373.8 ps, offset +145.6 ps, slew 288.6 ps
   FAIL clock slew 384.701843 ps over 60 ps at slow
   FAIL 1 macro clock pins more than 25 ps from the mean register arrival or over the slew limit at slow

The layout step swaps each gate to ``ICGx8DC_ASAP7_75t_L`` and places it in
the row nearest its pin, 2.2 to 5.5 um from it, and the tree builder takes the
gate's clock from earlier in the tree. On the routed slice:

.. code-block:: text

   slow     registers  7368  insertion  218.9 to  237.6 ps, mean  228.2, skew  18.7 ps
   slow     macro pins   18  offset   -5.9 to   +7.9 ps from the register mean, worst slew  34.6 ps
   typical  macro pins   18  offset   -4.8 to   +6.3 ps from the register mean, worst slew  23.7 ps
   fast     macro pins   18  offset   -4.7 to   +6.9 ps from the register mean, worst slew  18.1 ps

Mutants
-------

The mutant check ran on the gated RTL as soon as it passed the bench. A first
version also gated the age flops, one gate a bank. It caught 25 of 30, below
the bar of 26, with two new survivors that only add clock edges to flops that
keep their value:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 159 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
         note: survivor 8 (all): rtl/policer_clock_gate.sv:8: ...test_enable inverted at pin SE of u_ages.g_child_bank[3].u_clock_gate.u_gate
         note: survivor 19 (all): rtl/policer_slice_ages.sv:47: u_ages.parent_write_index[6] stuck at 1 in 'parent_write && ...', in the logic of u_ages.g_parent_bank[1].bank_enable

The ages went back to their free clock, and the SRAM gates alone gave 27 of
30 and 20 of 20, with the three survivors of release 1.1 (slice 4, the
``state == RESPOND`` mutant and slice 16).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 244 s

Power
-----

Sign-off's power check on the routed gated slice (``--only
slack,clocks,electrical,power``):

.. list-table::
   :header-rows: 1

   * - Slice, at the workload
     - Release 1.1 (mW)
     - Gated (mW)
   * - Total
     - 90.49
     - 45.62
   * - Macros (analysis figure 25.0, leakage 1.55, clock pins)
     - 81.04
     - 36.30
   * - Clock tree
     - 2.73
     - 2.59
   * - Flops
     - 5.26
     - 5.27
   * - Other logic
     - 1.46
     - 1.46

The gates' enables in the activity add up to 3.19 clocked pins a cycle,
against 3.08 for the macros' own enables, so the superset costs 0.11 pins a
cycle, 0.35 mW. Setup slack at SS is +17.7 ps (release 1.1: +21.6 ps), hold
+8.7 ps at FF (+6.4 ps).

Not run here
------------

These runs were made on the gated slice before its outline and pins were held
to release 1.1 (DR-30) and its outputs sized for the top (DR-31), so the
figures above differ from those of release-1-2 by a few tenths of a
milliwatt and picosecond. The die's power and the flat figures come from the
release runs (release-1-2). The ages trial was taken no further than its
mutant check.
