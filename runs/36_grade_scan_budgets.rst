Run 36: the slice's larger scan budgets again, on the repeated clock tree
=========================================================================

The own flat timing check of run 34's layouts still fails in the functional mode at SS, on the scan
feedthroughs (-21.0 ps from ``scan_in[1]`` into slice 0's first scan flop, 29 endpoints). Read
flat, that path carries hold buffers at both levels, and the slice's timing view hides most of it
from the top:

.. code-block:: text

   scan_in[1] at the reference register's late arrival (555.5 ps) + 410 ps
     top:   port buffer 24.0, hold buffers 44.5 + 40.8, input buffer 45.1        -> slice pin 1135.1
     slice: input buffer 55.7, hold buffers 62.8 + 31.2                          -> SI at 1284.9
   capture: slice 0's flop at 1303.0 (early, 0.95), uncertainty 27, setup 12.2   -> required 1263.9
   the same path at the top, against the slice's view: setup +177.5 ps, hold at FF +36.1 ps
   (without the top's two hold buffers about -0.8 ps, by the view's 74.3 ps hold arc)

So each level pads the path for hold against its own budget, and the slice's view gives the top no
picture of the slice's part of it. Run 29's budgets (480 ps in, 470 ps out for the slice's scan
ports: the top's 410 ps and its wire) were tried again with the clock tree of run 34. The slice
closed as in run 29 (+23.2 ps setup, +9.9 ps hold). Its views moved the top's placement, and the
main tree reached the east half by another way, where no main-tree buffer near the zone was early
enough for the tap rule; the branch tapped a buffer 467 um away and came 154 ps late, so the clock
stage stopped as in run 29. A tap rule that prices the trunk's repeaters (about 40 ps at SS for
each 80 um) and the zone's own tree (about 130 ps) passed the clock stage, from a repeater 423 um
from the zone with five repeaters on the trunk:

.. code-block:: text

   east clock branch taps clock_repeat33397, 422.6 um from the zone
   ECO, extracted: east clock branch balanced: +11.1 ps at SS, +39.4 ps at FF
   after the ECO, extracted: worst slack max -6.1, tns max -7.2, worst slack min 7.2

That layout misses setup by 6.1 ps and leaves the east zone 39.4 ps from the mean at FF by the flow's
estimate, within 2.3 ps of the bar, where run 34 stood at +0.6 ps and +23.3 ps. The scan budgets and
the tap rule went back, and the grade's release run builds run 34's layouts. The flat scan
feedthrough miss stays listed (``signoff/pending``, ``flat_timing_fast``), with two attempts at the
slice's budgets (runs 29 and 36) that each moved the top's placement and its clock tree.
