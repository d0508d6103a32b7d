Run 29: larger scan budgets in the grade's slice
================================================

The own flat timing check on the layouts of runs 22 and 28 failed on the scan feedthroughs in the
functional mode:

.. code-block:: text

   FAIL flat_timing func SS: setup -24.5 ps (25 endpoints, TNS -408.2 ps), hold +23.6 ps
      -24.5 ps  scan_in[3] -> gen_slice[0].u_slice/box_s0[200]$_DFF_P_/SI

A scan pin of the top has 410 ps of the cycle in the functional mode, and the slice's scan ports had
the spine's 400 ps in and 450 ps out. The grade's slice SDC gave them the top's 410 ps plus the
top's wire between the pins (480 ps in, 470 ps out). The slice closed at +23.2 ps with 21.84% SLVT,
but its new views moved the top's placement, and the clock stage of a clean run stopped:

.. code-block:: text

   east clock branch taps clknet_9_1__f_geo_clk, 467.5 um from the zone
   east clock branch: 976 sinks, 71 main-tree buffers removed, east port registers 795.6 ps against west 611.1 ps
   FLOW FAIL: geo_clk port registers spread from 608.7 to 796.8 ps, too far for levelling

On that placement no buffer of the main tree near the east zone was early enough for the branch's
tap rule. A rule that also priced the trunk's length fell back to the root, which passed the spread
(608 to 642 ps) but left -83.8 ps of setup and -87.1 ps of hold after the clock tree's repairs, the
picture of run 26. With about two hours of the session left, the scan budgets went back to run 22's,
so that the release run rebuilds the slice of run 22 and the top of run 28. The scan feedthrough
miss of the flat check stays open.
