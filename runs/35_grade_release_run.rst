Run 35: the grade's run from a clean checkout of 677d868
========================================================

``make signoff-fast THREADS=8 FAST_SIGNOFF=--record`` ran from a clean checkout of 677d868 (the
east zone's clock of run 34) into an empty build folder. It rebuilt revisions A and B (their four
final DEFs equal run 18's by SHA-256) and both levels of the grade. The grade's slice is run 22's
again (final DEF ``acc8618f...``, as in run 31), and the top's final DEF equals run 34's
(``35ffd175...``). The make run took 1 h 0 min 42 s on eight threads and its largest process held
9.1 GB; it stopped after the top's sign-off run failed, so the own checks did not run in it.

.. code-block:: text

   SIGNOFF PASS scu_slice_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL  slack        34 of 36 items passed, 247 s
           fail setup/func/SS: -0.014189 ns (at least 0), w_last to u_front.last_s0$_SDFF_PP0_/D; 13 of 10865 endpoints miss, by 0.0923 ns in all
           fail hold/shift/FF: -0.000437 ns (at least 0), hwdata[9] to u_ahb_slave.hold_wdata[9]$_DFFE_PP_/D; 2 of 10865 endpoints miss, by 0.000618 ns in all
   FAIL  clocks       16 of 17 items passed, 835 s
           fail pending/port_skew/func/*/geo_clk: nothing fails under the pending row scu_top_fast:clocks:port_skew/func/*/geo_clk: remove the row
   SIGNOFF FAIL scu_top_fast (not signed off): 27 passed; failed: slack, clocks; not applicable: lock, antenna, rebuilt, faults, record

The port skew now passes at SS, TT and FF, and the clocks check failed only because its pending row
no longer had anything to hold, so the row was removed. The setup miss comes from the ECO's reading
of the port budgets before extraction (run 37). The top's power at 1.20 GHz read 163.1 mW (run 31:
162.2 mW). The checkout has no copy of the specification's lock beside it, so sign-off's lock check
had nothing to compare there (``not applicable: lock``); CI runs it.
