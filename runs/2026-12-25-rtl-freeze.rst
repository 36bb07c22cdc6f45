RTL freeze
==========

The RTL is frozen at commit b08aa72, the last change to ``rtl/``, which reset
the slice's ``ring_out_kind`` after the four-state reset simulation found it
unknown. After the freeze an RTL change needs a reason from a report, a review
or a failing test.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Cell area (um2)
     - Macro area (um2)
   * - ``policer_slice``
     - 37,264
     - 7,368
     - 5,031
     - 3,212 (12 SRAMs)
   * - ``policer_top``, own logic
     - 16,579
     - 3,726
     - 2,402
     - 8 slices

At 52% starting utilization of cells and macros the slice's core is 16,074
um2 and its outline 97.255 by 168.425 um. Five slots of that width with
channels of 11.87 to 11.90 um, two rows with a central channel of 11.67 um, and
the margins give a die of 554.688 by 369.360 um, a rectangle of 1.502 to 1.

Coverage joined CI with the freeze: the top's runs reach 99.4% of lines and
98.7% of branches, and the slice's pass the same check (commit 996eb10 and
later runs).
