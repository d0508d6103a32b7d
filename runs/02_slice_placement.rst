Run 02: slice through global placement
======================================

The slice was floorplanned with its two SRAMs upright near the far (north) edge, bank 0 west in MY and bank 1 east in R0, pins facing the centre, and every signal pin on M5 along the south edge in bus order. Flops were swapped to scan flops after the floorplan and stitched into four chains of 711 and 712 flops after a first global placement. Starting utilization is 45.7% on a 110.16 x 94.50 um core.

Before setup repair the worst path missed by 33 ps, from the texel multiplier into the multiply 2 register. Repair in RVT and LVT closed it:

.. code-block:: text

   worst slack max -33.1      (before repair)
   tns max -993.7
   worst slack max 24.4       (after repair)
   tns max 0.0
   worst slack min 19.9       (ideal clock)
   Design area 5006 um^2 48% utilization.

.. list-table::
   :header-rows: 1

   * - path group
     - slack (ps)
   * - register to register (multiplier to texel register)
     - +24
   * - input to register
     - +98
   * - register to output
     - +149
   * - from SRAM
     - +342
   * - to SRAM
     - +457

The slice is well inside 5% of the period at placement. SLVT is 0.5% of the cells. The clock tree, routing and the slice's views at every corner from a routed database are still to come, and hold was read with an ideal clock only.
