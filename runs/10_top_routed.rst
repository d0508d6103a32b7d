Run 10: top routed clean, with a timing ECO, and signed off
===========================================================

The top of run 08 stopped in detailed routing with 7,869 markers. This run took the top of the narrower
register bus (run 09) through the whole flow to GDS and a whole sign-off run. Four changes decided it.

Corridor load. With the register bus at one byte a beat, the midpoint registers still crossed the
corridor twice: placed in the corridor, they reached 4 um into the front of the third column, where the
far box bus meets its first pins. The gap between the second and third columns now keeps its rows,
and the midpoint registers stand there, filled to 45%. At 60% the repair buffers that join the region
left no room to legalize. The busiest point of the corridor went from 578 to 483 nets in the trial
global route on the placement (``flow/scu_top/corridor.tcl``):

.. code-block:: text

   before (run 08)  busiest at x = 297.6 um: box bus 379, register bus 50, control 37, read-back 32, replay control 31, replay 30
   this run         busiest at x = 243.5 um: box bus 313, replay 61, control 34, register bus 25, read-back 24, replay control 17

Pins of the slices. In the slice's abstract every used layer is blocked over the whole outline, the pins
included, so every top wire that reached a pin overlapped the M5 blockage. With the corridor relieved
the router still left 4,954 markers, almost all of them shorts against the slices within 0.4 um of
their pin edges. The abstract now cuts its M5 blockage back around each pin, to the pins' depth,
leaving a track and a half on each side (``flow/scu_slice/pin_slots.tcl``). A first try with one
spacing on each side turned the shorts into 3,400 spacing markers. With the wider slots the detailed
route ended with no marker after its sixth pass.

Clock tree. The tree builder's own sink clusters reached the midpoint registers in the gap by way of
the east zone, about 140 ps after the west zone, and the result changed a lot from one placement to the
next. We compared five settings on two placements and kept clusters of at most 20 sinks within 40 um
with a buffer at least every 60 um, which levelled the west zone, midpoint and east zone within 5 ps on
both. The builder also reached the slices' clock pins up to 55 ps off the time that sets their
registers level with the top's, early in the first column and late in the others. The slices now get a
branch of their own from the root, which the builder balances over the eight pins, and delay buffers
in front of it bring them to the mean arrival at the port registers less the slice's insertion delay
from its view (``flow/scu_top/port_clocks.tcl``). A last step would level the port registers on both
edges, but it found them within 4 ps and did nothing.

.. code-block:: text

   [INFO CTS-0901]  Latency 376.9 - 622.6 ps, skew 245.7 ps, largest slew at a register 37.1 ps, wire 6079 um
   slice clock branch: pins 410.1 to 410.5 ps, aim 406.7 to 406.9 ps, 3 delay buffers (port registers 654.3 ps)
   geo_clk port registers: 758, arrival 650.5 to 654.2 ps

Timing ECO. The routed top missed setup at sign-off by 1.4 ps on two endpoints, the credit counter
from ``e_rep_credit``, whose path holds five hold buffers in front of ``credits``. Setup repair on the
global routes with 10 ps of margin did not move it. The new ECO stage (``flow/scu_top/eco.tcl``) times
the routed database with extracted wires, repairs setup and then hold, legalizes with every unchanged
cell locked, and routes again only the nets that changed. It resized three cells and added ten hold
buffers, and the router left no marker.

.. code-block:: text

   routed, extracted:  worst slack max -3.2, tns max -3.2, worst slack min 11.0
   after the ECO:      worst slack max 8.8, tns max 0.0, worst slack min 11.0

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - this run
   * - corridor, busiest point (trial global route)
     - 578 nets
     - 483 nets
   * - global-route overflow before detailed routing
     - 65 tracks
     - 194 tracks (cleared by the detailed router)
   * - router markers
     - 7,869
     - 0
   * - setup at SS, sign-off
     - -103.5 ps
     - +11.1 ps (the credit input)
   * - hold at FF, sign-off, functional and shift mode
     - -7.9 ps
     - +11.0 ps, +3.2 ps
   * - port register skew at SS
     - 57.9 ps
     - 5.1 ps
   * - DRC, LVS
     - 10 of 13 rules, 203 shorts
     - clean
   * - IR drop at the top, VDD / VSS
     - 1.72% / 1.54%
     - 1.71% / 1.34%
   * - power (TT, workload run)
     - 153.8 mW
     - 152.1 mW
   * - mutants at the top
     - -
     - 28 of 30, 18 of 20 in control logic
   * - flat timing, worst setup at SS (own check)
     - -135.6 ps
     - +0.1 ps
   * - hold buffers (clock tree stage, route stage)
     - 4,526
     - 2,890, 639

The whole sign-off run gives SIGNOFF PASS on commit d6588b6. Its first run on that commit failed only
the record of the figures, which the top had never had, and a second run with ``--record`` wrote them
to ``runs/signoff.csv`` (``runs/excerpts/signoff_top.txt``).

.. code-block:: text

   setup/func/SS: 0.011061 ns (at least 0), e_rep_credit[0] to u_replay_seq.credits[3]$_SDFF_PP0_/D
   hold/shift/FF: 0.003235 ns (at least 0), hwdata[6] to u_ahb_slave.hold_wdata[6]$_DFFE_PP_/D
   port_skew/func/SS/geo_clk: 0.0050783 ns (at most 0.04545); 0 of 762 port registers over
   drop/VDD: 1.7077 % (at most 2.4); drop/VSS: 1.337 % (at most 2.4)
   SIGNOFF PASS scu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The global router's overflow before detailed routing is higher than in run 08 and is not zero, so the
plan's rule of detailed routing only after an overflow-free global route was not kept. The detailed
router cleared it, and the stage fails on any marker that it leaves. The flow from floorplan to GDS
takes about five minutes on eight threads, and the slice and top from synthesis about ten.

.. image:: pictures/10_top_routed.png

The routed top, M2 (grey-blue) to M6 (red) with the slices' own layouts and the SRAMs drawn as boxes.
The midpoint registers stand in the gap between the second and third columns.
