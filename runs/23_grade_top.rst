Run 23: the grade's top, first placement and clock tree
=======================================================

The top was synthesized from revision B's patched RTL at 833 ps with the grade's slice views
(15,866 cells, missed by 9 ps by synthesis's estimate on a scan feedthrough) and placed with the
scan ports' buffers held in regions beside their pins, 40 of them within 20 um of their pins in x.
Placement ended at +0.6 ps with ideal clocks.

The clock stage stopped at its own check:

.. code-block:: text

   FLOW FAIL: geo_clk port registers spread from 586.1 to 725.2 ps, too far for levelling

The tree builder reported a skew of 147.7 ps over its sinks (revision B's top: 16.0 ps). Every
register of the east zone (``u_replay_seq``, ``u_vis_assembler``, 75 port registers among them)
came about 140 ps after the west zone's. The east zone was then moved to a clock branch of its own
from the root, balanced over the zone and delayed to the west zone's port registers. The spread fell
to 587 to 616 ps, but the repairs after the tree left -124.8 ps, and the global route -186.1 ps.

.. code-block:: text

   e_rep_credit[0] -> u_replay_seq.credits[4]   -124.8 ps   5 full adders in LVT, 3 hold buffers (80 ps)
   u_spine.pass_aligned[7] -> scan_out[17]      -124.8 ps   the top's own chain 17 ends in the midpoint

The port paths start on the reference register's late clock (616 ps) and end on their own
register's early clock (528 ps), so the clock tree takes 88 ps of each. The run was stopped during
the repairs on global routes.
