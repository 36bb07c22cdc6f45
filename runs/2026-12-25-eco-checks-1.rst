Stops of the ECO stage on bad inputs (eco-checks-1)
===================================================

The ECO stage of the top fails through its own ``fail`` procedure, which keeps
the database as ``5_4_eco_patch_failed.odb`` and ends on FLW 989. Three of its
stops had never been seen to act: the open-net check after routing, the stop
for a new cell that finds no free sites, and the retry after a router stop on a
pin without an access point. ``make eco-check-failures`` now feeds the stage
bad inputs. Each script in ``tests/eco_checks`` loads a copy of the frozen top,
spoils it and sources the stage script unchanged, whose own load then keeps the
design that is already there. A check passes only if the stage exits non-zero
with the expected FLW 989 message after the expected number of retries, keeps
its failed database and writes no ``6_1_fill.odb``.

The inputs were those of release 1.1, copied into a private build folder: the
frozen top as the ECO folder of eco-1 had received it (``5_route.odb``, sha256
``e97d2de6``), the splice commands of eco-1 (``65a5a091``) and the slice views
of the release (LEF ``ca8281ad``). The run used 4 threads on commit 4f7838a.

.. code-block:: text

   make -o $BUILD/eco/splice.tcl eco-check-failures LAYOUT_CORES=4 ECO_STOP_WORK=$BUILD/checks \
       ECO_WORK=$BUILD/eco TOP_WORK=$BUILD/top SLICE_WORK=$BUILD/slice

.. code-block:: text

   PASS open_net: [ERROR FLW-0989] 0 router markers and 1 nets without wires are left after the ECO; 0 retries, exit 2, 13 s
   PASS no_sites: [ERROR FLW-0989] no free sites for eco__0363_; 0 retries, exit 2, 2 s
   PASS router_stop: [ERROR FLW-0989] detailed route: [ERROR DRT-1231] No access point for u_counters.g_pipe\[7\].g_counter\[5\].low\[21\]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R).; 2 retries, exit 2, 6 s
   PASS shut_pin: [ERROR FLW-0989] the routed layout cannot be extracted; 0 retries, exit 2, 57 s
   eco-check-failures: 4 passed, 0 failed

The target took 78 s, 57 s of which went to the router on the shut-in flop. It
runs among the ECO's checks of ``make signoff`` and is not part of CI.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Stop
   * - ``open_net``
     - the wire of the first net that the patch changed (``net4197``) is
       destroyed just before the router's check
     - open-net check, ``1 nets without wires``
   * - ``no_sites``
     - a hard placement blockage over the whole core
     - ``no free sites for eco__0363_`` at the first new cell
   * - ``router_stop``
     - ``detailed_route`` is replaced by a stand-in that stops with DRT-1231
       on the D pin of a flop whose net the patch changed
     - two retries on ``eco_other_next_89_``, then ``detailed route:``
   * - ``shut_pin``
     - obstructions on M1 to M3 over that flop, 0.3 um round its cell
     - the route does not close and the layout cannot be extracted

The open-net check saw the destroyed wire at once:

.. code-block:: text

   [INFO FLW-0985] round 0: setup 29.49 ps at SS and 271.60 ps at FF, hold 34.18 ps at SS and 10.53 ps at FF, 0 slew and capacitance violations
   bad input: the wire of net4197 is removed
   [INFO FLW-0986] 0 router markers, 1 nets without wires
   [ERROR FLW-0989] 0 router markers and 1 nets without wires are left after the ECO

The free-site search reaches the whole core, so the stop is taken only where no
run of free sites wide enough for the cell is left anywhere. A 20 um square
blocked round one target, tried once outside the target, did not stop the
stage there. Its cells went to the nearest runs outside the square, up to
10.2 um away (``placed 432 cells, 1.17 um from their targets on average, 10.23
um at most``), and ``check_placement`` then failed. That failure came from the
bad input itself, because the square covered placed cells and its edges lay off
the site grid. Of the 52 new cells found off the grid, the four examined stood
against those edges, whose offset they had taken. No hard blockage of the frozen top has an edge inside a row, so the
release layout is not affected.

Router stop and retry
---------------------

The router used here did not stop on a pin that it could not reach. Its pin
access found access points for every pin with obstructions on M1, V1 and M2
over the D pin, and its route ran into the pin across the obstructions. Three
bad inputs were tried on that pin, and none brought a router stop. With
obstructions on V1 and M2 reaching 0.1 um round the pin, the stage's check
found 24 markers, and with M1 to M3 reaching 0.04 um round it, one marker, so
both stages stopped at the marker check without a retry. The third input is
``shut_pin`` below. The router stop was therefore made by a stand-in that
raises DRT-1231 through the logger, as a router does, naming the pin in the
open router's form.

Such an error gives Tcl only the message's id, so the retry found no net in
``DRT-1231`` and stopped the stage at the first router stop. Commit de50e83
tees the route's output into a string and reads the names from the error lines
that the router wrote. After it the named net lost its wires and was routed
twice more before the stage stopped:

.. code-block:: text

   [WARNING FLW-0984] routing eco_other_next_89_ again after: [ERROR DRT-1231] No access point for u_counters.g_pipe\[7\].g_counter\[5\].low\[21\]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R).
   [WARNING FLW-0984] routing eco_other_next_89_ again after: [ERROR DRT-1231] No access point for u_counters.g_pipe\[7\].g_counter\[5\].low\[21\]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R).
   [ERROR FLW-0989] detailed route: [ERROR DRT-1231] No access point for u_counters.g_pipe\[7\].g_counter\[5\].low\[21\]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R).

With a stand-in that stops only the first route, tried once outside the target,
the stage routed again after one FLW 984 and finished with the figures of eco-1
(``cells added 933, fill cells removed 1013 and added 1881, existing cells moved
0 and removed 0, nets rerouted 1688``).

With the flop shut in on M1 to M3, 0.3 um round its cell, the obstructions also
covered frozen wires of other nets, and the route ended with 42 violations.
The extractor refused the layout for its shorts, and the stage died on the
extractor's error, without FLW 989 and without a failed database. Commit
78b96b3 sends that error through ``fail``.

.. list-table::
   :header-rows: 1

   * - Script
     - Stage script of release 1.1
     - After de50e83 and 78b96b3
   * - ``open_net``
     - PASS
     - PASS
   * - ``no_sites``
     - PASS
     - PASS
   * - ``router_stop``
     - FAIL, ``detailed route: no net found in DRT-1231``, no retry
     - PASS, two retries
   * - ``shut_pin``
     - FAIL, extractor's error, no FLW 989, no failed database
     - PASS, ``the routed layout cannot be extracted``

The run with the stage script of release 1.1 ended on ``eco-check-failures: 2
passed, 2 failed`` and exit 2, so the target fails when a stop is not reached.
A missing input ends it at the first copy with exit 2.

On the unspoiled release inputs the changed stage wrote the same FLW lines as
eco-1 and a ``6_1_fill.odb`` equal byte for byte to that of eco-1 (sha256
``854466e8``), in 10 s.

Not shown
---------

No real router stop on a pin without an access point was produced, since none
of the three obstructions stopped this router, and the open router was
not tried on these databases, which it cannot read. The retry's reading of
names was therefore seen only on the stand-in's message. The open-net check
counts nets that have no wire at all; a net whose wire misses one of its pins
was not tried. The layout flow notes (section Functional ECO) do not yet list
the extraction stop among the stage's failures. ``make signoff`` itself was not
run.
