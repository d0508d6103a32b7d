Run 17: ECO B on the routed top
===============================

ECO B frees a replaying bank once every cascade of its batch has reported its last read
(``rp_lastrd``), instead of when its end-of-batch transfer leaves. The patch in ``eco/`` changes the
release term in front of ``w_ready`` and the bank states in ``scu_batch_ctrl``. Synthesis of the patched
top also drops 18 flops whose outputs nothing reads any more: the end-of-batch bit of the 16 replay
FIFO entries, the sequencer's end-of-batch bank and batch control's copy of it. This run first made the ECO
on revision A's top of run 10, and then, unchanged, on the final top of run 14 with ``make revb-top-final``, with the ECO slices of run 16 and
their views in place of revision A's. The stage is ``flow/scu_top/eco_b.tcl``, the same steps as the
slice's with the top's regions, layers and repair settings.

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

The figures are those of the ECO on run 14's top, which revision B keeps. The first trial on run 10's
top cost the ``w_ready`` path 48 ps and left it at +7.4 ps, which led to the margin kept on that
register in run 14.

.. list-table:: Top, revision A (run 14) against revision B (ps unless stated)
   :header-rows: 1

   * - figure
     - revision A
     - ECO B
   * - cells added / removed / resized / moved against revision A (sign-off's frozen figures)
     - -
     - 6 / 80 / 0 / 0
   * - setup WNS at SS, flow's extraction, before and after the ECO
     - +20.3
     - +18.8
   * - hold WNS, flow's extraction
     - +11.0
     - +9.1
   * - setup WNS at SS, sign-off
     - +21.1
     - +19.3
   * - hold WNS, sign-off (shift mode, FF)
     - +3.5
     - +3.5
   * - ``w_ready``, flow's report at SS
     - +96.6
     - +48.9
   * - router markers
     - 0
     - 0
   * - scan flops on chains 16 to 19
     - 4,074
     - 4,056

The new release term costs the ``w_ready`` path 47.7 ps, less than the margin that revision A
leaves, so the term is not registered and the release timing of the specification stands. No repair
was needed. The stage takes about 12 s on eight threads. The grid's own layers V7 to M9 are held
whole by sign-off's frozen ``layers``, and the stage compares every strap of both grids with the
start's.

``make revb-top-equiv`` proves the ECO netlist equal to the patched synthesized netlist, register by
register, and to the patched RTL with the slices as boxes, with ``scan_en`` held at 0 and the checker's
guard against new pulses off, since the top has two clocks. The whole sign-off run of
``signoff/scu_top_revb.toml`` and the own checks on this layout are in run 18.
