Run 45: ECO D, revisions D and E
================================

Two faults were found in the RTL of revisions A, B and C and the grade. A slice register written
while ``APPLY`` reads 1 can be loaded in part, when the first beat of the next batch brings its load
to the slice between the write's byte beats (slice 3's ``XLO`` judged with 0x102060 after 0x102030
was applied and 0x405060 written). And a beat offered in the cycle before the second edge at which
``geo_rst_n`` is low is taken at that edge, where the front and batch control are already in reset,
so it is lost to logic that never saw it. ECO D mends both at the top of revisions B and C, on their
routed databases, as revisions D and E (specification, section Revisions D, E and F).

What was tried first
--------------------

The first fix changed ``rtl/`` itself: the slice kept bytes 0 and 1 of a write in a staging register
and stored the word with byte 2, and ``w_ready`` read the pin. Both levels of every revision were
then built again from synthesis (commit b478e90). The slices came through, but neither top did:

.. code-block:: text

   revision A's top, clock tree:  FLOW FAIL: geo_clk port registers spread from 581.3 to 712.9 ps, too far for levelling
   the grade's top, route:        worst slack max -151.9, tns max -2948.7 (the credit counter from e_rep_credit, -211.6 ps before repair)

The east zone's registers came 130 ps after the west zone's from revision A's tree builder on the new
placement, and the grade's top took runs 23 to 40 to close. A fix that changes every slice also
changes every top's timing views, so ``rtl/`` went back to the released RTL (commit 121cb63), and the
two fixes became one ECO on the tops. Holding the write off at the top instead of staging it in the
slice leaves every slice's layout as it is.

``w_ready`` reading the pin was then made as an ECO on revision D's top. The pin sits at the die's
middle and ``w_ready``'s register in the west zone, about 340 um away, and the path starts 410 ps
into the cycle:

.. code-block:: text

   setup repair alone, two repair buffers:     u_batch_ctrl.w_ready/D  +8.06 ps at SS (167 ps of slew at the gate)
   six repeaters on the straight line:         +6.6 ps at SS, 1,080 to 1,314 ps for the wire

That leaves nothing for the grade's 833 ps, 76 ps shorter. ECO D instead gives the front and batch
control the slices' reset copy, one edge after the top's, and leaves ``w_ready`` on the top's.
Copying the whole cones of those registers from the patched netlist, as for ECO B, cost 35.7 ps on
the path from ``w_valid`` into ``w_ready``, whose copied cone ran slower than the repaired one that it
replaced:

.. code-block:: text

   u_batch_ctrl.w_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1381.43 1417.16  -35.72 (VIOLATED)

So only the bridge's cones are copied, and the reset pins of the front's and batch control's cones
are moved by an edit.

The ECO
-------

``make revd-top-final`` and ``make reve-top-final`` (``flow/eco_d/eco_top.tcl``). The change points
are the bridge's 34 registers, whose cones are copied, and the 148 registers of the front and batch
control, whose reset moves:

.. code-block:: text

   revision D: moved resets: 148 registers, 195 gates on the reset, 3 copied, 124 pins
               west_reset_high: 90 pins in 12 groups, 284 um from the slices' copy, 5 repeaters
               west_reset_low: 34 pins in 5 groups, 305 um from the slices' copy, 6 repeaters
               cells added or moved: 39 of 150
   revision E: moved resets: 148 registers, 211 gates on the reset, 3 copied, 115 pins
               west_reset_high: 89 pins in 12 groups, 266 um from the slices' copy, 5 repeaters
               west_reset_low: 26 pins in 4 groups, 291 um from the slices' copy, 5 repeaters
               cells added or moved: 47 of 150

.. list-table:: Flow's report at SS and FF, extracted
   :header-rows: 1

   * - figure
     - revision B
     - revision D
     - revision C
     - revision E
   * - setup WNS, final
     - +18.8 ps
     - +18.5 ps
     - +4.3 ps
     - +4.5 ps
   * - hold WNS, final
     - +9.1 ps
     - +9.1 ps
     - +10.2 ps
     - +10.2 ps

Three gates of the apply term feed batch control's enable registers and the top's ``APPLY`` register
alike, so the moved side gets copies of them. Revision E's top is revision C's, which holds the base's
spare cells: the sweep of dead logic keeps them, and the ECO library now skips spare flops when it
counts chain members and takes a tied clock pin as a clock source. Revision B's ECOs were run again with the changed library and gave the
same final DEFs.

Both ECO netlists are proved equal to their patched RTL's synthesized netlists and to the patched
RTL:

.. code-block:: text

   make revd-top-equiv:  Verdict: EQUIVALENT (exit 0)   Verdict: EQUIVALENT (exit 0)
   make reve-top-equiv:  Verdict: EQUIVALENT (exit 0)   Verdict: EQUIVALENT (exit 0)

Tests
-----

``apply_write_overlap`` and ``reset_edge_beat`` are runs of the testbench itself, on every
revision's copy. ``make revd-bench`` ran all 14 runs of revision D at 909 ps, and every one passed.
``make revd-bench-bad`` ran the two on revision B with its own testbench copy, where both fail:

