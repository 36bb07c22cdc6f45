Top on the regular bump array (top-signoff-3)
=============================================

The top was rebuilt from its floorplan with M9 at 2.0 um every 6.0 um a rail
and the regular array of 173 VDD and 172 VSS bumps (grid-array-1). Placement,
the clock tree and routing came out as in release 1.0, since only the layers
above M7 changed: the same 20,391 cells, 3,096.5 um2 of cell area and
348,561 um of wire. The whole sign-off run of the top and the IR check with the
array moved by half a pitch in x and y (``make top-ir-trial``, its own
``--out``) were run on the working build.

.. code-block:: text

   pass drop/VDD: 0.97714 % (at most 2), 6.84 mV at u_slice3 (277.716, 94.372)
   pass drop/VSS: 1.1346 % (at most 2), 7.94 mV at u_slice4 (386.508, 274.673)
   half pitch, VDD: Worstcase IR drop: 8.92e-03 V, Percentage drop : 1.27 %
   half pitch, VSS: Worstcase IR drop: 8.83e-03 V, Percentage drop : 1.26 %

Both offsets match the floorplan-stage figures of grid-array-1 to the
hundredth of a percent. ``make top-strap-drop`` with both IR runs bounds each
slice strap's load moved between its stacks or spread along it:

.. code-block:: text

   note: with the load beyond the outermost stacks of a strap, 3.97%
   PASS drop with each strap's load between its stacks or spread along it: 1.65% (at most 2.0%)

The note puts a strap's whole current on the stretch past its last stack,
which no part of the slice draws, and stays a note as in release 1.0.

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 1184 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail policer_slice: build/signoff/policer_slice/report.json says FAIL
   SIGNOFF FAIL policer_top (not signed off): 28 passed; failed: levels; open: drc

``levels`` read a slice run that had been started by mistake beside the top's
rebuild and whose rtl check was killed for memory (``yosys exited with -9``).
The slice itself was not changed. DRC found the same 490 markers in the kit
SRAMs nested in the slices as in release 1.0, and ``make top-drc-markers``
passed. Every other project check of the top passed on this layout, with flat
timing unchanged from release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - top-signoff-3
   * - Static drop, VDD and VSS, committed bumps
     - 0.96%, 1.40%
     - 0.98%, 1.13%
   * - Static drop with the bumps half a pitch away
     - 2.03%, 2.65% (8 even rows, grid-trial-1)
     - 1.27%, 1.26%
   * - Strap load anywhere between its stacks
     - 1.51% (1.55% counting the vias)
     - 1.65%
   * - Setup at SS, hold at SS and FF
     - +92.4, +22.9, +10.3 ps
     - +92.3, +22.7, +10.3 ps
   * - Flat setup at SS, hold at SS and FF
     - +17.1, +21.2, +8.2 ps
     - +17.1, +21.2, +8.2 ps
   * - DRC markers, all inside kit SRAMs
     - 490
     - 490
