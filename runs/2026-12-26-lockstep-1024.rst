Lockstep at 1,024 children (lockstep-1024)
==========================================

``make lockstep-1024`` (commit fd11700) runs release 1.4's RTL of commit
7e1b2cf, built at 1,024 children with its parent map in flops, beside the
derivative's RTL in the lockstep bench of release 1.4, and compares every port
in every cycle. The reference in ``tests/lockstep/reference_1024`` is written
by ``make_reference.py --commit 7e1b2cf --no-patches --prefix r14_ --children
1024``. The derivative's RTL takes its size from its design listing.

The map in SRAM is the change under test, so the stimulus is aimed at it.
``+follow_map`` sends half of a pipe's descriptors to the child of a map write
for 48 cycles after its last word, ``+quiet_resets`` makes half of the random
resets wait for an idle die, ``+min_accesses=50`` sets a floor on the reads and
writes of every slice table, the map writes and map reads at full load and the
descriptors after a map write of their child, and ``+min_upper=10000`` on the
descriptors to children 512 to 1,023.

Four seeds of 500,000 cycles ran side by side in about 20 s each, and both
RTLs agreed at every port in every cycle.

.. list-table::
   :header-rows: 1

   * - Stimulus, each seed
     - Count
   * - Descriptors
     - 1.31 to 1.36 M
   * - Descriptors to children 512 to 1,023
     - 436,000 to 516,000
   * - Configuration packets
     - 22,266 to 24,214
   * - Resets, of them of an idle die
     - 26 to 32, 3 to 5
   * - Map writes, map reads at full load
     - 80 to 104, 67 to 100
   * - Descriptors after a map write of their child
     - about 3,000

``make lockstep-1024-failures`` plants a difference in a copy of the RTL for
each case, and each fails the bench at its first differing port.

.. list-table::
   :header-rows: 1

   * - Bad input
     - First failure
   * - the meter's borrow flipped for one length in 256
     - cycle 5334, ``verdict5_color``
   * - queued descriptors that keep their parent across a map write of their
       child
     - cycle 11004, ``desc1_ready``
   * - a lookup without the correction of the last map write
     - cycle 6505, ``verdict2_action``
   * - a run of 2,000 cycles
     - the floor of the stimulus, on 22 counts

The bench knows the cycle in which a map write's last word arrives, not the
cycle in which it issues, and it catches the planted lookup fault early only
with ``+follow_map``.

Not checked: ``scan_en`` stays 0. A map read during the init sweep cannot be
sent at the die, because ``cfg_in_ready`` waits for every slice's
``init_done``, so the lockstep never compares one.
