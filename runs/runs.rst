Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty, in ps. Overflow is the global router's total in tracks. Area is the placed cell area (standard cells and macros) in um2. The record of each run is the .rst file of the same number.

The RTL is frozen at commit 5bd77b5 (run 09). A later change to ``rtl/`` needs a reason from a report, a review or a failing test, and a line here.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - commit
   * - 01
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - slice 4,482, top 41,939 with slices
     - 15fd357
   * - 02
     - slice
     - global placement
     - +24.4
     - 0
     - +19.9 (ideal clock)
     - -
     - -
     - 5,006
     - 5fa312b
   * - 03
     - top
     - global route
     - -58.5
     - -4,860
     - +19.8 (ideal clock)
     - 40,771
     - -
     - 86,825
     - 15fd357
   * - 04
     - top
     - global route
     - -379.8
     - -22,298
     - +18.5 (ideal clock)
     - 26,461
     - -
     - 86,728
     - 6ac4169
   * - 05
     - top
     - global route
     - -165.0
     - -27,421
     - +18.4 (ideal clock)
     - 83
     - -
     - 86,628
     - b664210
   * - 06
     - slice
     - GDS, sign-off open on mutants only
     - +18.7
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 5,188
     - c372541
   * - 07
     - top
     - global route
     - +48.6
     - 0
     - +19.2 (ideal clock)
     - 264
     - -
     - 86,620
     - 1d03f9b
   * - 08
     - top
     - detailed route, unfinished (sign-off on it)
     - -103.5
     - -3,421
     - -7.9 (FF)
     - 65
     - 8,346 router markers
     - 86,895
     - 16a1f91
   * - 09
     - slice
     - GDS, SIGNOFF PASS
     - +17.7
     - 0
     - +11.9
     - 0
     - 0
     - 5,096
     - d6588b6
   * - 10
     - top
     - GDS after a timing ECO, whole sign-off run
     - +11.1
     - 0
     - +3.2
     - 194 (cleared by the detailed router)
     - 0
     - 86,892
     - d6588b6
   * - 11
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, own checks pass
     - +17.7 slice, +11.1 top
     - 0
     - +11.9 slice, +3.2 top
     - as runs 09 and 10
     - 0
     - as runs 09 and 10
     - c619a3b
   * - 12
     - both, read flat
     - analysis
     - +0.1 flat, +11.1 top alone
     - 0
     - +9.2 (FF, flat)
     - -
     - -
     - as runs 09 and 10
     - d6caf63
   * - 13
     - both
     - mutant check on the RTL: slice 29 of 30 and 20 of 20, top 28 of 30 and 18 of 20; the five survivors' own proofs undecided
     - -
     - -
     - -
     - -
     - -
     - -
     - 980dffc
   * - 14
     - top
     - GDS on run 10's placement and clock tree, far scan port buffers moved before global route, repairs with 25 and 20 ps of margin (flow's extraction); three placements tried first (a to c)
     - +20.3
     - 0
     - +11.0
     - 2 (194 in run 10)
     - 0
     - 87,149
     - ef912c4
   * - 15
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels with the outline goals, own checks pass
     - +17.7 slice, +21.1 top
     - 0
     - +11.9 slice, +3.5 top
     - slice 0, top 2
     - 0
     - as runs 09 and 14
     - ef912c4
   * - 16
     - slice
     - ECO A on the routed slice: 101 cells added, 0 moved, 57 removed, 0 resized; only changed nets routed
     - +17.7 (sign-off)
     - 0
     - +9.2 (sign-off)
     - -
     - 0
     - as run 09 with the ECO
     - 75bba70
   * - 17
     - top
     - ECO B on run 14's routed top: 6 cells added, 0 moved, 80 removed (18 flops), 0 resized; ``w_ready`` +96.6 to +48.9
     - +19.3 (sign-off)
     - 0
     - +3.5 (sign-off)
     - -
     - 0
     - as run 14 with the ECO
     - 75bba70
   * - 18
     - both, both revisions
     - release 1.0: make signoff from a clean checkout, four whole sign-off runs and the own checks on both revisions, then signoff run --release on each configuration: SIGNOFF PASS in all eight
     - +17.7 / +21.1 (A), +17.7 / +19.3 (B)
     - 0
     - +11.9 / +3.5 (A), +9.2 / +3.5 (B)
     - slice 0, top 2
     - 0
     - as runs 09, 14, 16 and 17
     - ea03516
   * - 19
     - both, both revisions
     - release 1.0 rebuilt on a new machine: make signoff from a clean checkout, SIGNOFF PASS at all four configurations and every own check; 48 of 52 hand-off views equal run 18's by SHA-256 (the GDS files differ in their write dates); the top's recorded figures renewed with --record
     - +17.7 / +21.1 (A), +17.7 / +19.3 (B)
     - 0
     - +11.9 / +3.5 (A), +9.2 / +3.5 (B)
     - slice 0, top 2
     - 0
     - as run 18
     - 5440e0a
   * - 20
     - both, revision B at 833 ps
     - revision B's final layouts timed under the grade's constraints, by class (no layout run)
     - -64.0 (slice), -56.3 (top)
     - -
     - -
     - -
     - -
     - as run 18
     - fad6c07
   * - 21
     - grade slice
     - three passes: revision B's flow at 833 ps, SRAM clock pins behind buffers, SLVT in every repair; routed in the last, which failed sign-off's frozen outline (die sized from the netlist)
     - -40.9, -18.4 (global route), +17.2 (routed)
     - -
     - +12.9
     - 0
     - 0
     - die 10,648 um2
     - 363066f
   * - 22
     - grade slice
     - in revision B's outline, SLVT only on global routes and in the ECO: routed, ECO, sign-off FAIL on record alone
     - +16.1
     - 0
     - +9.1
     - 0
     - 0
     - 10,420 um2 die, 50.3% routed, SLVT 18.23%
     - 56f9474
   * - 23
     - grade top
     - placement with scan port regions, clock tree stopped on the east zone 140 ps late; east branch from the root, global route
     - +0.6 (placed), -186.1 (global route)
     - -4,877.8
     - -118.5
     - -
     - -
     - -
     - 56f9474
   * - 24
     - grade top
     - port budgets 90 ps larger in synthesis, SLVT on global routes; stopped before detailed routing
     - -76.7 (global route)
     - -411.9
     - -16.0
     - -
     - -
     - -
     - 9e93c57
   * - 25
     - grade top
     - credit sums ahead of the pins (the patch's first form): routed, ECO
     - -37.6
     - -186.0
     - +3.7
     - 0
     - 0
     - -
     - 9e93c57 with the first patch
   * - 26
     - grade top
     - the reviewed patch, east branch levelled on routed wires in the ECO; stopped on hold before detailed routing
     - -55.0 (global route)
     - -
     - -135.1
     - -
     - -
     - -
     - 9e93c57
   * - 27
     - grade top
     - east branch taps the main tree beside the zone: routed with the stated miss, ECO
     - -4.4
     - -7.4
     - +10.0
     - 0
     - 0
     - -
     - ed01162
   * - 28
     - grade top
     - a second setup repair in the ECO; sign-off run of this database
     - -4.4 (router), sign-off below
     - -
     - +6.5
     - 0
     - 0
     - -
     - ed01162
   * - 29
     - grade slice, top
     - scan ports of the slice given the top's pin budget plus its wire (480 / 470 ps): slice +23.2 ps; the top's clock stage stopped on the east zone 185 ps late; budgets put back
     - +23.2 (slice)
     - -
     - -
     - -
     - -
     - SLVT 21.84%
     - ad59332
   * - 30
     - both, both revisions
     - make signoff from a clean checkout of fd514b3 (the grade's hooks in the level setups): the four final DEFs equal run 18's by SHA-256; three of four sign-off runs PASS before the run was stopped; revision A's own checks pass
     - +17.7 / +21.1 (A), +17.7 (B slice)
     - 0
     - +11.9 / +3.5 (A), +9.2 (B slice)
     - as run 18
     - 0
     - as run 18
     - fd514b3
   * - 31
     - grade, both levels
     - make signoff-fast from a clean checkout of a372bb4 with --record: the layouts of runs 22 and 28 again, A and B DEFs equal run 18's; slice SIGNOFF PASS; top SIGNOFF FAIL on port skew at TT and FF and, from the side-by-side runs, on levels; flat timing fails func SS
     - +23.2 / +3.5 (sign-off)
     - 0
     - +9.2 / +3.8
     - slice 0, top 1 edge
     - 0
     - top cell area 3,435 um2
     - a372bb4
   * - 32
     - grade top
     - per-corner timing of run 31's top: the east zone +9.2 / +45.2 / +60.4 ps from the west at SS / TT / FF, from a 233 um wire and LVT branch cells; RVT branch and two-corner balance: skew within the bar by the flow's estimate, setup -11.0 ps after the ECO
     - -11.0 (flow)
     - -56.7
     - +9.1
     - top 4 edges
     - 0
     - -
     - b209469 and working-tree edits
   * - 33
     - grade top
     - repeaters on the main tree's wires over 80 um (3): FF lag of the east zone 32.4 ps before balancing; setup -17.2 ps after the ECO
     - -17.2 (flow)
     - -85.7
     - +7.5
     - top 6 edges
     - 0
     - -
     - b209469 and working-tree edits
   * - 34
     - grade top
     - repeaters on the east branch's trunk too (2): the zone +0.3 ps at SS and +23.3 ps at FF on extracted wires; own per-corner reading of the port skew 25.5 / 18.5 / 29.3 ps
     - +0.6 (flow)
     - 0
     - +8.9
     - top 2 edges
     - 0
     - -
     - 677d868
   * - 35
     - grade, both levels
     - make signoff-fast from a clean checkout of 677d868: slice SIGNOFF PASS; top SIGNOFF FAIL on slack alone (setup -14.2 ps on w_last, shift hold -0.4 ps at FF), port skew passed at every corner; 1 h 0 min 42 s, 9.1 GB
     - +23.2 / -14.2 (sign-off)
     - -92.3 (top)
     - +9.2 / -0.4
     - top 2 edges
     - 0
     - -
     - 677d868
   * - 36
     - grade slice, top
     - the slice's scan budgets of run 29 again (480 / 470 ps): slice +23.2 ps; the top's tap rule stopped the clock stage (east zone 154 ps late); a tap rule that prices the trunk passed it, setup -6.1 ps and the east zone 39.4 ps from the mean at FF; budgets and rule put back
     - +23.2 (slice), -6.1 (top, flow)
     - -7.2
     - +7.2
     - -
     - 0
     - -
     - 677d868 and working-tree edits
   * - 37
     - grade top
     - the ECO reads the port budgets' reference on extracted wires, and repairs hold in the shift mode: sign-off's slack check +10.6 ps setup, +2.6 ps hold
     - +10.6 (sign-off)
     - 0
     - +2.6
     - top 2 edges
     - 0
     - -
     - b28359b
   * - 38
     - grade, both levels
     - make signoff-fast from a clean checkout of b28359b with --record: A and B DEFs equal run 18's; SIGNOFF PASS at both grade configurations, --release PASS at both, make handoff 52 views; port skew 24.3 / 27.9 / 34.0 ps; own SLVT, outline and IR sum pass, flat timing, clock tree, scan shift and four-state checks not ended at the commit
     - +23.2 / +10.6 (sign-off)
     - 0
     - +9.2 / +2.6
     - slice 0, top 2 edges
     - 0
     - top cell area 3,595 um2
     - b28359b
   * - 39
     - grade top
     - own checks of run 38 end: all pass but the clock tree at FF (44.6 ps); the ECO swaps the slices' clock delay buffer to SLVT and takes 71 hold buffers off the scan feedthroughs: clock tree 36.4 / 40.7 ps, flat timing +16.1 ps; top sign-off items pass but levels and record (copied slice run)
     - +10.3 (sign-off)
     - 0
     - +2.6
     - top 2 edges
     - 0
     - top cell area 3,584 um2
     - d02a3b4
   * - 40
     - grade, both levels
     - make signoff-fast from a clean checkout of d02a3b4 with --record: A and B DEFs equal run 18's; SIGNOFF PASS at both grade configurations and every own check passes; --release PASS at both, make handoff 52 views, the grade's top hand-off SDC reads -2.0 ps hold at FF on a scan feedthrough as its final report does (sign-off +3.0 ps)
     - +23.2 / +10.3 (sign-off)
     - 0
     - +9.2 / +2.6
     - slice 0, top 2 edges
     - 0
     - top cell area 3,584 um2
     - d02a3b4
   * - 41
     - grade top, final reports
     - the finish stage and the hand-off SDC read the port budgets before the wires and with SS and FF together, and the router's extraction gives the slices' clock branch 7% less capacitance: -2.0 ps against sign-off's +3.0 ps on the scan feedthrough into slice 6; read on extracted wires, +10.2 ps; 21 of 24 figures within 5 ps of sign-off
     - +4.3 (flow)
     - 0
     - +10.2
     - -
     - -
     - -
     - 0e271e8
   * - 42
     - base, both levels
     - spare stage: 240 spares in the slice and 160 at the top with their tie cells; recursive bisection left the top's channels up to 163 um from a spare, farthest point 89.7 um at most (bars 49.1 to 91.8 um); the spare flops' clock pins were left open and are tied; slice sign-off PASS in the working build
     - +23.2 (sign-off, slice)
     - 0
     - +9.2
     - -
     - 0
     - -
     - ab7289a
   * - 43
     - revision C slice
     - four forms of the empty-beat fix: the load gated by the new beat (>100 ps short on the set select), a separate datapath select (shared mux cells), a spare flop holding the beat (top -39.6 ps into slice 5), and the load bit alone, which stands: 16 of 240 spares, no cell added, moved or removed, both equivalence proofs pass
     - +15.9 (flow)
     - 0
     - +6.7
     - -
     - 0
     - -
     - c9b74df
   * - 44
     - base and revision C, both levels
     - make signoff-revc from a clean checkout (layouts at 7d16b4b, equal to release 1.1's for the grade; sign-off runs at 56d8ddf): scu_slice_spares and scu_slice_revc SIGNOFF PASS; scu_top_spares fails only levels (its run began while the slice's was redone after a time-out under load); scu_top_revc stopped for memory after 16 checks, its frozen check a tool: row; revision C's own flat timing and clock tree pass, scan shift fails on the spare flops; --release and handoff not run
     - +23.2 (sign-off, slices)
     - 0
     - +6.4 (revision C's slice)
     - -
     - 0
     - -
     - 56d8ddf
   * - 45
     - revisions D and E, top
     - ECO D on the routed tops of revisions B and C: the slice staging fix from synthesis left neither top closed (revision A's tree 130 ps east-late, the grade's top -151.9 ps) and was backed out; w_ready on the pin met 909 ps by 6.6 ps only; the front and batch control moved onto the slices' reset copy by an edit and the bridge's hold-off grafted, 39 and 47 cells; both proofs EQUIVALENT; scu_slice_revb and scu_slice_revc SIGNOFF PASS at 4c2dbe4; SIGNOFF PASS scu_top_revd: 30 passed; not applicable: antenna, rebuilt, faults, record; SIGNOFF PASS scu_top_reve: 30 passed; not applicable: antenna, rebuilt, faults, record
     - +19.2 (D), +9.7 (E), sign-off
     - 0
     - +3.5 (D), +2.6 (E)
     - -
     - 0
     - -
     - 98f36b8
   * - 46
     - revision F, top
     - ECO D on revision A's routed top with the patch made against revision A's sources: 42 cells added or moved, both proofs EQUIVALENT; make revf-bench passes its ten runs and revf-bench-bad fails both ECO D runs on revision A; SIGNOFF PASS scu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; SIGNOFF PASS scu_top_revf: 30 passed; not applicable: antenna, rebuilt, faults, record; both again with --release; own checks pass on revisions F and D, and on E all but scan shift (spare flops); make handoff with revisions F, D and E (208 views), and --release passes at the four levels of revisions D and E on its GDS
     - +21.1 (sign-off)
     - 0
     - +3.5
     - -
     - 0
     - top cell area 3,602 um2
     - 1333093

Release 1.0
-----------

Release 1.0 is commit ea03516, the commit of run 18. Run 18 is ``make signoff`` from a clean
checkout into an empty build folder. It rebuilds both levels of both revisions from the RTL, the
ECOs included, proves both ECO netlists equal to their patched RTL's netlists, makes a whole
sign-off run of each of the four configurations and runs every own check on both revisions'
layouts. ``signoff run --release`` then ran on each configuration, and ``make handoff`` wrote the
views. Revision A's layouts in run 18 are byte for byte those of runs 09 and 14.

Revision B applies ECO A in every slice and ECO B at the top as scripts on revision A's routed
databases, with the RTL and testbench changes as patches in ``eco/``. ECO A adds 101 cells and moves
none in the slice (limit 250), and ECO B adds 6 and moves none at the top (limit 150), each with its
[frozen] table in sign-off. On revision B's layouts the scan shift check shifts slice chains of 702,
703, 705 and 702 flops (the ECO's four new flops) and top chains 16 to 19 of 1,329, 1,329, 1,313 and
85 flops (the 18 flops that ECO B removed), where revision A has four slice chains of 702 flops and
20 top chains. The slice's floorplan check (``make slice-check-floorplan``) passes in CI and is not part of
``make signoff``. Revision B keeps revision A's floorplan, and the grade keeps revision B's. The own
clock tree check reads the insertion delay of the top's and the slices' registers flat and holds the
slices and the port registers within 45.45 ps of their mean (41.65 ps in the grade).

Run 19 repeated ``make signoff`` from a clean checkout of 5440e0a on a machine that had never built
the project. It gave SIGNOFF PASS at all four configurations with the same figures, and 48 of the 52
hand-off views came out equal to run 18's by SHA-256 (the four GDS files differ only in the dates
written into them).

Run 30 rebuilt release 1.0 from a clean checkout of fd514b3, which adds the grade's settings hook to
both levels' stage setups and so changes the content stamps of every revision A and B stage. All
four final DEFs came out equal to run 18's by SHA-256, and no file that those stages stamp has
changed since, so on the later commits ``make signoff`` reproduces them (and in run 30's build folder
redoes none of their stages). Three of its four sign-off runs gave SIGNOFF PASS before the run was
stopped when its shell was restarted (revision B's top was not reached), and revision A's own checks
passed with run 18's figures. The report excerpts in ``runs/excerpts`` come from run 30, except
``release.txt`` (run 18) and the grade's excerpts (``*_fast.txt``) and the hand-off manifest (run
40). Each names its run and commit in its first line.

Release 1.1
-----------

The grade (geo_clk at 833 ps, specification section Speed grade at 1.20 GHz) implements revision B's
function again from synthesis at both levels, in revision B's outline, pins, floorplan, SRAM
placement and grid, with its own sign-off configurations (``signoff/scu_slice_fast.toml``,
``signoff/scu_top_fast.toml``) and ``make signoff-fast``. Release 1.1 is commit d02a3b4, the commit
of run 40. Run 40 is ``make signoff-fast`` from a clean checkout into an empty build folder, followed
by ``signoff run --release`` on both grade configurations and ``make handoff``. Both grade
configurations give SIGNOFF PASS in that one make run (slice +23.2 ps setup, +9.2 ps hold, top
+10.3 ps setup, +2.6 ps hold, and port skew 24.3, 27.9 and 34.0 ps at SS, TT and FF against
41.65 ps), ``--release`` passes on both, and every own check passes on the grade's layouts (SLVT,
outline, IR sum, flat timing, clock tree, scan shift, four-state). The grade's slice is run 22's
stage for stage, and its top is run 37's up to the route and run 39's from the ECO on. The grade's
hand-off views are under ``build/handoff/fast``.

Release 1.1 replaces its first commit, b28359b (run 38), whose layouts passed sign-off but missed the
own clock tree check at FF by 3.0 ps. On earlier layouts of the grade the flat timing check failed in
the functional mode at SS on the scan feedthroughs (-24.5 ps in run 31, -21.0 ps in run 34) and the
clock tree check failed at FF (61.0 ps in run 31, 44.6 ps in run 38). Runs 39 and 40 give the cause
and the ECO that mends both.

``make fast-bench`` runs the testbench on the grade's RTL (revision B's patched copy with
``eco/grade_credit.patch``) with geo_clk at 833 ps, and passes all 12 runs (commit 9476eea). The
testbench's assertion on a beat with ``w_tri_en`` = 00 (``make bench-tri-en-bad``) fires on its bad
input in revision A's bench build (run on its own, not in ``make signoff`` or CI) and in revision
B's (run by hand, no make target), and was not run on the grade's bench.

Release 1.2
-----------

Release 1.2 is commit 56d8ddf, the commit that run 44's sign-off runs were made on; its layouts were
built by the same make target from a clean checkout of 7d16b4b into an empty build folder, and
the commits between the two change only revision C's design files (twelve testbench runs) and
help text. The base with spare cells is release 1.1's routed databases with 240 spares in each
slice and 160 at the top, added by a stage of their own after detailed routing (run 42), so that
``make signoff-fast`` still gives release 1.1's layouts; run 44 rebuilt them equal by SHA-256.
Revision C wires 16 of a slice's spares in metal only (run 43); its top is the base's top database,
timed and merged with revision C's slice views. Run 44's results and what it left unrun are in its record: both slices of release 1.2 are signed off, neither top is, and ``--release``, ``make handoff`` and a CI rehearsal of the landing commit were not run.


Release 1.3
-----------

Release 1.3 is revisions D and E, revisions B and C with ECO D at the top (specification, section
Revisions D, E and F), at commit 98f36b8, the commit of run 45's top sign-off runs. Its slices are
revisions B's and C's, whose sign-off runs were made again on this machine at 4c2dbe4 from its build
of the released databases (final DEFs equal to releases 1.0 and 1.2 by SHA-256). The tops were made
step by step in that build folder, and ``make signoff-eco-d``, which makes the same from a clean
checkout, was not run as one command. Both slices give SIGNOFF PASS, and both tops give SIGNOFF PASS (run 45). ``signoff run --release``, ``make handoff`` and the own checks were not run on revisions D and E in run 45. In run 46 all four levels give SIGNOFF PASS with ``--release`` on the GDS files of the hand-off folder, the own checks pass on revision D, and on revision E all but the scan shift check, which counts the spare flops as on revision C.


Release 1.4
-----------

Release 1.4 is revision F, revision A with ECO D at the top (specification, section Revisions D, E
and F), at commit 1333093, the commit of run 46's sign-off runs. Its slice is revision A's, whose
sign-off run was made again on the GDS that revision F's top merges. The top was made by ``make
revf-top-final`` on this machine's build of revision A's released databases. ``make signoff-revf``
from a clean checkout of b64dbf5 then rebuilt every final DEF equal by SHA-256 and gave SIGNOFF PASS
at both levels. Both levels give SIGNOFF PASS, also with ``--release``, the own checks pass, and ``make handoff`` collects its views with those of revisions D and E (run 46).

Results by target
-----------------

Revisions A and B are given from run 18 (ea03516) unless the last column names other runs, and the
grade from run 40 (d02a3b4) unless its cell names another run. The table above gives each run's
commit.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - revision A
     - revision B
     - 1.20 GHz grade (run 40 unless named)
     - runs of revisions A and B
   * - triangles accepted per cycle
     - 2.0
     - 2.000
     - 2.000 (``conservative_workload`` with ``CONSERVATIVE`` set: 2.000)
     - 2.000 (``make fast-bench`` on the grade's RTL at 833 ps, 12 of 12 runs pass)
     - bench ``workload``, run 18
   * - west input to ``e_vis``, fixed
     - at most 18 cycles
     - 11 in every run
     - 11 in every run
     - 11 in every run
     - bench, run 18
   * - survivors replayed per cycle (dense)
     - at least 1.9
     - 1.987
     - 1.987
     - 1.987
     - bench ``dense_replay``, run 18
   * - throughput with credit withheld
     - (gain of ECO B)
     - 1.397 triangles per cycle
     - 1.896
     - 1.896
     - bench ``release_gain``, run 18
   * - slice setup and hold, sign-off
     - 0 ps, setup at SS, hold at SS and FF
     - +17.7 ps, +11.9 ps
     - +17.7 ps, +9.2 ps
     - +23.2 ps, +9.2 ps at 833 ps (runs 22 and 40)
     - run 18
   * - top setup and hold, sign-off
     - 0 ps, setup at SS, hold at SS and FF
     - +21.1 ps, +3.5 ps (shift, FF)
     - +19.3 ps, +3.5 ps (shift, FF)
     - +10.3 ps, +2.6 ps at 833 ps (run 40); the router's own last reading is +4.3 ps setup
     - run 18
   * - flat timing across both levels (own check)
     - 0 ps in both modes at SS and FF
     - func: setup +12.1 ps at SS, hold +11.0 ps at FF; shift: +329.1 ps, +11.0 ps
     - func: setup +12.1 ps at SS, hold +9.1 ps at FF; shift: +330.0 ps, +9.1 ps
     - func: setup +16.1 ps at SS, hold +9.1 ps at FF; shift: +245.6 ps, +9.1 ps (run 40; on earlier layouts func setup at SS was -21.0 ps in run 34 and +0.6 ps in run 38, on the scan feedthroughs)
     - run 18
   * - ECO A path (slice, ``pass_s3``), flow's routed report at SS
     - at least 60 ps in revision A
     - +81.6 ps
     - not reported on its own; the slice's sign-off setup slack is +17.7 ps
     - - (ECO A's function from synthesis)
     - run 09
   * - ``w_ready`` register setup, flow's report at SS
     - at least 60 ps in revision A
     - +96.6 ps
     - +48.9 ps (the release term costs 47.7 ps)
     - met (run 28)
     - runs 14 and 18
   * - cells added plus moved by the ECO (removed, resized beside)
     - slice at most 250, top at most 150
     - -
     - slice 101 added, 0 moved (57 removed, 0 resized); top 6 added, 0 moved (80 removed, 18 of them flops, 0 resized)
     - - (built from synthesis)
     - runs 16, 17, 18
   * - ECO netlist against the patched RTL's netlist
     - proved equal
     - -
     - equal at both levels (``make revb-slice-equiv``, ``make revb-top-equiv``)
     - sign-off's equivalence of the grade's netlists with its RTL passes at both levels (run 40)
     - run 18
   * - port register skew
     - within 5% of the period (45.5 ps) of the mean
     - slices and top ports across the levels 31.0 ps at SS, 28.4 ps at FF (own check)
     - 31.0 ps at SS, 28.4 ps at FF (own check)
     - 24.3 ps at SS, 27.9 ps at TT, 34.0 ps at FF from the mean of the 763 port registers, against 41.65 ps (sign-off, run 40); slices and top ports across the levels 36.4 ps at SS, 40.7 ps at FF (own check, run 40; 44.6 ps at FF on run 38's layouts)
     - run 18
   * - detailed route
     - no marker
     - none at either level
     - none at either level
     - none at either level (runs 22, 28)
     - runs 09, 14, 16, 17
   * - global route before detailed routing
     - no overflow
     - slice none; top 2 gcell edges, cleared by the detailed router (``signoff/pending``)
     - ECOs route only the changed nets
     - slice none; top 2 gcell edges, cleared by the detailed router (runs 34 and 40, ``groute_overflow``)
     - runs 09, 14
   * - DRC and LVS
     - no error beyond a stock block's
     - clean at both levels
     - clean at both levels
     - clean at both levels (run 40)
     - run 18
   * - static IR drop
     - 0.6% slice, 2.4% top, 3% in all
     - VDD: slice 0.31%, top 1.71%, together 2.02%; VSS: 0.31%, 1.34%, 1.64%
     - the same to 0.01%
     - VDD: slice 0.28%, top 2.18%, together 2.47%; VSS: 0.38%, 1.73%, 2.10% (own sum of run 40's sign-off reports)
     - run 18
   * - cells
     - about 208,000 and 16 SRAMs
     - 202,045 after synthesis (8 x 23,269 + 15,893); about 239,000 placed (8 x 26,995 slice cells + 23,397 top cells, without taps and fill)
     - 8 x 23,078 + 15,920 after synthesis of the patched RTL
     - 8 x 23,971 + 15,878 after synthesis (run 40)
     - runs 09, 10, 18
   * - SLVT share at each level
     - at most 28%
     - slice 0.77%, top 0.00%
     - slice 0.77%, top 0.00%
     - slice 18.23%, top 16.74% (own check, run 40)
     - own check, run 18
   * - slice starting utilization
     - 46%
     - 45.7% at the floorplan, 49.3% routed
     - 49.3% routed
     - 46.3% at the floorplan in revision B's outline, 50.3% routed
     - runs 02, 18
   * - top outline
     - near 2.7:1, gaps at most 12 um
     - 541.1 x 200.9 um (2.69:1), column gaps 11.56 um, corridor 11.88 um
     - unchanged (frozen)
     - revision B's, held by sign-off's frozen check with pins, pin order and V7 to M9 (run 40); own check passes (run 40)
     - own check, run 18
   * - mutants
     - 26 of 30, and 14 of 20 in control logic, at each level
     - slice 29 of 30 and 20 of 20, top 28 of 30 and 18 of 20
     - sign-off's mutant check passes at both levels (slice survivor 23; top survivors 5, 29, 106, 111)
     - sign-off's mutant check passes at both levels (run 40)
     - runs 09, 10, 18
   * - coverage
     - 90% of lines and of branches
     - slice 100% and 100%; top 100% and 99.7% (338 of 339 branches)
     - sign-off's coverage check passes at both levels
     - sign-off's coverage check passes at both levels (run 40)
     - runs 09, 10, 18

Hand-off views
--------------

``make handoff`` collects the views of both levels of both revisions and of the 1.20 GHz grade under
``build/handoff/reva``, ``build/handoff/revb`` and ``build/handoff/fast``: GDS, abstract LEF,
Liberty at SS, TT and FF (each written in a session of its own corner), the netlist, SPEF per
corner, a self-contained SDC of the functional and of the shift mode, and the routed database with
its DEF. It ends with ``MANIFEST.txt`` (size and SHA-256 of each of the 52 views, run 40) and fails
if a view is missing or empty. Each hand-off SDC is written from the level's final database with
every port budget against its reference register and without the sign-off procedures, and a fresh
session on the hand-off netlist and SPEF must read the same worst setup, worst hold and worst slack
of every path group as the block's own final report, within 0.1 ps
(``scripts/check_handoff_sdc.tcl``, seen to fail on a changed output budget with ``make
check-handoff-sdc-bad``). In run 40 all twelve files agree, the grade's four among them (its top:
setup +23.729 ps against the final report's +23.7 ps, hold -1.953 ps against -2.0 ps, open as
below). The integration notes (sections Hand-off views and Revision B views) say what each view is
for and how the revisions differ at the ports and registers. Nothing of it is committed.

The one-corner sessions that write the slice's FF Liberty view and FF SPEF read both installed FF
releases of the SIMPLE cell group (211120 and 250407), and the router warns that the second one's
delays stand. The multi-corner sessions and the top's views take the 211120 release. The two files
decompress to the same bytes (the same MD5 sum, compared on the installed platform), so every FF
view and the flow's FF corner time the same tables.

Open after release 1.1
----------------------

Each item here is listed in short in the README (section Closed and open).

The 1.20 GHz grade:

- Release 1.1 (run 40) has no miss of sign-off or of the own checks; the hold reading of its top's
  hand-off SDC is open (below). The own clock tree check passes at FF with 0.95 ps to spare (40.7 ps
  against 41.65 ps): the slices' clock branch, levelled at SS, runs over wires of up to 127 um
  between LVT buffers and so is sped up less by the fast corner than the rest of the tree. The ECO
  moves it with a faster delay buffer, which costs about three times as much at SS as it gains at FF
  (run 39). Repeaters on the branch's wires would take the cause away; they change the top's clock
  tree stage and every stage after it, and were not tried.
- The grade's ECO takes the top's hold buffers off the scan feedthroughs into the slices (71 of
  them) and lets the hold repair put back what the extracted wires need (16 in the functional mode,
  3 in the shift mode). The flat timing check then reads +16.1 ps where the feedthroughs had +0.6 ps
  (run 38) and -21.0 ps (run 34). Each level still pads these paths for hold against its own budget:
  the slice's scan inputs have a minimum budget of 0 ps and the slice's timing view gives the top no
  picture of the slice's part (run 36). Budgets that split the feedthrough between the levels were
  tried twice and moved the top's placement and clock tree where it did not close (runs 29 and 36).
- The grade's top reads -2.0 ps of hold at FF on the scan feedthrough into slice 6
  (``gen_slice[6].u_slice/scan_in[2]``, against the slice's timing view) in its final report, and
  its hand-off SDC reads the same on the hand-off netlist and SPEF in both modes, where sign-off
  reads +3.0 ps on that path and the flat timing check, with the slice's netlist, at least +9.1 ps
  (run 40). Run 38's final report read +10.2 ps there, before the ECO took the feedthroughs' hold
  buffers out; the ECO's hold repair aims 3 ps past its own reading, which stands at least 5 ps from
  the final report's. A parent that times the top with its hand-off SDC and the slice's view will
  see that -2.0 ps. A larger hold margin on these paths in the ECO is the next step; it changes the
  top's final layout, so it needs a new release run, which has not been made.
- The east zone's clock branch taps the main tree at the buffer nearest the zone that is early
  enough for the branch's own levels, with a fixed lead of 250 ps. It depends on the placement: on
  run 36's placement, which the slice's larger scan budgets brought, no main-tree buffer near the
  zone was early enough and the branch came 154 ps late; a rule that prices the trunk's repeaters
  passed that clock stage but ended 6.1 ps short of setup with the east zone 39.4 ps from the mean
  at FF, and went back. The top's clock tree is the largest term of every port path (about 86 ps at
  SS, specification section Speed grade at 1.20 GHz), and a shorter tree was not tried.
- The grade's route stage, like revision A's and B's, reads the SDC before it has parasitics, so its
  port budgets count from a reference register about 24 ps earlier than sign-off's (run 37). Only
  the ECO, which sets the final figures, reads them again on extracted wires. The ECO's own last
  reading is +4.3 ps setup where sign-off reads +10.3 ps for the whole top (run 40). On run 38's
  routed top one session read +10.5 ps with the SDC read before extraction and -3.2 ps with the SDC
  read again after it, as the ECO does (run 39), so the ECO now repairs against a reading more
  pessimistic than sign-off's, where in run 35 it was more optimistic; why the two readings differ
  by 13.7 ps was not traced.
- The grade's slice carries 18.23% SLVT and its top 16.74% (revision B: 0.77% and 0%), from the
  repairs on global routes and in the ECOs. Its power at 1.20 GHz is 18.23 mW per slice against
  revision B's 17.10 mW at 1.10 GHz, and 163.1 mW for the top with its slices against 152.4 mW
  (sign-off's power check, run 40).
- The testbench drives fab_clk at a fixed 2,500 ps. At 833 ps three geo_clk cycles are 2,499 ps, so
  the phase between the clocks moves only 1 ps per fab_clk cycle and a short bridge or reset test
  sees nearly one phase (design review GR-5). The runs that cross the bridge at 833 ps are
  ``registers`` and ``resets`` in ``make fast-bench`` (geo_clk at 833 ps, both pass), with that
  drift. At which period sign-off's own bench runs drove geo_clk was not read from its logs.
- The grade's early constraint check (``make signoff-early-fast``) was not in CI at release 1.1,
  where CI took about 28 minutes on this machine (34 minutes in the rehearsal on d02a3b4, beside run
  40). Since 7cc5246 CI runs the check on the grade's placed slice. The grade's top is still not
  checked there, because it needs the grade's slice built to its views first.
- The grade's RTL patch selects the credit sums with nested conditionals, so an unknown
  ``e_rep_credit`` makes unknown only the bits in which the sums differ, where revision B's adder
  made all of them unknown (design review GC-1). The four-state check ties the pins to 0 and does
  not see it.

Revisions A and B:

- The top's global route leaves 2 gcell edges short of tracks, both vertical edges into the seventh
  slice's pin row at the corridor (``signoff/pending``, ``groute_overflow``). Three placements moved
  such single edges of slice pin access around without removing them. The detailed router clears
  them, and the stage fails on any marker.
- ECO A is built as a term that clears the small test when ``CONSERVATIVE`` is set, since a box
  widened by half a texel on each side always holds a sample centre (specification, section Revision
  B). It is not the literal widening on the multiply-to-compare path, and costs a few gates rather
  than about 60. The two differ only for a box with tmin > tmax, which the top never forms (design
  review EB-1, covered by text and the slice's own assertion, not by a slice-level run of that
  case).
- The two cases behind design review EB-4 (a beat with ``w_tri_en`` = 00 that carries the apply or
  closes a batch) are forbidden at the interface and flagged by the testbench, but the slice still
  mishandles them if they occur. The assertion's bad input (``make bench-tri-en-bad``) is not in CI,
  because it needs its own build of the top's testbench, and one file of that build (a single 75 MB
  function, which ``--output-split`` does not divide) took over 28 minutes to compile on a loaded
  machine.
- The testbench checks ECO B's ``w_ready`` release only within a window, exactly only for batches
  with nothing to replay, because the release edge follows ``rp_lastrd`` inside the top.
- The mutant survivors (slice 23, top 4, 27, 106 and 111 in revision A's numbering) are judged
  unreachable by reasoning; their own proofs (``make proof-mutants``) stayed undecided after 25
  minutes each (run 13). The top's missed branch (the bridge's wait for a low request) stays listed.
- The testbench still accepts either cost in one case of the replay hand-over, which the
  specification now derives (section Replay costs).
- The top's timing models leave out the path exceptions that use ``-to`` or ``-through``, so the
  bridge's arcs between fab_clk and geo_clk read tighter than the block's own timing (integration
  notes, section Hand-off views). No parent has routed to the top's abstract pins yet.
- The figures rest on the SRAM's typical-only timing view and have no SRAM layout, so they are
  estimates where SRAM paths bind.
- Placed cells come to about 239,000 against the planned 208,000, because of the cells that the
  layout flow adds after synthesis (specification, section Size). Nothing was padded or cut.
