Run 39: the slices' clock branch and the scan feedthroughs in the grade's top ECO
==================================================================================

The own checks of run 38's layouts (commit b28359b) ended after its record was written. All of
them passed but the clock tree check at FF:

.. code-block:: text

   PASS flat_timing func SS: setup +0.6 ps, hold +23.6 ps
   PASS flat_timing func FF: setup +151.6 ps, hold +9.1 ps
   PASS flat_timing shift SS: setup +337.1 ps, hold +23.6 ps
   PASS flat_timing shift FF: setup +554.0 ps, hold +9.1 ps
   PASS clock_tree SS: slices and top ports spread 25.0 ps around their mean of 514.7 ps (at most 41.65 ps), widest at u_top_regs.batches[29]$_SDFF_PP0_/CLK
   FAIL clock_tree FF: slices and top ports spread 44.6 ps around their mean of 299.9 ps (at most 41.65 ps), widest at u_front.position_s0[176]$_DFF_P_/CLK
   SCAN SHIFT PASS (4 slice chains of 703 flops; 20 top chains)
   XCHECK PASS (RTL and final netlists, slice and top)

``make fast-checks`` took 32 min 56 s with 5.2 GB for the largest process. The flat timing
check passes on run 38's layouts where it failed on run 34's (-21.0 ps): the two differ by the
top's ECO, whose hold repair in the shift mode and second reading of the SDC on extracted wires
(run 37) left 55.8 ps of the top's hold buffers on the feedthrough at SS where run 34 had 85.3 ps.

Clock tree at FF
----------------

.. code-block:: text

   corner  slices' registers        top port registers (759)     slices and top ports
   SS      498.9 to 527.5 ps        506.2 to 539.7, mean 516.8   mean 514.7, spread 25.0 ps
   FF      286.8 to 313.2 ps        255.3 to 290.6, mean 264.4   mean 299.9, spread 44.6 ps

The mean is nearly all slice registers (22,496 of 23,255). Levelled at SS, the slices come 35 ps
after the top's port registers at FF, and the top's west port registers are the earliest. The
slices' branch runs from the root over wires of 127, 106, 90 and 97 um between its buffers, which
are LVT, while the rest of the tree is RVT with a repeater on every wire over 80 um (runs 33 and
34), so the fast corner speeds the branch up less.

The flat check was read on run 38's netlist with the branch's one delay buffer in front of its root
(``slice_clock_delay32809``, BUFx2) in each threshold, the same parasitics:

.. code-block:: text

   delay buffer   SS spread   FF spread   slices' mean moves (SS, FF)
   RVT (run 38)   25.0 ps     44.6 ps     -
   LVT            32.2 ps     42.2 ps     -7.4, -2.4 ps
   SLVT           36.4 ps     40.8 ps     -11.7, -3.8 ps

Each moves the slices about three times as far at SS as at FF; the SLVT buffer meets the bar at both
corners. It takes about 12 ps of setup at SS from the paths into the slices, and the scan
feedthroughs had only +0.6 ps in the flat check. On extracted wires the top read at least +29.8 ps
of hold at FF on every one of those paths, over the hold buffers that the earlier stages' repairs
put on them (two on ``scan_in[1]`` into slice 0: 25 ps at FF, 56 ps at SS), against the slice's
timing view, which already holds the slice's own hold buffers. So the grade's top ECO now takes the hold buffers between the scan ports and the
slices' ``scan_in`` pins out, swaps the branch's delay buffer to SLVT, and its hold repair in both
modes puts back what the extracted wires need (``flow/scu_top_fast/eco.tcl``).

The ECO on run 38's routed top, in the working build (commit d02a3b4):

.. code-block:: text

   slice clock delay buffer slice_clock_delay32809: BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL
   scan feedthrough hold buffers taken out: 71
   hold repair, func: 16 hold buffers, 23 resized; shift: 3 hold buffers
   router markers: 0
   after the ECO, extracted: worst slack max +4.3, worst slack min +10.2   (run 38: -3.2, +10.2)

The own checks on that layout:

.. code-block:: text

   PASS clock_tree SS: slices and top ports spread 36.4 ps around their mean of 503.3 ps (at most 41.65 ps)
   PASS clock_tree FF: slices and top ports spread 40.7 ps around their mean of 296.1 ps (at most 41.65 ps)
   PASS flat_timing func SS: setup +16.1 ps, hold +23.6 ps
   PASS flat_timing func FF: setup +154.4 ps, hold +9.1 ps
   PASS flat_timing shift SS: setup +245.6 ps, hold +23.6 ps
   PASS flat_timing shift FF: setup +522.9 ps, hold +9.1 ps
   PASS slvt scu_top: 3939 of 23532 standard cells are SLVT (16.74%, at most 28%)
   PASS outline (all gaps as run 38), SCAN SHIFT PASS, XCHECK PASS

The top's sign-off run in that build, with a copy of run 38's slice sign-off beside it, passed
every item but two that the copy caused: the levels check found no run of the slice's own that had
judged its GDS, and so the power figure (17.3 mW) left out the slices and missed the record's
163.1 mW. Setup was +10.3 ps and hold +2.6 ps (run 38: +10.6 and +2.6 ps); the port skew and
the other 27 checks passed. That is not a sign-off; run 40 makes the grade again from a clean
checkout.

The ECO's readings are the router's own, with the SDC read again after each extraction (run 37).
On run 38's routed top the same session read +10.5 ps of setup with the SDC read before extraction
and -3.2 ps with it read again after, where sign-off read +10.6 ps; the cause of the 13.7 ps was not
traced.

The FF margin of the clock tree check is 0.95 ps. The branch's wires are the cause, and repeaters on
them (a clock tree stage change, which moves every later stage of the top) were not tried.
