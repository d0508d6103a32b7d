Run 32: the east zone's clock at three corners
==============================================

Run 31's top missed sign-off's port skew at TT and FF. Its final database was timed again, one
corner a session (the final SPEF, the grade's functional SDC, the grade's slice view of the same
corner), for the mean clock arrival of the geo_clk port registers of each zone:

.. code-block:: text

   corner  all 759     east zone 75   west 684    east - west
   SS      580.0 ps    588.3 ps       579.1 ps     +9.2 ps
   TT      394.3 ps    435.0 ps       389.8 ps    +45.2 ps
   FF      292.0 ps    346.4 ps       286.0 ps    +60.4 ps

The east zone was levelled with the west zone at SS, where the port levelling and the ECO measure
it, and it scales from SS to FF more slowly than the rest of the tree. Stage by stage, the way to the
east zone leaves the west zone's after the tree's third level, next to the clock pin (x = 44 um):

.. code-block:: text

   stage (late, no derate shown)            SS       FF     FF / SS
   clkbuf_4_1_0 INVx4 LVT, after 233 um     78.5     61.3    0.78   one wire from x = 44 to 278 um
   clkbuf_6_3_0 BUFx10 LVT                  32.9     20.4    0.62
   clkbuf_7_3   BUFx8 LVT (the tap)         32.1     20.9    0.65
   delay buffers BUFx2 RVT, each           ~22.7    ~11.7    0.52
   east branch BUFx12f / BUFx16f LVT       26-29    16-19    0.61-0.66
   west zone port registers, whole tree    579.1    286.0    0.49

So the 233 um wire from the third level and the LVT buffers that the builder took for the branch
are what the fast corner does not speed up. Two changes were tried on run 31's placement:

- Tap chosen by its scaling (a buffer whose FF arrival is within 6 ps of the west zone's scaling
  of its SS arrival), fed to the zone by a trunk of RVT buffers every 60 um: the only such taps
  lay 364 um or more from the zone, and the trunk's own wire left the zone 32 ps late at SS and
  42 ps late at FF after the clock stage. Dropped.
- The run 31 tap (the nearest buffer early enough), the branch built from RVT buffers only, and its
  delay buffers set for the larger of the two corners' deviations from the port registers' mean
  (``flow/scu_top_fast/east_clock.tcl``). At the clock stage this took one delay buffer out
  (-18.4 ps at SS, +40.0 ps at FF); on extracted wires in the ECO the zone stood at -25.7 ps (SS)
  and +29.6 ps (FF), within the bar, but the credit input, which counts from the mean, lost the
  zone's early clock: -92.5 ps at extraction and -11.0 ps after the ECO (run 31: -48.4 and
  -4.4 ps). A branch that meets the bar at FF only by running early at SS does not close.

The cause is the long wire, so the next run puts repeaters on it (run 33).
