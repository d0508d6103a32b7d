Run 40: release 1.1, the grade from a clean checkout of d02a3b4
================================================================

``make signoff-fast THREADS=8 FAST_SIGNOFF=--record`` ran from a clean checkout of d02a3b4 into an
empty build folder, with the specification's lock beside the checkout. It rebuilt revisions A and B
for the grade's frozen start and both levels of the grade, made the grade's two sign-off runs one
after the other with ``--record``, and ran every own check on the grade. Revisions A and B came out
with run 18's four final DEFs, the grade's slice with run 22's and the grade's top with run 39's:

.. code-block:: text

   scu_slice       ad53841f13792f6e...   revb scu_slice   1048b2a988cf93a9...
   scu_top         41edad21f8b80da6...   revb scu_top     2a88e118cc0e88bc...
   fast scu_slice  acc8618fad90b047...   fast scu_top     9987efb91bfcfce1...

So on the release commit ``make signoff`` redoes none of revision A's and B's stages in a build
folder that holds them, and from an empty one it reproduces their final DEFs by SHA-256, as here.

.. code-block:: text

   SIGNOFF PASS scu_slice_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu_top_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup/func/SS: 0.010344 ns (at least 0), w_valid to u_batch_ctrl.queue_count[1]$_SDFFE_PP0P_/D
   hold/func/FF: 0.002976 ns (at least 0), scan_in[14] to gen_slice[6].u_slice/scan_in[2]
   hold/shift/FF: 0.002648 ns (at least 0), hwdata[10] to u_ahb_slave.hold_wdata[10]$_DFFE_PP_/D
   port_skew/func/SS/geo_clk  0.024333 ns (at most 0.04165), u_spine.mid_rp_idx[13]$_DFF_P_/CLK at 0.5442, mean 0.5198
   port_skew/func/TT/geo_clk  0.0279 ns (at most 0.04165), u_replay_seq.e_rep_valid[0]$_SDFF_PP0_/CLK at 0.3891, mean 0.3612
   port_skew/func/FF/geo_clk  0.03395 ns (at most 0.04165), u_replay_seq.e_rep_valid[0]$_SDFF_PP0_/CLK at 0.3055, mean 0.2715

``--record`` changed four of the top's rows in ``runs/signoff.csv`` against run 38 (setup slack
0.010585 to 0.010344 ns, power 163.112 to 163.104 mW, cell area 3,594.98 to 3,584.41 um2, wire
length 352,818 to 352,452 um); the slice's rows did not change.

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
     - +10.3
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
     - 3,584
   * - power (mW)
     - 17.10
     - 18.23
     - 152.4
     - 163.1

The own checks of the grade, all in the same make run:

.. code-block:: text

   PASS slvt scu_slice: 5127 of 28122 standard cells are SLVT (18.23%, at most 28%)
   PASS slvt scu_top: 3939 of 23532 standard cells are SLVT (16.74%, at most 28%)
   PASS outline scu_top: die 541.13 x 200.88 um, aspect ratio 2.69:1 (2.6 to 2.8, long side west to east)
   PASS outline (8 slices in 2 rows, column gaps 11.56 um, corridor 11.88 um, slice view equal to its layout)
   PASS ir_sum VDD: slice 0.283% + top 2.182% = 2.465% (at most 3%)
   PASS ir_sum VSS: slice 0.377% + top 1.725% = 2.102% (at most 3%)
   PASS flat_timing func SS: setup +16.1 ps, hold +23.6 ps
   PASS flat_timing func FF: setup +154.4 ps, hold +9.1 ps
   PASS flat_timing shift SS: setup +245.6 ps, hold +23.6 ps
   PASS flat_timing shift FF: setup +522.9 ps, hold +9.1 ps
   PASS clock_tree SS: slices and top ports spread 36.4 ps around their mean of 503.3 ps (at most 41.65 ps)
   PASS clock_tree FF: slices and top ports spread 40.7 ps around their mean of 296.1 ps (at most 41.65 ps)
   SCAN SHIFT PASS (slice: 4 chains of 703 flops; top: 20 chains, slices' netlists included)
   XCHECK PASS (RTL and final netlists of both levels)

The make run took 1 h 55 min 51 s on eight threads, with 9.4 GB for the largest process, beside two
CI rehearsals (29 and 34 minutes) and, for its last 32 minutes, the two ``--release`` runs.

``signoff run --release`` on both grade configurations, on run 40's build with the specification's
lock beside the checkout, each with its own ``--out``, side by side:

.. code-block:: text

   SIGNOFF PASS scu_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults    (37 min 25 s, 5.0 GB)
   SIGNOFF PASS scu_top_fast: 31 passed; not applicable: antenna, rebuilt, faults           (46 min 40 s, 9.2 GB)

``make handoff`` on the same build wrote the 52 views under ``build/handoff`` (``reva``, ``revb``
and ``fast``) with their manifest in 4 min (``runs/excerpts/handoff_manifest.txt``), and every
hand-off SDC read back within 0.1 ps of its level's final report. The grade's four:

.. code-block:: text

   PASS handoff_sdc build/fast/scu_slice func: setup +16.052 ps (SS +16.052, report +16.1), hold +9.129 ps (FF +9.129, report +9.1), 12 figures within 0.1 ps
   PASS handoff_sdc build/fast/scu_slice shift: setup +6605.825 ps (SS +6605.825, report +6605.8), hold +9.129 ps (FF +9.129, report +9.1), 12 figures within 0.1 ps
   PASS handoff_sdc build/fast/scu_top func: setup +23.729 ps (SS +23.729, report +23.7), hold -1.953 ps (FF -1.953, report -2.0), 11 figures within 0.1 ps
   PASS handoff_sdc build/fast/scu_top shift: setup +237.880 ps (SS +237.880, report +237.9), hold -1.953 ps (FF -1.953, report -2.0), 11 figures within 0.1 ps

The top's final report and its hand-off SDC read -2.0 ps of hold at FF on the scan feedthrough into
slice 6 (``gen_slice[6].u_slice/scan_in[2]``), against the slice's timing view, where sign-off reads
+3.0 ps on the same path (``hold/func/FF``, from ``scan_in[14]``) and the flat timing check, with the
slice's netlist, at least +9.1 ps. Run 38's final report read +10.2 ps there, before the ECO took the
feedthroughs' hold buffers out; the ECO's hold repair aims 3 ps past its own reading, which stands
at least 5 ps from the final report's on this path. That reading of the hand-off views is open (README,
section Closed and open).

The picture below, also at the head of the README, is drawn from this run's top GDS by
``scripts/gds_picture.py`` (M2 to M6, the SRAMs
as boxes).

.. image:: pictures/40_top_fast_routed.png
   :width: 600
   :alt: the grade's top routed, from run 40's GDS
