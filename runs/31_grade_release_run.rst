Run 31: the grade's run from a clean checkout
=============================================

``make signoff-fast THREADS=8 FAST_SIGNOFF=--record`` ran from a clean checkout of a372bb4 into an
empty build folder. It synthesized and laid out both levels of the grade, rebuilt revisions A and B
for the grade's frozen start, made the grade's two sign-off runs with ``--record`` (the grade's
final figures had no row in ``runs/signoff.csv``) and ran the own checks on the grade.

The grade's layouts are those of runs 22 and 27/28, stage for stage (the same slack at every
stage), and revisions A's and B's four final DEFs equal run 18's by SHA-256:

.. code-block:: text

   scu_slice       ad53841f13792f6e...   revb scu_slice   1048b2a988cf93a9...
   scu_top         41edad21f8b80da6...   revb scu_top     2a88e118cc0e88bc...
   fast scu_slice  acc8618fad90b047...   fast scu_top     09664ccd8f4b0106...

This commit's ``signoff-fast`` ran the two sign-off runs side by side. That was a mistake: the top's
``levels`` check needs the slice's own run to have judged the slice's GDS, and the top's power
counts each slice with that run's figure, so the top's run failed ``levels`` and counted the slices
as 0 mW. The make target runs them one after the other again (d826464), and the top's sign-off run
was made again on the same build once the slice's had ended.

.. code-block:: text

   SIGNOFF PASS scu_slice_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL scu_top_fast (not signed off): 28 passed; failed: clocks, levels; not applicable: antenna, rebuilt, faults, record
   fail port_skew/func/TT/geo_clk: 0.049121 ns (at most 0.04165), u_replay_seq.credits[3]$_SDFF_PP0_/CLK at 0.4265, mean 0.3774; 75 of 763 port registers over
   fail port_skew/func/FF/geo_clk: 0.05849 ns (at most 0.04165), u_replay_seq.credits[3]$_SDFF_PP0_/CLK at 0.3435, mean 0.285; 75 of 763 port registers over
   fail scu_slice: no run of its own has judged this GDS; see 'signoff help levels'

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
     - +3.5
   * - hold WNS
     - +9.2
     - +9.2
     - +3.5
     - +3.8
   * - cells after synthesis
     - 23,078
     - 23,971
     - 15,920
     - 15,878
   * - cell area (um2)
     - 3,698
     - 3,799
     - 3,597
     - 3,435
   * - power (mW)
     - 17.10
     - 18.23
     - 152.4
     - 162.2

The port skew at TT and FF is the one timing miss that sign-off finds. The east zone's clock branch
was levelled with the west zone at SS, where it passes, and its 75 port registers come 49 ps (TT) and
58 ps (FF) after the mean of the port registers, against 41.65 ps. It is listed in
``signoff/pending``. The own checks on the grade:

.. code-block:: text

   PASS slvt scu_slice: 5127 of 28122 standard cells are SLVT (18.23%, at most 28%)
   PASS slvt scu_top: 2319 of 23652 standard cells are SLVT (9.80%, at most 28%)
   PASS outline scu_top: die 541.13 x 200.88 um, aspect ratio 2.69:1 (2.6 to 2.8, long side west to east)
   FAIL flat_timing func SS: setup -24.5 ps (25 endpoints, TNS -408.2 ps), hold +23.6 ps
   PASS flat_timing func FF: setup +127.0 ps, hold +9.1 ps
   PASS flat_timing shift SS: setup +406.9 ps, hold +23.6 ps
   PASS flat_timing shift FF: setup +582.8 ps, hold +9.1 ps

The IR sum of this run read the top's first report, whose power left out the slices, so its figure
(1.412% on VDD) is not the grade's and is not quoted.

The top's sign-off run on the same build, after the slice's (``signoff run signoff/scu_top_fast.toml
--record``, with the port skew row in ``signoff/pending``):

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 1191 s
   SIGNOFF OPEN scu_top_fast (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record

The own clock tree check, with the grade's period, passed at SS and failed at FF, and the scan shift
check passed at both levels. The four-state check had not ended when this record was written.

.. code-block:: text

   PASS clock_tree SS: slices and top ports spread 32.0 ps around their mean of 561.3 ps (at most 41.65 ps)
   FAIL clock_tree FF: slices and top ports spread 61.0 ps around their mean of 322.1 ps (at most 41.65 ps)

The make run took 1 h 33 min 50 s on eight threads, on a machine shared with a CI run, and its
largest process held 9.1 GB.
