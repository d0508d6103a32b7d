Run 19: release 1.0 rebuilt on a new machine
============================================

``make signoff`` ran again from a clean checkout of 5440e0a into an empty build folder on eight
threads, on a machine that had never built the project. Since ea03516 (run 18) only the README, the
runs record and ``tools/README.rst`` changed, so this run repeats release 1.0 from the committed
files alone.

.. code-block:: text

   SIGNOFF PASS scu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS scu_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scu_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:02:19
   Maximum resident set size (kbytes): 9542284
   Exit status: 0

Every own check passed on both revisions with the figures of run 18 (flat timing +12.1 ps func
setup at SS, hold +11.0 ps in revision A and +9.1 ps in revision B at FF, clock spread 31.0 ps at
SS and 28.4 ps at FF, IR drop together 2.025% on VDD and 1.644% on VSS, every scan chain shifted
with no mismatch, no unknown control output after reset).

``make handoff`` then wrote the 52 views, and their SHA-256 sums were compared with the manifest of
run 18 (``runs/excerpts/handoff_manifest.txt``). 48 are equal, among them every DEF, database,
netlist, SPEF, Liberty view and LEF of both levels and revisions. The four GDS files have the same
sizes and other sums, because a GDS carries the time it was written in its library and structure
headers (here 2026-12-23 20:50:10 in the slice's library header).

The run shared the 15 cores with a CI run, a testbench build and a whole sign-off run of the
top (below), so it took longer than run 18.

The top's recorded figures
--------------------------

The ``scu_top`` rows of ``runs/signoff.csv`` still held run 10's top. The ``record`` check had
passed on run 14's top because its slacks lie within 2% of the period and its other figures within
2% of run 10's. A whole sign-off run of the top with ``--record`` on this build (SIGNOFF PASS)
renewed them:

.. list-table::
   :header-rows: 1

   * - figure
     - recorded (run 10)
     - renewed (run 14's top, this build)
   * - setup slack at SS
     - +11.1 ps
     - +21.1 ps
   * - hold slack
     - +3.2 ps
     - +3.5 ps
   * - cell area
     - 3,531.6 um2
     - 3,597.2 um2
   * - power
     - 152.1 mW
     - 152.4 mW
   * - wire length
     - 350,534 um
     - 350,089 um

Not run here: ``signoff run --release`` (run 18 ran it on the same layouts), the protocol models,
the four-state testbench runs and the mutant proofs.
