Run 34: repeaters on the east branch's trunk
============================================

The east branch's trunk from its tap to the zone gets repeaters by the same rule as the main tree's
long wires (two on its 181 um). With them the branch met the west zone at SS with one delay buffer,
and the balancing left it as it was:

.. code-block:: text

   clock wire of 233.0 um from clkbuf_3_0_0_geo_clk to clkbuf_4_1_0_geo_clk: 2 repeaters
   clock wire of 97.3 um from clkbuf_4_0_0_geo_clk to clkbuf_5_1_0_geo_clk: 1 repeaters
   east clock branch taps clknet_5_2_0_geo_clk, 189.4 um from the zone
   clock wire of 181.4 um from east_clock_root to clkbuf_0_east_clock: 2 repeaters
   east clock branch balanced: 0 delay buffers out, 0 in, -5.8 ps at SS, +24.4 ps at FF
   ECO, extracted: east clock branch balanced: 0 delay buffers out, 0 in, +0.3 ps at SS, +23.3 ps at FF
   after the ECO, extracted: worst slack max 0.6, tns max 0.0, worst slack min 8.9

Setup after the ECO is +0.6 ps (run 31: -4.4 ps) and hold +8.9 ps (+6.5 ps). Timed one corner a
session as in run 32, the port registers' widest distance from their mean is 25.5 ps at SS, 18.5 ps
at TT and 29.3 ps at FF, against 41.65 ps (run 31, the same script: 24.4, 42.6 and 56.6 ps):

.. code-block:: text

   corner  all 759     east zone 75   west 684    widest from the mean
   SS      555.9 ps    556.5 ps       555.8 ps    25.5 ps (a west zone register)
   TT      381.6 ps    398.7 ps       379.8 ps    18.5 ps
   FF      283.3 ps    310.3 ps       280.4 ps    29.3 ps (the east zone)

This is the flow at commit 677d868, which the grade's release run (run 35) builds from a clean
checkout.
