Run 46: ECO D on revision A, revision F
=======================================

Revision A was released with both faults that ECO D mends in revisions D and E: a slice register
written while ``APPLY`` reads 1 can be loaded with some bytes new and some old, and a beat taken at
the second edge at which ``geo_rst_n`` is low is taken by logic that is already in reset. No fixed
revision carried revision A's function. Run 46 makes ECO D on revision A's routed top as revision F,
with revision A's slice unchanged, and signs both levels off. Revisions B, C and the grade are not
given ECO D again: revisions D and E replace them (specification, section Revisions D, E and F).

The ECO
-------

The patch is ECO D's, made against revision A's sources (``eco/eco_d_reva.patch`` and
``eco/eco_d_reva_tb.patch``). Its changed lines are those of ``eco/eco_d.patch`` and
``eco/eco_d_tb.patch`` line for line, and only the hunks' line numbers differ, because revision A's
batch control and scoreboard lack ECO B's lines. ``make revf-top-final`` runs the script of
revisions D and E (``flow/eco_d/eco_top.tcl``) on revision A's final top. The change points are the
bridge's 34 registers, whose cones are copied, and 149 registers of the front and batch control,
whose reset moves. Revision A's batch control has one more of them than revision B's
(``eob_arrived_bank``, which ECO B removed).

.. code-block:: text

   moved resets: 149 registers, 196 gates on the reset, 3 copied, 125 pins
   west_reset_high: 91 pins in 12 groups, 284 um from the slices' copy, 5 repeaters
   west_reset_low: 34 pins in 5 groups, 305 um from the slices' copy, 6 repeaters
   cells against the start, final: added 42, removed 7, resized 0, moved 0
   cells added or moved: 42 of 150

The placer moved six new cells up to 31.7 um from their targets on the routed rows (DPL-9537), as
it did on revision D's top, and the route and timing after it were clean.

.. list-table:: Flow's report at SS and FF, extracted
   :header-rows: 1

   * - figure
     - revision A
     - revision F
   * - setup WNS, final
     - +20.3 ps
     - +19.6 ps
   * - hold WNS, final
     - +11.0 ps
     - +11.0 ps

The ECO netlist is proved equal to the patched RTL's synthesized netlist and to the patched RTL:

.. code-block:: text

   make revf-top-equiv:  Verdict: EQUIVALENT (exit 0)   Verdict: EQUIVALENT (exit 0)

Revision F's final DEF has SHA-256 ``42354afc``, made on this machine's build of revision A's
released databases (final DEFs ``ad53841f`` and ``41edad21``, as in release 1.0).

Function
--------

``make revf-bench`` runs revision A's eight runs and the two ECO D runs on revision F's RTL at
909 ps, and all ten pass. ``make revf-bench-bad`` runs the two ECO D runs on revision A's own RTL
and testbench, and both fail, as they must:

.. code-block:: text

   apply_write_overlap    FAIL   ERROR cycle 1236: batch 7 is judged with neither the old nor the new whole value of slice 3 word 0
   reset_edge_beat        FAIL   ERROR cycle 557: w_ready 1 at low edge 2 of geo_rst_n, where the logic behind the west port is in reset, so the beat offered there is taken and lost
   both ECO D runs fail on revision A's RTL, as they must

Both runs were also made in the four-state simulator, which run 45 had left out. ``make
revf-bench-4state``, ``make revd-bench-4state`` and ``make reve-bench-4state`` pass both on revisions
F, D and E, and ``make revf-bench-4state-bad`` fails both on revision A's RTL, with the same errors
as above.

Sign-off
--------

Revision A's slice was run again at 1333093, since ``make revf-top-final`` merged its GDS anew and
the top's level check needs a slice run on the GDS that the top holds. Both runs pass:

.. code-block:: text

   SIGNOFF PASS scu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (1333093)
   SIGNOFF PASS scu_top_revf: 30 passed; not applicable: antenna, rebuilt, faults, record        (1333093, --record)

.. list-table:: Sign-off figures of the top
   :header-rows: 1

   * - figure
     - ``scu_top`` (run 18)
     - ``scu_top_revf`` (run 46)
   * - setup / hold WNS
     - +21.1 / +3.5 ps
     - +21.1 / +3.5 ps
   * - cells after synthesis
     - 15,893
     - 15,958
   * - cells added, moved, removed by the ECO
     -
     - 42, 0, 7
   * - power
     - 152.4 mW
     - 152.4 mW
   * - IR drop, VDD / VSS
     - 1.71% / 1.34%
     - 1.71% / 1.34%

The frozen check holds the outline, pins, pin order, clock tree and the layers V7 to M9 to revision
A's final top, and the largest port skew is 7.1 ps (``runs/excerpts/signoff_top_revf.txt``).

Release bars and own checks
---------------------------

``signoff run --release`` passes at both levels of revision F, each run on its own
(``runs/excerpts/release_revf.txt``). A first attempt ran both side by side with the own checks,
and the top's run was killed by the kernel for memory while the sign-off runs' simulation builds
and the flat timing session were loaded together; it was run again alone:

.. code-block:: text

   SIGNOFF PASS scu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
   SIGNOFF PASS scu_top_revf: 31 passed; not applicable: antenna, rebuilt, faults                 (--release)

