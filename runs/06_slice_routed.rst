Run 06: slice from the clock tree to GDS and sign-off
====================================================

The placed slice of run 02 was taken through the clock tree, routing and the final views, and signed off
whole. The tree builder balanced the 2,846 flops with the SRAM clock pins taken off the net. Each SRAM
was then hung on the net ahead of the leaf buffer nearest its clock pin, so it sees the clock about one
buffer earlier than the flops around it, which eases the 50 ps of hold that its inputs need. Clock wires
were estimated with M5's resistance, and the SDC was read again with the tree built so that the port
budgets count from the mean register arrival. Setup and hold were repaired with SS and FF loaded in
one session. Global routing on M2-M6 ended with no overflow, and the detailed route was clean by its
sixth pass.

Two things were changed on the way. In the first try each SRAM clock landed on the nearest leaf net,
which was a clock gate's output, so the search now walks only buffers and inverters from ``geo_clk``.
The first routed layout then met timing with +23.3 ps at SS, but the path from lane 0's texel register
into ``pass_s3`` had only +31.8 ps, where the plan keeps 60 ps for ECO A. The clock tree and route
stages now put 60 ps of extra setup uncertainty on the pass registers' clock pins while they repair
(the flow's own margin, not part of the SDC). That took both lanes well past the margin for 4.5 ps of
worst slack elsewhere.

.. code-block:: text

   [INFO CTS-0901]  Latency 273.0 - 276.3 ps, skew 3.2 ps, largest slew at a register 37.9 ps, wire 4855 um
   u_cull.g_lane[0].pass_s3$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1102.48 1070.63   31.85 (MET)   (first route)
   u_cull.g_lane[0].pass_s3$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1104.01  986.02  118.00 (MET)   (final)
   [INFO GRT-9038] Overflow of the first routes: 19 tracks on 17 gcell edges, 17 edges short of tracks.
   [INFO DRT-9905] check_wiring: 0 faults.

.. list-table:: Slice results at each step (sign-off figures where sign-off ran)
   :header-rows: 1

   * - figure
     - placed (run 02)
     - first route
     - final
   * - setup WNS at SS
     - +24.4 ps, ideal clock
     - +23.3 ps
     - +18.7 ps
   * - hold WNS
     - +19.9 ps, ideal clock
     - +9.6 ps at FF
     - +11.5 ps at FF
   * - ECO A path (into ``pass_s3``) at SS, the flow's extraction
     - -
     - +31.8 ps
     - +118.0 ps
   * - global route overflow
     - -
     - 0
     - 0
   * - router markers, DRC markers beyond a stock block's
     - -
     - 0, 0
     - 0, 0
   * - static IR drop (limit 0.6%)
     - -
     - 0.35%
     - 0.33%
   * - power at TT
     - -
     - 17.29 mW
     - 17.30 mW
   * - cell and macro area
     - 5,006 um2
     - -
     - 5,188 um2 (49.8% of the core)

.. list-table:: Final slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +18.7
     - +179.9
     - +241.7
     - +31.7
     - +18.9
     - +11.5
   * - shift
     - +6,613
     - +6,721
     - +6,783
     - +31.7
     - +18.9
     - +11.5

The whole sign-off ended open on one item, the testbench's mutant score:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 141 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  ir           2 of 2 items passed, 836 s
   OPEN  mutants      1 of 2 items passed, 629 s
   SIGNOFF OPEN scu_slice (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The routed slice from its GDS, M2 (light blue) to M6 (red), with the SRAMs in outline at the north edge:

.. image:: pictures/06_slice_routed.png

The clock skew was 34 ps and the skew of the port registers 26 ps, with 26.8 ps of clock slew at TT.
Hold repair added 1,307 buffers after the tree and 253 on global routes. Sign-off's structure check
also asked for the register bus's top byte (``cf_wdata[31:24]``), which no slice register reads, to be
listed as unread.

Some things were not checked in full. The mutant score is 83.3% (25 of 30) against 85%, with survivors
in the register read-back, the bitmask writer and the replay reader's start search. The RTL comparison
rests 176 of 8,754 compare points on random cycles, not a proof. The DRC deck ran on 36 of the die's
120 windows. The SRAMs have no layout (LVS and DRC take them as their LEF pins) and only a typical
timing view, so their paths and power are estimates. The ECO A slack above comes from the flow's own
extraction, since sign-off reports only the worst paths. The timing views for the top were written from
the final database, one corner a session, and were not yet read back at the top.
