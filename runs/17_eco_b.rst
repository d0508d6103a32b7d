Run 17: ECO B on the routed top
===============================

ECO B frees a replaying bank once every cascade of its batch has reported its last read
(``rp_lastrd``), instead of when its end-of-batch transfer leaves. The patch in ``eco/`` changes the
release term in front of ``w_ready`` and the bank states in ``scu_batch_ctrl``. Synthesis of the patched
top also drops 18 flops whose outputs nothing reads any more: the end-of-batch bit of the 16 replay
FIFO entries, the sequencer's end-of-batch bank and batch control's copy of it. This run made the ECO
on revision A's final top (run 10) with ``make revb-top-final``, with the ECO slices of run 16 and
their views in place of revision A's. The stage is ``flow/scu_top/eco_b.tcl``, the same steps as the
slice's with the top's regions, layers and repair settings. It ran on four threads.

The equivalence checker's list of changed points is much longer than the change. Once the 18 flops are
gone, names no longer pair every register, and the checker pairs the rest by behaviour, partly wrongly
(``w_ready`` against ``u_front.load_s0``, for one). Every register that it lists as failing, unpaired
or merged is taken as changed, 129 in all, with three output ports (``w_ready`` and two bits of
``hrdata``). That costs nothing in the result, because the router finds the copied cones of the
unchanged ones already in the database. Of the 818 cells and nets copied into the trial, 6 gates
came in, and 76 cells went, the 18 flops among them (``tools/log_excerpts.rst``).

Clock tree
----------

The first run stopped at the stage's own check of the frozen parts:

.. code-block:: text

   clock cell clkbuf_7_3_0_geo_clk is gone
   ...
   clock cell clkbuf_leaf_3_geo_clk is gone
   FLOW FAIL: 7 macros, clock tree cells or grid nets changed

The 18 removed flops were the only sinks of a branch of seven buffers, and the sweep of dead gates took
the branch out with them. The clock tree cells are now held while the netlist changes and the dead gates
are swept, so that branch stays and drives nothing. Sign-off's frozen ``clock_tree`` lists the 18 flops
under ``except``, since they leave the tree's sinks. The slice's run was made again with the same hold
and came out the same.

Results
-------

.. list-table:: Top, revision A (run 10) against this run (ps unless stated)
   :header-rows: 1

   * - figure
     - revision A
     - ECO B
   * - cells added / removed / resized / moved against revision A (sign-off's frozen figures)
     - -
     - 6 / 80 / 0 / 0
   * - nets rerouted (sign-off)
     - -
     - 170
   * - setup WNS at SS, sign-off
     - +11.1 (the credit input)
     - +7.0 (``w_last`` to ``w_ready``)
   * - hold WNS, sign-off (shift mode, FF)
     - +3.2
     - +3.2
   * - ``w_ready``, flow's report at SS
     - +55.2
     - +7.4
   * - router markers
     - 0
     - 0
   * - scan flops on chains 16 to 19
     - 4,074
     - 4,056

The new release term cost the ``w_ready`` path 48 ps, so it is now the top's worst path, still with
7.0 ps in hand at sign-off. No repair was needed: the stage's timing after routing the changed nets
was +7.4 ps of setup and +9.1 ps of hold by the flow's extraction. The stage takes 12 s and 1.3 GB on
four threads. The grid's own layers V7 to M9 are held whole by sign-off's frozen ``layers``, and the
stage compares every strap of both grids with the start's.

``make revb-top-equiv`` proves the ECO netlist equal to the patched synthesized netlist, register by
register, and to the patched RTL with the slices as boxes, with ``scan_en`` held at 0 and the checker's
guard against new pulses off, since the top has two clocks. On ``signoff/scu_top_revb.toml``, with a provisional copy of the revision B design file, sign-off's
lock, design, equiv, rtl, frozen, slack, electrical, clocks, structure, crossings, placement, routing,
grid, macros, corners, parasitics, constrained, sdc and exceptions pass in partial runs. The branch of
seven clock buffers that drives nothing passes structure and clocks. The whole sign-off run of the top
has not been made: bench, coverage, mutants, gate-level runs, power, IR drop, DRC, LVS, levels and
the goals are still unchecked. The top's levels check also needs a whole pass of the ECO slice, which
fails on revision A's testbench (run 13). Flat timing and the other own checks have not been run on
revision B either.
