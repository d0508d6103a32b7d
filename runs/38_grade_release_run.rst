Run 38: release 1.1, the grade from a clean checkout of b28359b
================================================================

``make signoff-fast THREADS=8 FAST_SIGNOFF=--record`` ran from a clean checkout of b28359b into an
empty build folder. It rebuilt revisions A and B for the grade's frozen start and both levels of
the grade, made the grade's two sign-off runs one after the other with ``--record``, and ran the own
checks on the grade. Revisions A and B came out with run 18's four final DEFs, the grade's slice
with run 22's and the grade's top with run 37's:

.. code-block:: text

   scu_slice       ad53841f13792f6e...   revb scu_slice   1048b2a988cf93a9...
   scu_top         41edad21f8b80da6...   revb scu_top     2a88e118cc0e88bc...
   fast scu_slice  acc8618fad90b047...   fast scu_top     9284d1bb02687666...

.. code-block:: text

   SIGNOFF PASS scu_slice_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_top_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
   port_skew/func/SS/geo_clk  0.024332 ns (at most 0.04165), u_spine.mid_rp_idx[13]$_DFF_P_/CLK at 0.5442, mean 0.5198
   port_skew/func/TT/geo_clk  0.027904 ns (at most 0.04165), u_replay_seq.e_rep_valid[0]$_SDFF_PP0_/CLK at 0.389, mean 0.3611
   port_skew/func/FF/geo_clk  0.033951 ns (at most 0.04165), u_replay_seq.e_rep_valid[0]$_SDFF_PP0_/CLK at 0.3055, mean 0.2715

.. list-table:: Sign-off figures of the grade against revision B (run 18)
   :header-rows: 1

   * - figure
     - slice B
     - slice grade
     - top B
     - top grade
   * - period
     - 909 ps
     - 833 ps
     - 909 ps
     - 833 ps
   * - setup WNS at SS
     - +17.7
     - +23.2
     - +19.3
     - +10.6
   * - hold WNS
     - +9.2
     - +9.2
     - +3.5
     - +2.6
   * - cells after synthesis
     - 23,078
     - 23,971
     - 15,920
     - 15,878
   * - cell area (um2)
     - 3,698
     - 3,799
     - 3,597
     - 3,595
   * - power (mW)
     - 17.10
     - 18.23
     - 152.4
     - 163.1

The own checks of the grade that had ended when this record was written:

.. code-block:: text

   PASS slvt scu_slice: 5127 of 28122 standard cells are SLVT (18.23%, at most 28%)
   PASS slvt scu_top: 4024 of 23636 standard cells are SLVT (17.02%, at most 28%)
   PASS outline scu_top: die 541.13 x 200.88 um, aspect ratio 2.69:1 (2.6 to 2.8, long side west to east)
   PASS ir_sum VDD: slice 0.283% + top 2.183% = 2.466% (at most 3%)
   PASS ir_sum VSS: slice 0.377% + top 1.725% = 2.102% (at most 3%)

Its flat timing, clock tree, scan shift and four-state checks had not ended when this record was
first written; their results are in run 39's record (all pass but the clock tree check at FF,
44.6 ps). The last flat timing
reading of the grade is run 34's (-21.0 ps in the functional mode at SS on the scan feedthroughs,
``signoff/pending``); the top of run 38 differs from run 34's only by its ECO.

``signoff run --release`` on both grade configurations, on run 38's build with the specification's
lock beside the checkout (each with its own ``--out``):

.. code-block:: text

   SIGNOFF PASS scu_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults    (37 min 46 s, 5.0 GB)
   SIGNOFF PASS scu_top_fast: 31 passed; not applicable: antenna, rebuilt, faults           (56 min 16 s, 9.2 GB)

``make handoff`` on the same build wrote 52 views under ``build/handoff`` (``reva``, ``revb`` and
``fast``) with their manifest in 5 min, and every hand-off SDC read back within 0.1 ps of its
level's final report, the grade's among them:

.. code-block:: text

   PASS handoff_sdc build/fast/scu_slice func: setup +16.052 ps (SS +16.052, report +16.1), hold +9.129 ps (FF +9.129, report +9.1), 12 figures within 0.1 ps
   PASS handoff_sdc build/fast/scu_slice shift: setup +6605.825 ps (SS +6605.825, report +6605.8), hold +9.129 ps (FF +9.129, report +9.1), 12 figures within 0.1 ps
   PASS handoff_sdc build/fast/scu_top func: setup +10.478 ps (SS +10.478, report +10.5), hold +10.210 ps (FF +10.210, report +10.2), 11 figures within 0.1 ps
   PASS handoff_sdc build/fast/scu_top shift: setup +237.866 ps (SS +237.866, report +237.9), hold +2.678 ps (FF +2.678, report +2.7), 11 figures within 0.1 ps

A first ``make handoff`` started with four threads rewrote three content stamps of revision A's
slice (the thread count is part of them) before it was stopped; the run with eight threads then
redid revision A's and B's stages from synthesis, and they came out with the same four DEFs as
above. The sign-off runs of the grade had passed their frozen checks before that.

The make run had not ended when this record was written: from its start to the top's verdict it took 1 h 47 min on eight threads, beside a CI run, the two ``--release`` runs and ``make handoff``. The
picture below is drawn from this run's top GDS by ``scripts/gds_picture.py`` (M2 to M6, the SRAMs
as boxes).

.. image:: pictures/38_top_fast_routed.png
   :width: 600
   :alt: the grade's top routed, from run 38's GDS
