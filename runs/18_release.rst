Run 18: release 1.0
===================

``make signoff`` ran from a clean checkout of ea03516 into an empty build folder on eight threads.
It rebuilt both levels of revision A from the RTL, applied the ECO patches to copies of the RTL and
testbench, made ECO A on the routed slice and ECO B on the routed top, proved both ECO netlists
equal to their patched RTL's netlists, made a whole sign-off run of each of the four configurations,
slices first, and ran every own check on both revisions. ``signoff run --release`` then ran on each
configuration, one after another, on the same build. ``make handoff`` collected the views (52 files, 32 s; ``runs/excerpts/handoff_manifest.txt``).

All four layouts came out byte for byte as those of the working build (same final DEFs): revision A
is the slice of runs 09 and 11 and the top of run 14, revision B the ECOs of runs 16 and 17.

.. code-block:: text

   SIGNOFF PASS scu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS scu_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
   cells added or moved: 101 of 250
   cells added or moved: 6 of 150
   u_batch_ctrl.w_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1379.9 1331.1   48.9 (MET)
   Elapsed (wall clock) time: 1:46:18, maximum resident set size 9,308,856 kB, exit 0

The four ``--release`` runs that followed:

.. code-block:: text

   SIGNOFF PASS scu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS scu_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Sign-off figures (ps unless stated)
   :header-rows: 1

   * - figure
     - slice A
     - top A
     - slice B
     - top B
   * - setup WNS at SS
     - +17.7
     - +21.1
     - +17.7
     - +19.3
   * - hold WNS (top: shift mode, FF)
     - +11.9
     - +3.5
     - +9.2
     - +3.5
   * - power (mW)
     - 17.1
     - 152.4
     - 17.1
     - 152.4
   * - die area (um2)
     - 10,420
     - 108,703
     - 10,420
     - 108,703
   * - cells after synthesis
     - 23,269
     - 15,893
     - 23,078
     - 15,920
   * - cells added plus moved by the ECO (limit)
     - -
     - -
     - 101 (250)
     - 6 (150)

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - flat timing, func SS setup / FF hold
     - +12.1 / +11.0
     - +12.1 / +9.1
   * - flat timing, shift SS setup / FF hold
     - +329.1 / +11.0
     - +330.0 / +9.1
   * - clock spread across the levels, SS / FF
     - 31.0 / 28.4
     - 31.0 / 28.4
   * - IR drop together, VDD / VSS
     - 2.025% / 1.644%
     - 2.025% / 1.644%
   * - SLVT share, slice / top
     - 0.77% / 0.00%
     - 0.77% / 0.00%
   * - scan shift, four-state, outline
     - pass
     - pass

The flat timing check in this run is the version of run 12, which lists functional boundary paths in
the functional mode and reads the parasitics before the SDC; it is the first run of that version on
run 14's top. On revision B's layouts the scan shift check reads chain lists traced from the ECO
databases' scan ports, so the ECO slice's four new flops (chains 1 and 2) and the 18 flops that ECO
B removed (chains 17 and 18) are in the shifted lengths.

An earlier clean run of the same flow on 13f3873 stopped at revision B's slice, whose ``record``
check failed because ``runs/signoff.csv`` had no row under that name. The row was recorded with
``--record`` on that build and committed (ea03516) before this run.

Not run here: the protocol models (``make model``), the testbench's four-state runs
(``make bench-4state``) and the mutant proofs (``make proof-mutants``, run 13), none of which
``make signoff`` includes.

The run shared the machine's 15 cores with a CI run and, at its end, with the first ``--release``
runs, so its time is longer than on an idle machine (run 15 took 54 minutes for revision A alone).
The largest process was a whole sign-off run of the top.

.. list-table:: ``signoff run --release``, one configuration at a time on the same build
   :header-rows: 1

   * - configuration
     - verdict
     - time
     - largest process
   * - ``scu_slice``
     - SIGNOFF PASS
     - 10 min 42 s
     - 6.4 GB
   * - ``scu_top``
     - SIGNOFF PASS
     - 18 min 47 s
     - 7.9 GB
   * - ``scu_slice_revb``
     - SIGNOFF PASS
     - 10 min 5 s
     - 5.4 GB
   * - ``scu_top_revb``
     - SIGNOFF PASS
     - 17 min 2 s
     - 9.6 GB

The picture of revision B's routed top (``runs/pictures/18_top_revb_routed.png``, at the head of the
README until release 1.1) was drawn from revision B's top GDS of this run by ``scripts/gds_picture.py``.
