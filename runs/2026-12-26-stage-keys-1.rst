Layout stages on content (stage-keys-1)
=======================================

Before commit 7268b60 the layout stages of the top reran on file dates (``find -newer``), and the flow's own make rules compared the dates of
the power grid, pin and global route hooks, the slice views and the slice GDS
with its databases. A checkout laid anew made every hook newer than the
results and rebuilt the top for nothing, and a file restored with an old date
was not rebuilt at all.

Since then every stage of both levels, from the floorplan to the
views, writes a key under ``build/<level>/keys`` when it ends. The key holds
the sha256 of the key before it, of each input file and of the stage's
settings (``scripts/layout_stage.py``, inputs listed in ``flow/flow.mk``). A
stage whose key is unchanged and whose results are all present is kept, and
any other stage runs through the flow's unconditional steps. The metal-only
stage and its cases went over to a content stamp in the same commit.

Runs
----

The flow of 7268b60 built both levels in a new folder, with the synthesized
netlists of the RTL freeze and 8 threads, in 2 min 9 s. Every DEF, netlist and
SPEF came out byte for byte equal to the freeze pass (rtl-freeze-1-4):

.. code-block:: text

   policer_slice 6_final.def  5162874156bfee5e   policer_top 6_final.def  b1d5fc05cdb1398f
   policer_slice 6_final.v    2f928f52c23dff4c   policer_top 6_final.v    2a56060d5ef2878e
   policer_slice 6_final.spef c5e31003e3f96c88   policer_top 6_final.spef 014a145690f8b5d0

Four calls of ``make slice-views top-views`` then followed on that folder.

.. code-block:: text

   == 1. every input of both levels touched
   (16 lines "inputs unchanged, kept")
   took 1.2 s
   == 2. one byte added to flow/policer_top/global_route.tcl, dated 2020-01-01
   top grt: runs (changed input flow/policer_top/global_route.tcl)
   top route: runs (changed after grt)
   top eco: runs (changed after route)
   top final: runs (changed after eco)
   top views: runs (changed after final)
   took 39.1 s
   == 3. the file restored from git, dated 2020-01-01
   top grt: runs (changed input flow/policer_top/global_route.tcl)
   ...
   took 39.2 s
   top 6_final.def b1d5fc05cdb1398f
   == 4. the slice netlist missing
   FAIL slice floorplan: input .../policer_slice/synth.v is missing

In calls 2 and 3 the eight slice stages and the top's floorplan, placement and
clock tree were kept. The restored hook gave the freeze pass's DEF again. A
second ``make slice-metal-failures`` on the same folder kept the test patch's
synthesis and passed its three cases in 5.8 s, against 44.7 s for the first.

The keys name their files relative to the checkout and the build folder, so
they hold for a checkout laid anew elsewhere. The release build's folder
(release-1-4), written from a clone in another place, was linked as
``build`` of the working checkout afterwards, and ``make slice-views
top-views`` kept all 16 stages in 1.3 s.

Not covered
-----------

The scripts of OpenROAD-flow-scripts and the kit's files are not inputs of
any key, so a new version of either needs a clean build. The router's version
line, the thread count and the cells that the flow may not use are settings
of the first stage of each level.
