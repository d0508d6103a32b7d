Run 14: the top's global-route overflow and the w_ready margin
===============================================================

Run 10 signed off the top, but its global route ended with 194 tracks of overflow before detailed
routing, and the ``w_ready`` register kept only +55.2 ps of setup at SS against the 60 ps that the
specification keeps for ECO B. This run found the cause of the overflow, tried three placements, and
ended with a route-stage change on run 10's placement and clock tree.

Overflow. With a congestion report written after each of the router's rounds
(``-congestion_report_iter_step 1``), the 194 edges turned out to be one net, ``scan_out[11]``, running
110 um along y = 3 um under the seventh slice, where the slice leaves no horizontal track below M6
(``capacity:0 usage:1`` on every edge). The port sits in the gap east of the third column, which has
no rows, so its port buffer had no legal place beside the pin and the placer left it in the east
zone at (527.0, 4.6) um, 120 um away. The red line in the first picture is that wire.

.. image:: pictures/14_top_groute_before.png
   :width: 600

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:scan_out[11]
           comment: capacity:0 usage:1 congestion:1
           bbox = (410.4000, 2.8500) - (410.9700, 3.4200) on Layer -
   ... 194 such edges, all on scan_out[11]

Three attempts, each a whole run from the floorplan:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - a
     - ports of the first and third columns' chains moved to the west and east zones
     - overflow 2 edges (middle gap, vertical); stopped before repair by the new overflow stop
   * - b
     - also the second column's chains in the west zone
     - the tree builder left the west zone 60 ps ahead of the east zone, port registers 593 to 665 ps; a branch levelling step then gave 1 edge of overflow, but ``scan_out[6]`` missed its 410 ps functional budget by 68 ps, 330 um from its slice
   * - c
     - ports back beside their columns, the far port buffers locked in the corridor above their pins during placement
     - overflow 4 edges, and the clock tree's east trunk came out 212 ps long after global routing; setup -55.7 ps and hold -26.6 ps after repair, stopped before detailed routing

The chain ports must stay beside their slices for the functional budget, and the placement and clock
tree of run 10 were good, so the fix went into the route stage instead: a scan port buffer more than
20 um east or west of its pin moves to a free site in the corridor's first row above the pin, and
its wire runs down the gap (``flow/scu_top/route.tcl``). Four buffers moved. The global route then
ends with 2 gcell edges short instead of 194, both vertical edges into the seventh slice's pin row
at the corridor (x = 422.4 and 429.2 um), where up to four nets reach pins in one gcell. Such
single edges of slice pin access turned up at a different place on each placement that we tried.
The detailed router clears them, and the stage fails on any marker, so they stay listed in
``signoff/pending`` (``groute_overflow``).

.. image:: pictures/14_top_groute_after.png
   :width: 600

.. code-block:: text

   [INFO GRT-9038] Overflow: 44 tracks on 42 gcell edges, 42 edges short of tracks.
   [INFO GRT-9038] Overflow: 11 tracks on 11 gcell edges, 11 edges short of tracks.
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 2 edges short of tracks.
   global route overflow: 2 gcell edges

Margins. The repairs on global routes and in the timing ECO now aim 25 and 20 ps past zero (10 and
5 before), because the top's port paths read about 11 ps worse in flat timing than in the top alone,
and the ``w_ready`` register gets 70 ps of extra setup uncertainty in the flow only
(``flow/scu_top/margins.tcl``). The worst path into ``w_ready`` in run 10 started at ``w_last``: a
hold buffer of 33.5 ps sat on it after the OR of the last-beat tag, and an AND2x2 with a fanout of 11
drove a 68 ps slew. The repair resized and rebuffered it.

.. code-block:: text

   == final: w_ready register
   u_batch_ctrl.w_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1381.1 1284.5   96.6 (MET)

Results
-------

Figures by the flow's extraction at SS, on the same placement and clock tree as run 10.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 14
   * - global route overflow before detailed routing
     - 194 tracks on 194 edges
     - 2 tracks on 2 edges
   * - setup after global-route repair
     - -8.6 ps (repair aimed at +10)
     - -3.2 ps (repair aimed at +25)
   * - setup, routed and extracted
     - -3.2 ps
     - -6.3 ps
   * - setup after the timing ECO
     - +8.8 ps
     - +20.3 ps
   * - hold after the timing ECO
     - +11.0 ps
     - +11.0 ps
   * - ``w_ready`` register setup
     - +55.2 ps
     - +96.6 ps
   * - router markers
     - 0
     - 0

Not run in this record: sign-off and the own checks on this layout, which come with the
``make signoff`` of run 15.
