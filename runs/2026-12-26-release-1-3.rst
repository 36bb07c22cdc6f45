Release 1.3 (release-1-3)
=========================

Commit b205849 was cloned into an empty folder with an empty ``build/``, and
``make signoff SIGNOFF_FLAGS=--record`` rebuilt the base slice with its spare
groups, the metal-only slice on it, the frozen top on the base's views and the
ECO on the frozen top with the metal-only slice, from the RTL to GDS. It ran
the four whole sign-off runs, the top's IR check with the bumps moved by half
a pitch and every project check. The layouts of all four levels took about 4
minutes. The run took 5,117 s (85 minutes) and failed one step,
``eco-check-failures`` on the ECO: its shut-pin bad input now leaves router
markers on the new frozen top, so the ECO stage stopped at its route check
rather than at the extraction stop that the case expected (DR-47). Every other
step passed. The case was changed and a new one added, and make signoff was
run again on a clean clone (below).

.. code-block:: text

   SIGNOFF PASS policer_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS policer_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN policer_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN policer_top_eco (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record
   FAIL shut_pin: [ERROR FLW-0989] 252 router markers and 0 nets without wires are left after the ECO; 0 retries, exit 2, 147 s

Both tops found 320 markers of M4.W.3 and 170 of M4.S.2 on the 415 of 2,072
windows that the deck checks, all inside the kit SRAMs nested in the slices,
as in release 1.2 (``make top-drc-markers`` on each). The ECO top's ``levels``
check took the metal-only slice's own sign-off report, which its slice macro
names (S-3).

Release runs
------------

The release runs (``signoff run signoff/NAME.toml --release``) were made on
the same build, one at a time and with no CI beside them. Both slices passed
the release bars, and the frozen top and the ECO failed them on the pending
DRC item alone, since a release allows nothing to be pending. Their worst
paths are those of the table below.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - ``policer_slice``
     - SIGNOFF PASS (28 passed)
     - 848 s
   * - ``policer_slice_eco``
     - SIGNOFF PASS (29 passed)
     - 870 s
   * - ``policer_top``
     - SIGNOFF FAIL on ``drc`` alone (28 passed)
     - 967 s
   * - ``policer_top_eco``
     - SIGNOFF FAIL on ``drc`` alone (29 passed)
     - 965 s

Second make signoff
-------------------

After the fix of DR-47, ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit 4b08e05 with an empty ``build/``, once the release runs had
ended. It ended with "all sign-off steps passed" after 5,355 s (89 minutes),
with the same four verdicts, and with ``make metal-review``, which had joined
``make signoff`` after b205849, among its steps. Release 1.3 is this commit.
Its layouts are those of the b205849 build on which the release runs were
made: the final DEF, netlist and SPEF of both slices, the frozen top and the
ECO have the same sha256 sums in both builds, and only the GDS files, which
carry their write time, differ. ``--record`` renewed ``runs/signoff.csv``,
committed after the run.

.. code-block:: text

   PASS shut_pin: [ERROR FLW-0989] 252 router markers and 0 nets without wires are left after the ECO; 0 retries, exit 2, 155 s
   PASS no_rules: [ERROR FLW-0989] the routed layout cannot be extracted; 0 retries, exit 2, 6 s
   eco-check-failures: 5 passed, 0 failed
   metal equiv build/metal/inputs/eco/6_final.v against the patched RTL: exit 0 in 6 s
   all sign-off steps passed

Slice outputs at the top's loads
--------------------------------

The slice's outputs were signed off into 5 fF up to release 1.2. Its SDCs now
load each output group with the largest load of wire and pins that the frozen
top of release 1.2 puts on it, measured on that top's extracted layout with
the slice's Liberty (16.7 fF on ``ring_out_data[58]`` of slice 3, 16.2 fF on
``verdict_action[0]`` of slice 2, 15.4 fF on ``init_done`` of slice 2 and
13.2 fF on ``scan_out[1]`` of slice 6), rounded up. Release 1.2's slice was
laid out again from commit 208aa04 and timed by sign-off (``--only timing``)
with its own constraints and with the new ones.

.. list-table::
   :header-rows: 1

   * - Slack (ps), release 1.2's layout
     - 5 fF
     - 14 to 17 fF
   * - Worst setup at SS, all paths
     - +18.6
     - +18.6
   * - Output setup at SS (``ring_out_data[20]``)
     - +103.7
     - +75.5
   * - Output hold at SS
     - +116.4
     - +138.1
   * - Output hold at FF
     - +49.5
     - +60.0
   * - Worst hold at FF, all paths
     - +7.3
     - +7.3

