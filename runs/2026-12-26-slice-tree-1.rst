Depth of the release 1.3 slice's clock tree (slice-tree-1)
==========================================================

The release 1.3 slice reaches its registers at 243.8 ps mean insertion at SS,
against 219.0 ps for release 1.2's netlist laid out with the 1.3 spares. The
tree of release 1.3 is one level deeper. The cause is the placement of the
parent map, not a setting of the tree builder and not a cell near the clock.
The 3,584 registers of ``u_parent_map`` (48% of the 7,515 sinks) sit behind
the four ICGx1 gates of its banks. On the 1.3 netlist global placement put
them in the lower half of the core (mean y 42.7 um), 126 um from the ``clk``
pin on the top edge (y 168.3 um). On the 1.2 netlist they sat in the upper
half (mean y 134.5 um), 34 um from it, and ``u_ages`` (1,920 registers) took
the lower half instead. The netlist change only tipped global placement from
one solution to the other.

The trunk to the four gates shows the extra level. In the 1.2-netlist tree
the gates are fed by the second buffer from the pin, in the 1.3 tree by the
third, because the trunk needs one more stage to cover the 126 um:

.. code-block:: text

   1.2 netlist  clk > clkbuf_0_clk BUFx6f (49.2, 167.4) > clkbuf_leaf_0_clk BUFx16f (49.7, 121.2) > 4 gates near (48, 134)
   1.3 netlist  clk > clkbuf_0_clk BUFx10 (48.9, 167.4) > clkbuf_1_0__f_clk BUFx12f (48.2, 103.7)
                    > clkbuf_leaf_0_clk BUFx12f (48.2, 48.6) > 4 gates near (49, 43)

The builder balances the branches behind gates against the rest of the tree,
so the ungated registers are carried down to the same depth. Every register
group gained 21 to 31 ps, the parent map most. The leaf level is alike in both
trees (306 and 309 leaf nets, mean fanout 24.0 and 24.3). The difference lies
in the trunk and the levels just below it.

.. code-block:: text

   release 1.3   [INFO CTS-0018]     Created 362 clock buffers.
                 [INFO CTS-0017]     Max level of the clock tree: 8.
                 [INFO CTS-0102]  Path depth 7 - 8
   tree-12a      [INFO CTS-0018]     Created 363 clock buffers.
                 [INFO CTS-0017]     Max level of the clock tree: 7.
                 [INFO CTS-0102]  Path depth 6 - 7

Runs
----

Release 1.3 is the release build's clock tree database, read as it stands.
For the 1.2 netlist, the slice was synthesized again from commit 208aa04 with
4 threads (37,555 cells, against 37,964 for release 1.3), and two runs of
``make slice-cts`` were made with 4 cores, each in its own folder:

* tree-12a ran the flow of commit 4b08e05 (release 1.3, 889 ps) on that
  netlist. It gave the same tree as the earlier layout of the 1.2 netlist with
  the 1.3 spares (363 buffers, the same fanout distribution, 6,057.84 um2 of
  movable cells before the tree), so the netlist is the one that was laid out
  then.
* tree-12b was meant as the same run, but was made from the working tree at
  d5c7c15, whose slice constraints are already those of the 800 ps grade
  (period and port budgets). Because the layout constraints source the
  constraints from the flow's own root, the 889 ps settings were not in
  force. It is kept as a first look at the 1.25 GHz slice on the 1.2 netlist.

Both runs stopped after the clock tree stage. Structure, placement and
latencies were read from the clock tree databases with scripts of this
record's own (not in the repository). These walk the tree from the ``clk``
pin, count nets, drivers and fanouts by level, take the register centroids by
module, and time the register clock pins at SS with placement estimates, the
stage's SDC and the slice's wire RC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (889 ps)
     - tree-12a (1.2 netlist, 889 ps)
     - tree-12b (1.2 netlist, 800 ps)
   * - ``u_parent_map`` registers, mean y (um)
     - 42.7
     - 134.5
     - 41.6
   * - ``u_ages`` registers, mean y (um)
     - 135.9
     - 36.7
     - 140.2
   * - Level of the four parent map gates
     - 4
     - 3
     - not read
   * - Path depth, max level
     - 7 to 8, 8
     - 6 to 7, 7
     - 7 to 8, 8
   * - Clock buffers, leaf buffers
     - 362, 317
     - 363, 320
     - 245, 196
   * - Latency reported by the tree builder (ps)
     - 225.9 to 245.7
     - 203.6 to 224.3
     - 239.6 to 254.7
   * - Mean register arrival, placement estimate (ps)
     - 249.3
     - 222.4
     - 258.5
   * - ``u_parent_map`` mean arrival (ps)
     - 253.7
     - 222.9
     - 259.8
   * - ``u_ages`` mean arrival (ps)
     - 244.4
     - 223.3
     - 256.5
   * - Mean register insertion, routed (ps)
     - 243.8
     - 219.0 (earlier layout)
     - not routed

Nothing else near the clock changed. The tree's settings
(``flow/policer_slice/config.mk``, both pre-tree scripts, the memory gate
placement and the wire RC) are the same at 208aa04 and 4b08e05, apart from
the spare cells after global placement, which did not move the tree. In both
netlists the ``clk`` pin drives the root buffer directly, the same 22 ICGx1
gates are kept, and the register count is the same (7,368). The flops'
drive strengths differ slightly (43 of drive 2 or 3 in the 1.2 netlist, 23 in
1.3), which is too few to change a level. In release 1.3 and tree-12a the 12
state memory pins sit one level below the registers, behind their gate and
one buffer, and in release 1.3 a branch of 169 ``u_ages`` and spare registers
also ends at level 8.

Recommendation
--------------

The 1.25 GHz slice should keep the parent map's gated registers in the upper
part of the core, near the ``clk`` pin, as they were on the 1.2 netlist. A
placement region for ``u_parent_map`` and its four gates before global
placement, over the band that it took in tree-12a (y from about 100 um to the
core's top edge, 101.2 to 167.1 um for its registers there), should keep the
gates at level 3 and the tree at depth 6 to 7. tree-12b shows that the period
alone does not keep it there. On the 800 ps constraints the same 1.2 netlist
went back to the lower placement and to depth 7 to 8, at 258.5 ps mean. The
placement stage of the 1.25 GHz slice should also report the parent map's
centroid, so that a flip is seen before the tree is built.

The leaf clustering bounds and the buffer list do not address the extra
level, because the leaf level is already alike. Moving the ``clk`` pin toward
the parent map would also shorten the trunk, but it changes the slice's
abstract and the top's clock wiring.

Not checked
-----------

The placement region was not tried. Its effect on utilization, on the timing
of ``u_ages`` and the ring when they move down, and on the routed tree is
unknown, and it has not been checked that the router's global placement
honours such a region. No run placed the 1.3 netlist at 889 ps again, so
it is not known how often the two placements come up for the same netlist.
tree-12a and tree-12b were not routed, and their latencies are placement
estimates. The group latencies of the release 1.3 build were also taken from
its clock tree database with placement estimates, not from its routed SPEF.
