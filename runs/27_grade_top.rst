Run 27: the east branch taps the main tree beside the zone
==========================================================

The east zone's branch now starts from the main tree's buffer nearest the zone that is early enough
for the branch's own levels (``clknet_7_3__f_geo_clk``, 70.8 um from the zone), so that its trunk is
made of the main tree's cells and scales like the rest of the tree. Five delay buffers beside the tap
bring the zone to the west zone's port registers (630 against 621 ps). The route stage of the grade
goes on with a stated miss, since three placements and trees had not met setup on global routes.

.. list-table:: Worst setup and hold (ps, router's timer)
   :header-rows: 1

   * - stage
     - run 25
     - run 26
     - run 27
   * - clock tree
     - -58.4 / +2.0
     - -46.7 / -51.4
     - -51.6 / +2.8
   * - global route, after repair
     - -40.3 / +5.4
     - -55.0 / -135.1
     - -20.3 / -16.9
   * - routed, extracted
     - -94.7 / -5.7
     - -
     - -48.4 / +10.0
   * - after the ECO, final
     - -37.6 / +3.7
     - -
     - -4.4 / +10.0

The ECO's levelling found the branch within 9 ps on routed wires and added no buffer. Three paths
still missed by the router's timer at the end:

.. code-block:: text

   scan_out[14] from gen_slice[7].u_slice/scan_out[2]   -4.4 ps   470 ps inside the slice, 55 ps at the top
   u_replay_seq.credits[3] from e_rep_credit[0]          -2.9 ps   four hold buffers on the path
   gen_slice[4].u_slice from scan_in[9]                  -0.1 ps