Synthesis reads the same constraints, so the release 1.3 slice was
synthesized again at these loads (37,952 cells against 37,543).

The frozen top of release 1.3, built again on the new slice views, loads the
outputs differently. Measured in the same way on its extracted layout, the
largest loads are 31.4 fF on ``desc_ready`` of slice 2 (a 30.9 fF wire to a
gate that the top's repair placed far off), 19.8 fF on ``verdict_valid`` of
slice 6, 18.1 fF on ``ring_out_data[56]`` of slice 3, 15.0 fF on ``init_done``
and 13.1 fF on ``scan_out``, so three groups lie above the loads that the
slice is signed off at. The release 1.3 slice was therefore timed by sign-off
(``--only timing``) with its SDCs set to 32 fF on ``desc_ready``, 20 fF on the
verdict outputs, 19 fF on the ring outputs, 16 fF on ``init_done`` and 14 fF
on ``scan_out``. It passes: output setup at SS +53.4 ps (``desc_ready``),
output hold at FF +58.1 ps, worst setup +22.1 ps and hold +9.3 ps as before,
and no slew or capacitance violation. The committed constraints keep the loads
of release 1.2's top, since raising them changes the slice's synthesis and
layout, and with them the top's loads again. The top's own checks (flat timing
and the port budgets) read the real wires and pass.

Spare groups
------------

``make slice-spares`` on the base and on the metal-only slice:

.. code-block:: text

   spare groups 43, 860 spare cells with their tie cells
   kind    base   used   free (metal-only slice)
   flop     129      4    125
   nand2    129      3    126
   nor2     129      2    127
   inv      129     11    118
   aoi22     86      0     86
   oai22     86      4     82
   xor2      86      0     86
   buf       43     11     32
   standard-cell area 6268.4 um2 (every component but macros, fill, decaps and taps), spares 120.4 um2, 1.92%
   farthest standard cell _49834_ at 17.7 um from the centre of group 01
   inputs of free spares 1625, 1625 of them on their group's tie net; inputs of used spares 52
   PASS spare check: 43 groups, 1.92% of the standard-cell area, farthest cell 17.7 um

The check failed on both bad copies (a group taken out: a cell 27.4 um from
the nearest group; an input left open). The spares take the 129 spare flops
into the four chains (1,875, 1,874, 1,874 and 1,874 flops).

Metal-only change
-----------------

The patch synthesized onto the spare types is 24 cells, four of them flops,
and the stage adds 11 spare buffers that feed it from the base's nets.

.. code-block:: text

   35 patch cells on spares: 11 BUFx2_ASAP7_75t_R, 11 INVx1_ASAP7_75t_R, 3 NAND2x1_ASAP7_75t_R, 2 NOR2x1_ASAP7_75t_R, 4 OAI22x1_ASAP7_75t_R, 4 SDFHx1_ASAP7_75t_R
   [INFO FLW-0954] metal-only change: 58 nets changed
   [INFO FLW-0962] metal-only route: 43851 nets held as special wiring with 949812 shapes, 58 nets to route
   wire segments: M2 629, M3 404, M4 203, M5 71
   vias: VIA12 489, VIA23 446, VIA34 233, VIA45 142
   PASS no_spare: exit 1, ERROR: no free spare of type OAI22x1_ASAP7_75t_R for patch cell _35_

Sign-off's frozen check gives 0 cells added, removed, resized and moved and
58 nets rerouted (at most 58), with ``base_layers``, ports, pins, pin order,
outline and clock tree unchanged. The change touches wires on M2 to M5 and
vias V1 to V4; M1 is reached only through the V1 landings on the spares'
pins. The comparison of views gives an identical abstract, and tables within
2.44 ps at SS and 1.25 ps at FF (``verdict_action[1]``), clock latency within
0.05 ps, and the minimum period at 865.8 ps of the 889 ps. Its three bad
copies failed.

Worst paths (func)
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``policer_slice``
     - +22.1 ps, ``ring_in_slice[3]`` to ``u_ring.request_data[34]``
     - +31.4 ps, ``u_meter.s4_tokens[0]`` to ``u_meter.s4_peak_credit[0]``/SI
     - +9.3 ps, ``u_parent_map`` entry 164 to entry 64, bit 3, SI
   * - ``policer_slice_eco``
     - +23.0 ps, the same path
     - +31.4 ps, the same path
     - +9.3 ps, the same path
   * - ``policer_top``
     - +86.2 ps, ``cfg_out_ready`` to ``u_config.cfg_out_data[21]``
     - +34.8 ps, ``u_counters.count_error[4]`` to a counter's SI
     - +10.5 ps, ``cfg_in_data[4]`` to ``u_config.in_data[4]``
   * - ``policer_top_eco``
     - +69.0 ps, ``u_config.header[31]`` to ``u_counters`` pipe 7 counter 3
       bit 0
     - +37.5 ps, between two counters' high bits, SI
     - +10.6 ps, ``cfg_in_data[4]`` to ``u_config.in_data[4]``
   * - flat, frozen top
     - +23.6 ps
     - +31.6 ps
     - +9.4 ps
   * - flat, the die as it ships
     - +23.2 ps
     - +31.6 ps
     - +8.6 ps

On the metal-only slice the patch's own paths (``make metal-review``, record
metal-review-1) keep 33.3 ps or more of hold at FF between the spare flops and
229.3 ps or more of setup at SS into the first of them.

