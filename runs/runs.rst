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
