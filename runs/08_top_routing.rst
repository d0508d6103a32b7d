Run 08: top clock tree and first detailed route
===============================================

We took the top of run 07 through its clock tree, global route with repair, and a detailed route. The
tree and the global route work, but the detailed router cannot route the spine corridor: it stops
after its third pass with about 7,900 markers, so the top has no clean routed database yet. The
slice views are those of run 06 (routed slice, views written one corner a session), and the slice
was not rebuilt for this run.

Clock tree
----------

geo_clk enters at the middle of the west edge. Each slice's clock pin is a sink that carries the
insertion delay of its view (the ``max_clock_tree_path`` arc, about 265 ps at SS), so the tree
reaches the pins that much earlier than the top's own flops. Left to spend skew on timing, the tree
builder clocked the west zone at 531 ps and the east zone at 614 ps. That is too far apart for the
port registers on the two edges, which sign-off holds within 45 ps of their mean, so the tree is now
built with ``-no_timing``. fab_clk has its own tree of 13 buffers for the 85 bridge flops.

.. list-table:: Clock arrival at SS after the tree (ps, estimated wires)
   :header-rows: 1

   * - sinks
     - count
     - mean
     - range
   * - west zone flops
     - 2,659
     - 549
     - 461 to 557
   * - midpoint flops
     - 450
     - 545
     - 542 to 547
   * - east zone flops
     - 993
     - 589
     - 583 to 591
   * - slice registers (pin arrival plus the view's 265 ps)
     - 8
     - 561
     - 509 to 597

Column 1's slices are still reached about 50 ps early and column 4's about 40 ps late, and the east
zone sits 40 ps after the west zone. The tree builder reports this as skew that passes its limit
(``CTS-0912 ... skew of 175.8 ps ... That passes -max_skew``), and ``repair_clock_tree`` did not
move it.

Hold repair after the tree added 4,526 buffers. In a trial of the same tree on the earlier placement,
2,736 of 2,913 hold buffers stood in the west zone in front of data pins. We take most of them to be on
the paths from the ``w_pos`` inputs, whose minimum delay of 0 counts from the mean register arrival
while their registers see a clock about 550 ps long with 5% OCV on it. We did not trace them one by one. At the clock tree stage setup is
-11.1 ps (TNS -47.7 ps, nine endpoints: the credit counter from ``e_rep_credit`` and two scan
outputs of slice 7 in the functional mode) and hold is +4.3 ps.

Placement and global route
--------------------------

The midpoint region filled to half reached 4 um into the front of column 3, where the box bus meets
its first pins, and that was the hot spot of every global route. We judged placement settings by the
global-route overflow, all on the same netlist and floorplan:

.. list-table::
   :header-rows: 1

   * - midpoint fill, placement density
     - overflow (tracks) over seeds 1, 2, 3
   * - 0.5, 0.60 (run 07)
     - 264, 348, 219
   * - 0.6, 0.60
     - 104
   * - 0.4, 0.60
     - 952
   * - 0.5, 0.65
     - 115
   * - 0.6, 0.65 (committed)
     - 52, 103, 105
   * - 0.7, 0.65
     - 69

A region shifted west by 6 or 11 um, densities of 0.55, 0.70 and 0.75, and a fence that held the 309
launch registers at the corridor's mouth (32,434 tracks) were all worse. After the tree the global
route left 65 tracks of overflow, one track over on each edge, at the corridor's west end and at the
front of column 3.

On the first global routes, slew repair buffered 8,409 nets into and over the slices for crosstalk,
which no limit asks for, and setup went from -103.0 to -131.4 ps. With those cures off it added 38
buffers, and repair on global routes ended at -12.3 ps setup (TNS -38.3 ps, worst ``scan_out[17]``
in the functional mode) and +5.0 ps hold.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14799.
   [INFO DRT-0199]   Number of violations = 8250.
   [INFO DRT-0199]   Number of violations = 7944.
   [WARNING DRT-9976] 1 start(s) in a row left 7944 violations or more, and the router rests.
   Violations left: 3984 Short on M6, 1465 Short on M5, 511 Lef58EolKeepOut on M4, 365 Short on M2, ...
     124 at ( 44.41 96.46 ) - ( 46.21 97.90 ): more nets than tracks

.. list-table::
   :header-rows: 1

   * - detailed route
     - markers
   * - normal effort
     - 7,944
   * - high effort
     - 7,869
   * - high effort, ``-spread_off_track``, another seed
     - 7,886

About 3,000 markers lie inside the corridor, a third of them at its west end (x 35 to 60 um) and
another third at the midpoint (x 255 to 300 um). Most of the rest are M5 and M6 wires at the corridor's
edges that run into a slice's obstruction or the M6 supply strap along its pin edge, 0.37 um inside the
slice. The router runs wires there because the corridor has no free track left. We think the global router
misses this because the gcells along the slice edges lie only partly in the corridor, but we did not
check its capacity figures. The corridor is 11.88 um high, the most that the channel limit allows, and
at its busiest point carries about 580 nets. We conclude that the layout alone cannot route it.

Two changes outside the layout scripts would take nets off the corridor. The plan narrows the register
bus first (about 45 nets there). Keeping one merge gate per column for the replay and read-back buses
would save about 50 more, since synthesis merges two columns' OR gates into one gate between them
(replay counts 79 nets where it has 30 bits).

.. image:: pictures/08_top_routed.png

The routed top as the detailed router left it, M2 (grey-blue) to M6 (red) with the slices' own
layouts. The corridor and the west and east zones are solid with wire.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - this run
   * - placed setup / TNS at SS, ideal clock (ps)
     - +48.6 / 0
     - +65.6 / 0
   * - setup / TNS after the tree, repaired (ps)
     - -
     - -11.1 / -47.7
   * - hold after the tree, SS and FF (ps)
     - -
     - +4.3
   * - global-route overflow (tracks)
     - 264
     - 65
   * - setup / TNS on global routes, repaired (ps)
     - -37.3 / -243 (before repair)
     - -12.3 / -38.3
   * - hold on global routes (ps)
     - -
     - +5.0
   * - router markers
     - -
     - 7,944
   * - cells (top only) / area with slices (um2)
     - 23,576 / 86,620
     - 28,476 / 86,895

Sign-off of the unfinished route
--------------------------------

We ran sign-off on that layout, all of its layout, logic and timing checks but DRC, since the router's
markers already settle routing. The function checks (bench, coverage, mutants, gate-level simulation)
were not part of this run. It took 9 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 62 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  electrical   13 of 13 items passed, 215 s
   OPEN  slack        33 of 36 items passed, 216 s
           fail setup/func/SS: -0.10351 ns (at least 0), e_rep_credit[1] to u_replay_seq.credits[1]$_SDFF_PP0_/D; 87 of 11239 endpoints miss
           fail hold/func/FF: -0.00793 ns (at least 0), u_spine.mid_rdata[20]$_DFF_P_/QN to u_spine.mid_rp_idx[1]$_DFF_P_/SI; 4 of 11239 endpoints miss
   OPEN  lvs          6 of 7 items passed, 230 s
           fail shorts: 203 shorts
   PASS  rtl          6 of 6 items passed, 279 s
   OPEN  routing      4 of 39 items passed, 333 s
   PASS  power        4 of 4 items passed, 346 s
   FAIL  clocks       13 of 16 items passed, 528 s
           fail port_skew/func/SS/geo_clk: 0.057878 ns (at most 0.04545), u_replay_seq.e_rep_idx[21]$_SDFF_PP0_/CLK at 0.5651, mean 0.5072; 76 of 763 port registers over
   PASS  sdc          21 of 21 items passed, 529 s
   SIGNOFF FAIL scu_top (not signed off): 13 passed; failed: structure, crossings, ir, clocks; open: routing, lvs, slack, levels

The IR check passed (1.72% on VDD and 1.54% on VSS with the bumps of the configuration, at 153.8 mW of which the slices
take 138.4 mW) and failed only because the pending list still held its row. Structure and crossings
failed because the configuration listed neither ``htrans[0]`` as unread nor the bridge's crossings.
With both added they passed in a second run. The levels check is open because the slice's own run is
open on mutants and predates the top's latest RTL.

.. list-table:: Sign-off figures on the unfinished route (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -103.5
     - +69.9
     - +153.1
     - +36.7
     - +9.3
     - -7.9
   * - shift
     - +255.5
     - +470.2
     - +589.6
     - +31.0
     - +9.3
     - -7.9

The port registers missed their skew limit by 12 to 27 ps at every corner. The tree reaches the east
zone last, so its output registers sit about 58 ps after the mean of the port registers.

Not checked
-----------

The route stage fails, so the flow has no routed or final database of its own. To get the other
sign-off figures we ran the final stage by hand on the detailed route with high effort (7,869
markers, filled), which wrote the final DEF and netlist, and merged its GDS with the slices' GDS.
The flow's own extraction refused that layout (``RCX-0577 1693 faults of the layout; no parasitics
are kept``), and only sign-off's extraction timed it, with shorted nets among those timed. The
merged GDS renames the standard cells that the slices' GDS brings along (``FILLER_ASAP7_75t_R$1``),
and LVS passed its other items with them. The platform has no antenna rules. The slice views rest on
the SRAM's typical view, so every timing figure here is an estimate.
