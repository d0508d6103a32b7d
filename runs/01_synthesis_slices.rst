Run 01: first synthesis and the slice count
===========================================

Both levels were synthesized at full size with geo_clk at 909 ps, slow corner libraries (RVT and LVT, SLVT priced out), non-scan flops and the instantiated clock gates. The slice is synthesized alone, and the top with the slice as a hardened block.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
   * - ``scu_slice``
     - 23,063
     - 2,846
     - 4,482 (3,106 without the two SRAMs)
   * - ``scu_top`` own logic
     - 16,144
     - 4,131
     -

Synthesis estimated the clock as met at both levels, with 2 ps and 1 ps to spare. With eight slices the block comes to 8 x 23,063 + 16,144 = 200,648 cells after synthesis, and with six to 154,522. The placed slice holds 26,733 instances with taps and repair buffers (run 02), which gives about 230,000 placed cells for eight slices. Eight is nearer to the 208,000 planned in either count, so ``SLICES`` stays at 8.

The slice's cells take about 3,100 um2 against the 2,900 planned, so its core grows from about 105 x 90 um to 110.2 x 94.5 um at the same 46% start, and the top to 541 x 201 um.