Power
-----

Sign-off's power check on the workload run of the locked testbench, at TT.
The die's figure is the top's own logic and the eight slices as the slice's
run gives them.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2
     - Release 1.3
   * - Slice, total (goal 60.0)
     - 45.59
     - 45.83, metal-only slice 45.83
   * - Slice flops
     - 5.27
     - 5.43
   * - Slice clock tree
     - 2.57
     - 2.61
   * - Slice other logic
     - 1.45
     - 1.48
   * - Die (goal 500)
     - 373.8
     - 375.8, the die as it ships 375.9

The spares add 0.24 mW a slice, most of it in the 129 spare flops, which are
clocked every cycle (0.16 mW), and in the clock tree that reaches them
(0.04 mW).

Project checks
--------------

.. code-block:: text

   func PASS clock_insertion_slow: 473.8 ps at most, 436.5 ps at least, over 63798 clock pins (limit 600)
   func PASS clock_skew_slow: 37.2 ps (limit 100)
   func PASS clock_insertion_fast: 294.8 ps at most, 254.8 ps at least, over 63798 clock pins (limit 600)
   func PASS clock_skew_fast: 40.1 ps (limit 100)
   slow     macro pins   18  offset   -4.6 to  +10.8 ps from the register mean, worst slew  33.6 ps
   frozen: PASS outside ring_out: budget 533.0 ps, reached 487.6 ps, margin 45.4 ps at u_slice1/ring_out_kind
   die:    PASS outside ring_out: budget 533.0 ps, reached 487.4 ps, margin 45.6 ps at u_slice1/ring_out_kind
   frozen: PASS drop with each strap's load between its stacks or spread along it: 0.84% (at most 2.0%)
   die:    PASS drop with each strap's load between its stacks or spread along it: 0.81% (at most 2.0%)
   tap spread, SS and FF: frozen 3.4 and 2.1 ps, die 3.4 and 2.2 ps (limit 20)
   gating formal: 2 passed, gating bench: 12 passed, gating timing: 2 passed, gating scan: 4 passed
   scan-shift policer_slice (metal-only): 4 passed, 0 failed
   PASS 3726 flops and 83 outputs agree on 32768 random states

Cell mix (slice 2.7% SLVT and 1.9% hold buffers, frozen top 10.2% and 2.5%,
ECO 10.4% and 2.4%), keep-out, floorplan, scan shift through every chain and
the reset simulation passed on both tops and on the metal-only slice.

The slice's mean register insertion at SS is 243.8 ps, against 218.6 ps on
release 1.2's slice laid out again. On release 1.2's netlist the spares did
not move it (219.0 ps), so the longer tree comes with the netlist synthesized
at the new output loads. It was not looked into further.

Not run here
------------

The review checks of the metal-only change (``make metal-review``) joined
``make signoff`` after commit b205849, so the first make signoff did not run
them. The second did, and metal-review-1 ran them on the same layout files
(the same sha256 sums). CI (``.ci/run`` with an empty ``HOME``) ran alone on
clean clones of 75ecfd9 and of 1b1d32a, after the release record, and passed
in 977 s and 945 s.
