Run 24: the grade's top with larger port budgets in synthesis
=============================================================

Synthesis times ideal clocks, so it cannot see the 88 ps that the tree takes from every port path.
The grade's synthesis SDC (``constraints/scu_top_fast.synth.sdc``) gives every functional port
budget 90 ps more, and the repairs on global routes and in the ECO may now use SLVT. Synthesis
then missed by 61 ps by its own estimate, on the scan feedthroughs, which only the slices' output
paths and the wire to the port make up.

.. list-table:: Worst setup by class (ps, router's timer)
   :header-rows: 1

   * - class
     - run 23, clock tree
     - run 24, clock tree
   * - ``e_rep_credit`` input
     - -124.8
     - -91.2
   * - west inputs
     - (not listed)
     - -14.0
   * - scan outputs
     - -124.8
     - -41.5

After the repairs on global routes setup stood at -76.7 ps and hold at -16.0 ps, and the stage
stopped before detailed routing. The credit path then read as below. Four hold buffers stood in
front of ``credits[3]`` for the minimum budget of 0 ps, and the adder itself took 300 ps.

.. code-block:: text

   e_rep_credit[0] (in)            1070.6   input external delay 365.0 on a clock of 696.2
   _26839_/SN (FAx1_ASAP7_75t_R)   1326.6
   hold50054 ... hold50057         1484.8   four hold buffers, 120 ps
   slack                            -94.1   at the clock-tree stage
