Run 21: the grade's slice, first passes
=======================================

The first passes of ``make fast-slice-final`` synthesized revision B's patched slice at 833 ps and
took it through the slice's own stage scripts with the grade's settings. Synthesis met the clock by
its estimate with 4 ps to spare (23,890 cells). Each pass changed one thing that the one before had
shown.

.. list-table:: Worst setup and hold by stage (ps, router's timer at SS and FF)
   :header-rows: 1

   * - pass
     - change
     - placed
     - clock tree
     - global route, after repair
     - end
   * - a
     - revision B's flow at 833 ps
     - -5.3
     - -56.4 / +8.3
     - -40.9 / +5.7
     - stopped before detailed routing
   * - b
     - each SRAM clock pin behind a buffer of its own
     - -5.3
     - -13.6 / +5.1
     - -18.4 / +5.0
     - stopped before detailed routing
   * - c
     - SLVT allowed in every repair
     - +42.7
     - +21.8 / +10.3
     - +12.2 / +12.9
     - routed, +17.2 / +12.9

In pass a the clock tree cost 51 ps. The worst path ran from ``u_cull.scale_y_s1[8]`` through the
texel multiplier to ``u_cull.g_lane[0].u_ymin.texel[15]``, and its launch flop was clocked 71 ps
after its capture flop. The SRAM of bank 1 had its clock pin (25 fF) and 48.6 um of wire hung on
``clknet_3_5__f_geo_clk``, the net in front of a leaf buffer, and that net's driver took 66 ps where
its neighbour took 48 ps, so every leaf behind it came late.

.. code-block:: text

   66.4  182.9 ^ clkbuf_3_5__f_geo_clk/Y (BUFx6f_ASAP7_75t_R)      launch side
   76.2  259.1 ^ clkbuf_leaf_27_geo_clk/Y (BUFx24_ASAP7_75t_R)
   48.0  979.9 ^ clkbuf_3_6__f_geo_clk/Y (BUFx8_ASAP7_75t_R)       capture side
   39.5 1019.4 ^ clkbuf_leaf_32_geo_clk/Y (BUFx10_ASAP7_75t_R)

Pass b put a BUFx6f in front of each SRAM clock pin, which took 38 ps off the clock-tree stage.
The rest was the multiplier's length in RVT and LVT, while the netlist held 1% SLVT. Pass c let the
repairs use SLVT everywhere and closed the slice, but placement's repair alone put SLVT into 32% of
the cells. The frozen check of the grade's sign-off then failed:

.. code-block:: text

   FAIL  frozen       1 of 3 items passed, 255 s
           fail outline: 2 changes: core (was 0.0 0.0 110.268 94.5, is 0.0 0.0 111.402 95.58) ...
           fail pins: 378 changes: bx_bank (was M5 3.072 0.0 3.096 0.4, is M5 3.024 0.0 3.048 0.4) ...

The slice's floorplan sizes the die from the netlist's cell area, and the grade's netlist is larger
than revision B's. Run 22 holds the outline.