.. code-block:: text

   apply_write_overlap  ERROR cycle 1236: batch 7 is judged with neither the old nor the new whole value of slice 3 word 0: index 2 shows vis 0800, expected 0000 (new value, as earlier beats)
   reset_edge_beat      ERROR cycle 557: w_ready 1 at low edge 2 of geo_rst_n, where the logic behind the west port is in reset, so the beat offered there is taken and lost

``make reve-bench`` ran all 20 runs of revision E at 833 ps, and every one passed, and ``make
reve-bench-bad`` failed both on revision C:

.. code-block:: text

   apply_write_overlap    FAIL     0.4 s
   reset_edge_beat        FAIL     0.2 s
   both ECO D runs fail on revision C's RTL, as they must

``reset_edge_beat`` takes the reset edge of the logic behind the west port from the testbench (one
edge after the pin in revisions A to C, two in D and E), since the ports show the same behaviour in
revisions B and D. It therefore shows that ``w_ready`` is 0 from that edge on, and the equivalence
proofs show that the layout gives the front and batch control the later copy.

Sign-off
--------

The slices' sign-off runs were made at 4c2dbe4 on this machine's build, the tops' at the commits
named below. The first tops (groups of 12 pins behind BUFx4 buffers, commit dccb60f) missed at the
grade:

.. code-block:: text

   scu_top_reve  FAIL slack  setup/func/SS: -0.001435 ns, u_reset_pipe.reset_stage2$_DFF_P_/QN to u_batch_ctrl.credits[2]$_SDFF_PP0_/D

The slices' copy is clocked 118 ps after the credit counter, and the group buffer drove 40 fF with
138 ps of slew into a NOR2. Groups of up to 8 behind LVT BUFx6f buffers and LVT repeaters (commit
98f36b8) gave the layouts of release 1.3. Their first whole runs, at 98f36b8:

.. code-block:: text

   SIGNOFF FAIL scu_top_revd (not signed off): 29 passed; failed: levels
   SIGNOFF FAIL scu_top_reve (not signed off): 27 passed; failed: mutants, levels, goals

Both failed ``levels`` because the slices' GDS files had been written again (by a stage that the
changed ECO library restamped) after the slices' runs, with new dates in their headers, so no slice
run had judged them. Revision E's design file had left out the dense replay run, so the goal of
replays per cycle had no figure, and 25 of 30 mutants were caught (at least 85% needed). Its list
took the dense replay and short batch runs back in place of two of revision C's 00-beat runs
(commit 89732c5), the slices were run again on the GDS files as they stand, and then the tops (revision E twice, below):

.. code-block:: text

   SIGNOFF PASS scu_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults    (4c2dbe4)
   SIGNOFF PASS scu_slice_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults    (4c2dbe4)
   SIGNOFF PASS scu_top_revd: 30 passed; not applicable: antenna, rebuilt, faults, record    (89732c5)
   SIGNOFF PASS scu_top_reve: 30 passed; not applicable: antenna, rebuilt, faults, record    (0698925)

.. list-table:: Sign-off figures of the tops (run 45, --record)
   :header-rows: 1

   * - figure
     - ``scu_top_revd``
     - ``scu_top_reve``
   * - setup / hold WNS
     - +19.2 / +3.5 ps
     - +9.7 / +2.6 ps
   * - cells added, moved, removed
     - 39, 0, 2
     - 47, 0, 12
   * - power
     - 152.4 mW
     - 163.1 mW
   * - port skew
     - 6.8 ps
     - 34.0 ps

Revision E's first run at 89732c5 failed its mutants alone, with 25 of 30 caught: the mutants of
the ``BATCHES`` counter and of a programmed bound bit survived, both caught in revision D's run,
whose list holds the register test and revision E's did not. Revision E's design file then ran the register test in place of revision C's
``empty_after_reset`` run (commit 0698925), and its top was run again:

.. code-block:: text

   SIGNOFF FAIL scu_top_reve (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, faults, record    (89732c5)

A clean checkout of 98f36b8 (``make revd-top-final reve-top-final`` into an empty build folder, 26
minutes beside the sign-off runs) rebuilt every final DEF equal by SHA-256: releases 1.0 to 1.2
(``ad53841f``, ``41edad21``, ``1048b2a9``, ``2a88e118``, ``acc8618f``, ``9987efb9``, ``842c09ee``,
``4a94539d``, ``0907ea24``) and revisions D and E (``eb8193b2``, ``ed1aeac5``). A CI rehearsal on a
clean clone of 89732c5 with an empty HOME passed 27 of 27 steps in 985 s beside the slices' runs.

Not run or not checked
----------------------

- ``signoff run --release`` and ``make handoff`` on revisions D and E.
- ``apply_write_overlap`` finds the tear at only one or two of its 33 swept delays on the faulty RTL
  (the load passes the write about 3 to 5 edges after the address phase), its 24 random trials hit
  the window a few times a run, ORIGIN and SCALE are probed over limited value ranges, and
  ``CONTROL``, whose one byte cannot tear, is not probed. Neither new run was made in the four-state
  simulator.
- The own checks (flat timing, clock tree, scan shift, four-state, SLVT, IR sum) on revisions D and
  E. The ECO moves no clock cell and adds no flop, and the sign-off runs time the top with the
  slices' views.
- Revisions A and C at the grade and the base with spare cells were not given ECO D, and revision A
  at 1.10 GHz neither: they keep both faults.
