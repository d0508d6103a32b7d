Run 44: release 1.2, make signoff-revc from a clean checkout
============================================================

``make signoff-revc REVC_SIGNOFF=--record`` ran on a clean checkout of 7d16b4b into an empty build
folder. It built the grade's layouts again from synthesis, then the base with spare cells and
revision C, in 19 minutes: the grade's final DEFs came out equal to release 1.1's by SHA-256
(slice acc8618f, top 9987efb9), and the base's and revision C's equal to the working build's
(base slice 842c09ee, base top 4a94539d, revision C's slice 0907ea24, revision C's top the base's
4a94539d). ``make revc-slice-equiv`` gave EQUIVALENT (exit 0) against the patched RTL's netlist and
against the patched RTL.

The slices' sign-off runs then stopped on revision C's function check: its design file listed 18
testbench runs, and sign-off allows at most 12. That run was stopped, revision C's design files
were cut to twelve runs (its six directed 00-beat runs and six of the grade's; ``make revc-bench``
keeps all 18), and ``make signoff-revc`` was started again in the same build folder at 56d8ddf,
where it rebuilt no layout stage (content stamps) and went straight to the proofs and the sign-off
runs. The machine was loaded far over its 15 cores and 47 GB during those runs (load up to 61, a
CI rehearsal, testbench builds), and two of them were lost to that load, not to the layouts:

- ``scu_slice_spares`` failed its routing check on a time-out (``openroad had not finished after
  30 minutes``) with every other check passing; it was run again alone (below).
- ``scu_top_spares`` was killed by the kernel's out-of-memory handler while both tops' timing
  sessions ran (about 17 GB each); it was run again.

``scu_top_revc`` fails sign-off's frozen check with ``frozen.start is the final layout itself``:
revision C's top is the base's top database unchanged, so its start and final DEF are the same
file content. The item stands in ``signoff/pending`` with a ``tool:`` reason (commit 9a29850), and
``make check-revc-top-base`` stands in for it: the top's final DEF, netlist and parasitics equal the
base's byte for byte, and its bad input, the grade's top without spares, fails it.

Results
-------

.. code-block:: text

   SIGNOFF PASS scu_slice_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_slice_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (run again alone)
   SIGNOFF FAIL scu_top_spares (not signed off): 29 passed; failed: levels                              (run again; see below)
   scu_top_revc: 16 checks passed (slack, electrical, corners, equiv, rtl, bench among them), frozen ERROR, run stopped

``scu_slice_revc``: +23.2 ps setup, +6.4 ps hold, goals cells_added, cells_moved and cells_removed 0,
51 nets rerouted, 18.23 mW. ``scu_slice_spares``: +23.2 ps and +9.2 ps, 18.23 mW, frozen with 480
spare and tie cells and 16 spare flops excepted. ``scu_top_spares``: +10.3 ps setup and +2.6 ps hold
(as the grade's top), every check but ``levels`` passing. Its levels check found no run of the
slice's own, because the top's run started while the slice's run was being redone; with no slice run
linked, its power (17.3 mW) and IR drop leave out the slices. ``signoff run
signoff/scu_top_spares.toml --only levels`` afterwards passed (1 passed, SIGNOFF PARTIAL). A whole top
run after the slice's was not made, for lack of time, nor was ``scu_top_revc`` run again: two top
runs side by side need about 17 GB each during their timing sessions, and the kernel killed one.
Excerpts: ``runs/excerpts/signoff_slice_spares.txt``, ``signoff_slice_revc.txt`` and
``signoff_top_spares.txt``, written by ``scripts/signoff_excerpt.py``.

Own checks
----------

The base's own checks stopped unrun in the make run, since both checks' makes stamped revision B's
sources at once (fixed in ``make signoff-revc`` after this run), and were run again by hand.

.. code-block:: text

   base        PASS slvt scu_slice: 17.94%; scu_top: 16.51% (at most 28%)
               PASS outline (both levels), PASS spare_reach (both levels)
               PASS ir_sum VDD 1.384%, VSS 1.547% (the top's figure leaves out the slices, above)
   revision C  PASS flat_timing func SS +16.0 / +20.3 ps, func FF +155.1 / +6.7 ps,
               shift SS +245.6 / +20.3 ps, shift FF +522.9 / +6.7 ps
               PASS clock_tree SS 36.4 ps, FF 40.8 ps (at most 41.65 ps)
               XCHECK PASS (four-state, RTL and netlists)
               FAIL scan shift: chain_table: final.v holds 2828 scan flops, scan_chains.txt lists 2812
               FAIL ir_sum: no report of the top's sign-off run

The scan shift check fails on revision C's layouts, and will on the base's, because it takes every
scan flop of the netlist for a chain member, and the spare flops (16 in a slice, 8 at the top) are
on no chain. The check needs the spares named as such; that was not done. The final timing against
sign-off is in the specification (section Flow against sign-off).

Not run
-------

``signoff run --release`` on the four configurations, ``make handoff`` on release 1.2's layouts and a
CI rehearsal on the landing commit were not run, for lack of time. The picture of revision C's routed
slice with its spares (orange), the spares its ECO uses (red) and new cells (none) is
``runs/pictures/44_revc_slice_spares.png``, drawn by ``make revc-picture`` from the working build's
revision C slice, whose final DEF equals run 44's by SHA-256 (0907ea24).

Time: the layouts took 19 minutes; the sign-off runs 62 to 78 minutes each at a load of up to 61 on 15
cores.

.. image:: pictures/44_revc_slice_spares.png
   :width: 500
   :alt: revision C's routed slice with spare cells marked
