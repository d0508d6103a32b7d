Run 33: repeaters on the main tree's long wires
===============================================

Every wire of the main tree longer than 80 um between two of its cells got RVT repeaters
(BUFx12f) along it, before the tree's own repair: two on the 233 um wire from the third level to
the east half's buffer and one on a 97 um wire in the west. The east branch then tapped a buffer
nearer the root (``clknet_5_2_0``, 189 um from the zone, whose trunk to the zone was one wire):

.. code-block:: text

   east clock branch before balancing: -2.7 ps at SS, +32.4 ps at FF     (run 32: +4.1, +51.0)
   east clock branch balanced: 1 delay buffers out, -25.2 ps at SS, +21.5 ps at FF
   after the ECO (extracted): -11.3 ps at SS, +20.6 ps at FF; setup -17.2 ps, hold +7.5 ps

The repeaters took 19 ps of the zone's FF lag, and the unbuffered trunk of 181 um from the new tap
brought part of it back. Setup failed on the scan feedthroughs and the credit input (-17.2 ps on
``scan_out[14]``, -8.9 ps on ``credits[5]``). The trunk gets repeaters too in run 34.
