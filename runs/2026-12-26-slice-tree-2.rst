Depth of the fast slice's clock tree (slice-tree-2)
===================================================

The slice of the RTL freeze (rtl-freeze-1-4) reaches every register at level
7 of its tree and every SRAM clock pin at level 8, with a mean register
insertion of 233.0 ps at SS. The depth comes from the builder's topology, not
from wire. Each level costs 25 to 35 ps of cell delay whatever its length, the
trunk branches only 1 to 3 ways in its first four levels, and every leaf
drives at most 32 sinks. About 300 leaves under a trunk of that fanout take
six levels, and the root buffer at the ``clk`` pin is the seventh. There are
no padding chains. The 18 buffers of fanout 1 that the builder reports are
the SRAM pins' own buffers behind their gates.

The four gates of the parent map (3,584 registers) need the same depth by
another road. Each ICGx1 gate sits at level 4 and drives one buffer, the root
of its own subtree, then 3 to 5 buffers of fanout 7 to 10 and 28 to 42 leaves
of up to 32 registers. The builder balances these subtrees against the rest,
so the ungated registers (3,917) are carried down to level 7 as well.

``scripts/tree_levels.tcl`` (commit 3725288) walks the tree from ``clk`` and
times every level at SS with the final layout's parasitics:

.. code-block:: text

   level  cells  fanout min/mean/max  loads cells/regs/macros  routed um  wire ps  cell ps  output ps mean
   level  1     1     1    1.0    1            1     0   0         53.9     5.6    24.6     30.2   1 BUFx6f
   level  2     1     3    3.0    3            3     0   0         98.0     6.4    28.9     65.5   1 BUFx12f
   level  3     3     2    2.7    3            8     0   0         32.5     6.1    28.5    100.1
   level  4     8     1    1.6    3           13     0   0         25.1     2.2    27.0    129.3   4 buffers, 4 ICGx1
   level  5    13     3    4.2    6           54     0   0         52.2     2.5    28.5    160.4
   level  6    54     1    5.9   10          316     0   0         34.5     2.5    29.5    192.3
   level  7   316     1   23.8   32           18  7501   0         28.3     2.3    34.7    230.1   298 leaves, 18 ICGx8DC
   level  8    18     1    1.0    1            0     0  18          3.7     0.2    27.3    237.2   18 BUFx12f
   insertion registers 7501 mean 233.0 ps, 226.5 to 240.7 ps, spread 14.3 ps

Attempt
-------

Fewer leaves need fewer trunk levels, and the leaves were bounded by the slew
aim (37.0 ps at a register against the builder's 37.5). The attempt gave
every sink cluster the largest buffer of the list
(``-sink_clustering_buffer BUFx24_ASAP7_75t_L``), so that a leaf carries its
full 32 registers at the same slew. It was built from the freeze placement
with 4 threads. A rerun of the freeze tree with 4 threads gave its database
byte for byte, so the thread count does not change the tree.

At the tree stage the leaves filled up to 32 sinks (226 of 237), and the
ungated registers moved up to level 6. The parent map's banks stayed at level
7, since their leaves were already full. A second run that also raised the
cluster size to 64 was refuted at the tree stage: the leaves stayed at 32,
the builder padded every branch back to level 7, and the post-tree repair
took 1,142 hold buffers. The first attempt was routed to the final layout
(eco stage with no marker) and timed by sign-off's timing and power groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze
     - BUFx24 leaves
     - BUFx24 leaves, clusters of 64
   * - Path depth, clock buffers, leaves (tree stage)
     - 7-8, 392, 335
     - 6-7, 312, 271
     - 7-7, 291, 252
   * - Builder's latency, skew
     - 225.2-241.0, 15.8 ps
     - 208.7-228.1, 19.3 ps
     - 233.0-239.9, 7.0 ps
   * - Setup, hold, hold buffers after the post-tree repair
     - +17.3, +8.0 ps, 577
     - +4.0, +8.0 ps, 757
     - +24.9, +8.1 ps, 1,142
   * - Mean register insertion at SS, routed (spread)
     - 233.0 (14.3) ps
     - 225.3 (22.0) ps
     - not routed
   * - Parent map against the other registers, routed
     - 234.9 against 230.3 to 232.8 ps, all at level 7
     - 229.7 at level 7 against 221.3 ps at level 6
     -
   * - Setup at SS, routed
     - +12.1 ps
     - +15.3 ps
     -
   * - Hold at SS and FF, routed
     - +25.2, +7.9 ps
     - +21.7, +5.9 ps
     -
   * - Power, of which clock
     - 51.13, 3.15 mW
     - 52.22, 4.18 mW
     -

The attempt gains 3.2 ps of setup and 7.7 ps of insertion, and loses 2.0 ps
of hold at FF, 3.4 ps at SS and 1.09 mW. Each of the 237 BUFx24 leaves has an
input of 2.27 fF against 0.82 fF for a BUFx8, so fewer leaves still cost more
clock power. The parent map now arrives about 8 ps after the other registers,
and the worst hold path at SS ends in a parent map register. The attempt was
dropped, and the freeze layout stands.

A tree shallower in both halves would need the parent map's gates to drive
leaf clusters directly, for example by cloning each gate once per leaf
cluster. That changes the netlist and its equivalence setup, and was not
tried.

Runs and what was not run
-------------------------

Freeze figures come from the freeze pass's logs, ``make slice-clocks`` and
sign-off report. The attempt's figures come from its tree logs, its
``make slice-clocks`` and ``signoff run --only timing,power`` on its final
layout (9 of 9 checks passed, SIGNOFF PARTIAL). DRC, LVS, routing, antenna,
equivalence, gate simulation and IR were not run on the attempt, nor its
views or the top built on them. The configuration change stays off main.
