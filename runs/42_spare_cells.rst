Run 42: spare cells in the grade's base
=======================================

The spare stage (``flow/spares/spares.tcl``, ``make spares-slice-final spares-top-final``) starts
from the grade's routed final databases of both levels, takes the fill out, places each spare and
a TIELOx1 beside it with every other cell locked, fills again and routes the tie nets. The mix and
reach bars are derived in the specification (section Spare cells). Built in the working build on
the commits named below.

Placement of the spares
-----------------------

The first form placed the logic spares by recursive bisection of the placed logic cells, one
spare per part of equal cell count (commit e7dbb40). The slice passed every reach bar, but the top's
logic lies mostly in the dense west zone, and its channels between the slices were left far from a
spare:

.. code-block:: text

   top, reach to the nearest spare     bisection (e7dbb40)   farthest point (ab7289a)   bar
   NAND2, NOR2 (28 each)               106.8 um              38.8 um                    49.1 um
   AO21, OA21, AO22, OA22, INV (16)    162.3 to 163.2 um     49.5 to 49.7 um            64.9 um
   BUF, XOR2 (8)                       158.7, 159.6 um       89.3, 89.7 um              91.8 um

The stage now spreads each kind by farthest point: the first spare at the logic cell nearest the
logic's centre, each next one at the logic cell farthest from those placed so far, then a few rounds
that move each spare to the logic cell nearest the Manhattan centre of the cells it serves. A first
form at the top also let the legalizer push spares out of the fenced zones (252 cells moved over
12 rows, up to 121.7 um); a spare inside a region now joins the region's group, and the largest
move is 4.9 um at the top and 4.5 um in the slice.

The own reach check (``make check-spare-reach``) found that the first forms left every spare flop's
clock pin open: the stage tied only pins of signal type, and a flop's clock pin is of clock type.
Every input is tied now, the clock pins among them.

The base's sign-off
-------------------

``signoff run signoff/scu_slice_spares.toml`` on the slice of commit ab7289a in the working build:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: netlist: frozen.except allows 480 changes
           note: clock_tree: frozen.except allows 16 changes
   SIGNOFF PASS scu_slice_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +23.2 ps and hold +9.2 ps, as the grade's slice (run 40); 18.23 mW. The 480 changes are the
240 spares and their 240 tie cells, and the 16 clock-tree changes are the spare flops, new
registers whose clock pins are tied. The top's frozen check alone passed on the first form (11 of
11 items, V7 to M9 kept). The base's whole runs at both levels are those of the release run 44.
