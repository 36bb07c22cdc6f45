Synthesis of the derivative at 1,024 children
=============================================

``policer_slice_1024`` was synthesized at 889 ps before any layout
(``make build/policer_slice_1024/synth.v``), once from release 1.4's RTL with
the parent map in flops and once from the RTL that holds the map in two SRAM
copies (commit 3514cf9). Both builds define ``POLICER_CHILDREN=1024`` and use
the slice constraints of the derivative (``constraints/policer_slice_1024_func.sdc``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area (um2, with SRAMs)
     - SRAMs
     - Estimate at 889 ps
     - Latest path
   * - release 1.4, map in flops
     - 65,892
     - 12,507
     - 14,447.5
     - 20
     - met by 8 ps
     - ``desc_child_pin[8]`` through the 1,024-way map read to
       ``u_queue.entries[1][2]``
   * - map in two SRAM copies
     - 34,169
     - 5,365
     - 10,682.3
     - 22
     - met by 1 ps
     - ``u_meter.s4_committed_credit[5]`` to ``u_meter.s5_increase[22]``

Moving the map out of its 7,168 flops, their write decode and the 1,024-way
read removed 31,723 cells and 7,142 registers. The top at 1,024 children has
17,271 cells, 3,734 registers and 2,465.8 um2, met by 3 ps. The plan expected
about 30,000 cells a slice. The 34,169 cells are the planned size from here
on, and the documents give it. The synthesized slice is proved equal to its
RTL (``make equiv LEVEL=policer_slice_1024``, 22 SRAMs compared at their
pins).

Margins of the lookup and the age read
--------------------------------------

Synthesis gives up spare time for area, so every path of a met build ends
just met, and the slack of one path in that build says nothing. The margin of
each wide read was measured with scratch constraints that demand extra time
on chosen paths (``set_path_margin``), raised until the build failed.

.. list-table::
   :header-rows: 1

   * - Path
     - Start and end
     - Margin at 889 ps
   * - lookup
     - ``u_lookup.u_macro/rdata_out[31]`` to ``u_queue.entries[6][4]``
     - about 482 ps (missed by 118 ps with 600 demanded)
   * - lookup address
     - ``desc_child[6]`` to ``u_lookup.u_macro/raddr_in[3]``
     - 231 ps
   * - lookup read gate
     - ``desc_valid`` to the enable of ``u_lookup.u_read_gate``
     - 226 ps
   * - age read at the head
     - ``u_queue.entries[0][25]`` to ``u_issue.head_child_sampled[1]``
     - 255 ps
   * - age read of the refresh
     - ``u_refresh.pointer[6]`` to ``u_issue.refresh_child_sampled[2]``
     - 357 ps
   * - map writes (gate enables, write enable, mask, data, address)
     - 
     - met with 300 ps demanded

With 40, 80 and 160 ps demanded on the queue inputs, the pin-to-address path
and the ages at once, the slice grew to 34,622, 34,834 and 34,800 cells and
still met. Both reads close with margin, so no timing change was made. One
trial read the ages bank by bank in S1 and chose the bank in S2 (48 more
registers). It gained nothing, because synthesis built the 128-way read just
fast enough again, and was dropped.

The 512-child netlists of ``policer_slice`` and ``policer_top`` built after
the change are byte for byte those of release 1.4.

Not run
-------

The worst raw path of the synthesis report (ideal clocks, wires by fan-out,
before repair) runs from the queue head into the address pins of the 16 child
banks, -395.2 ps at that stage (-176.6 ps on the release 1.4 slice). The
estimate closes it with buffers. Its placed timing is judged in the layout
records.