``make revf-checks``, ``make revd-checks`` and ``make reve-checks`` run the own checks on the
three ECO D revisions with their sign-off reports (``runs/excerpts/own_checks_revf.txt``,
``own_checks_revd.txt`` and ``own_checks_reve.txt``):

.. list-table:: Own checks (run 46)
   :header-rows: 1

   * - check
     - revision F
     - revision D
     - revision E
   * - SLVT share, slice / top
     - 0.77% / 0.00%
     - 0.77% / 0.00%
     - 17.94% / 16.48%
   * - IR drop together, VDD / VSS
     - 2.03% / 1.64%
     - 2.03% / 1.64%
     - 2.47% / 2.10%
   * - flat timing, setup SS / hold FF
     - +12.1 / +11.0 ps
     - +12.1 / +9.1 ps
     - +16.0 / +6.7 ps
   * - clock tree spread, SS / FF (at most 45.45 ps, or 41.65 ps at 833 ps)
     - 30.6 / 28.1 ps
     - 30.9 / 28.4 ps
     - 35.4 / 41.6 ps
   * - scan shift
     - pass
     - pass
     - fails: 2,828 scan flops in the slice's netlist against 2,812 on chains
   * - four-state, outline
     - pass
     - pass
     - pass

Revision E's scan shift check fails as revision C's did in run 44: it takes every scan flop of the
netlist for a chain member, and the spare flops are on no chain. Its clock tree check passes at FF
by 0.05 ps. Revision C read 40.8 ps there in run 44, so revision E's slices and top ports spread
0.8 ps wider; ECO D moves no clock cell, and the cause was not traced.

Hand-off views
--------------

``make handoff`` now collects revisions F, D and E as well, and its manifest check found all 208
views (``runs/excerpts/handoff_manifest.txt``). The 26 SDC read-backs passed, each within 0.1 ps
of its level's report (``runs/excerpts/handoff_readback.txt``):

.. code-block:: text

   PASS handoff_sdc build/revf/scu_top func: setup +19.589 ps (SS +19.589, report +19.6), hold +11.016 ps (FF +11.016, report +11.0), 11 figures within 0.1 ps
   PASS handoff_sdc build/revd/scu_top func: setup +18.537 ps (SS +18.537, report +18.5), hold +9.129 ps (FF +9.129, report +9.1), 11 figures within 0.1 ps
   PASS handoff_sdc build/reve/scu_top func: setup +4.483 ps (SS +4.483, report +4.5), hold +10.210 ps (FF +10.210, report +10.2), 11 figures within 0.1 ps

Each LEF file of revisions F, D and E is byte for byte that of revisions A, B and C, and their tops'
Liberty models have the same pins and directions.

The GDS rule is timed by file dates, and this checkout's merge script is newer than every GDS of
this build except revision A's slice (merged in this run) and revision F's top. ``make handoff``
therefore merged the other GDS files again from the same final DEFs. The hand-off GDS of revisions
A to C, the grade and the base are such newer merges, not the files that their sign-off runs read.
Those of revisions D and E were judged again: ``signoff run --release`` on their slices and then
their tops, each pair side by side, after the hand-off run.

All four pass (``runs/excerpts/release_revde.txt``):

.. code-block:: text

   SIGNOFF PASS scu_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release)
   SIGNOFF PASS scu_slice_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release)
   SIGNOFF PASS scu_top_revd: 31 passed; not applicable: antenna, rebuilt, faults              (--release)
   SIGNOFF PASS scu_top_reve: 31 passed; not applicable: antenna, rebuilt, faults              (--release)

The picture at the head of the README is drawn from revision F's top GDS by
``scripts/gds_picture.py`` (M2 to M6, the SRAMs as boxes).

.. image:: pictures/46_top_revf_routed.png
   :width: 600
   :alt: revision F's top routed, from run 46's GDS

From a clean checkout
---------------------

``make signoff-revf`` was then run as one command in a clean checkout of b64dbf5 with an empty build
folder (``runs/excerpts/signoff_revf_clean.txt``). Revision A's slice and top and revision F's top
came out with the same final DEFs by SHA-256 (``ad53841f``, ``41edad21``, ``42354afc``), both proofs
gave EQUIVALENT, and both levels pass, the top's record check comparing its figures with the row
above. The clone had no source of the locked limits beside it, so the lock check had nothing to
compare:

.. code-block:: text

   SIGNOFF PASS scu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_top_revf: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``tool:`` row
-----------------

``scu_top_revc:frozen`` was tried again with ``signoff run signoff/scu_top_revc.toml --only frozen``.
Sign-off still refuses a start equal to the final layout, so the row stays:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself

Not run or not checked
----------------------

- The sign-off runs of revisions A to C, the grade and the base on the GDS files that ``make
  handoff`` merged again in this run.
- The weaknesses of ``apply_write_overlap`` and ``reset_edge_beat`` listed in run 45 hold for
  revision F too.
- The two ECO D runs in the four-state simulator on revisions B and C.
- Revision E's clock tree margin at FF (0.05 ps) and the cause of its 0.8 ps over revision C.
