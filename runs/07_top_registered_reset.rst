Run 07: top with a registered reset at the die's middle
=======================================================

Run 05 left the top with every path met at placement but one group: ``geo_rst_n`` into the east zone, 266 endpoints at -165 ps. The reset is synchronous and comes with 410 ps of its cycle spent outside, and from a pin on the west edge it needs about 400 ps of repeated wire to reach the east zone 480 um away before it passes two gates into each register's input. No placement closes that.

We first moved the pin to the middle of the south edge, in the gap between columns 2 and 3, with the reset's inverters held at the corridor's midpoint and one trunk buffer for each zone. That halved the distance, but the west zone's loads then missed by 82.8 ps after the same 410 ps:

.. code-block:: text

   410.0  410.0 ^ input external delay
    80.0  518.9 ^ input4/Y (BUFx6f_ASAP7_75t_L)
   100.9  775.1 v reset_trunk26777/Y (BUFx16f_ASAP7_75t_L)
    44.3  922.5 ^ _28368_/Y (AO332x1_ASAP7_75t_L)
          -82.8   slack (VIOLATED)   (into u_batch_ctrl.w_ready)

So the RTL now registers the pin once (``u_reset_pipe.reset_stage1``, placed at the midpoint beside the pin), and the top's own logic runs on that copy, with a whole cycle to reach either zone. The slices take the second stage as before, so they still leave reset two edges after the pin. The interface states the new edges: the top enters and leaves reset one edge after the pin, and the receiver returns its first credits from the second edge at which ``geo_rst_n`` is high.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - pin in the middle
     - registered reset
   * - placed WNS at SS (ps)
     - -165.0
     - -82.8
     - +48.6
   * - placed TNS (ps)
     - -27,421
     - -3,778
     - 0
   * - hold, ideal clock (ps)
     - +18.4
     - +18.3
     - +19.2
   * - global route overflow (tracks)
     - 83
     - 335
     - 264
   * - global route WNS / TNS (ps)
     - -140.3 / -21,320
     - -113.7 / -5,897
     - -37.3 / -243
   * - corridor nets at the busiest x
     - 577
     - 580
     - 580

The global route figures come from the router's estimate before any repair at that stage. The remaining overflow is 264 tracks, 149 of them on M6, where the column merge gates and the corridor's busiest point meet. Synthesis still merges two columns' OR gates of read-back and replay into one gate between the columns, which puts about 90 more nets on the corridor than the spine needs. The placed top's own cells are 23,576, none of them SLVT.

.. image:: pictures/07_top_placed.png

The top's logic in the west zone, the midpoint registers with both reset stages at the corridor's centre, repeaters along the corridor and the east zone at the right. The slices are drawn as their abstracts. Not run: the clock tree, detailed routing, the fast corner, and a whole sign-off. The slice views come from the routed slice (run 06), whose SRAMs have only a typical timing view, so the figures are estimates.
