Run 20: revision B's layouts at 833 ps
======================================

Before any layout of the 1.20 GHz grade, revision B's final layouts of run 19's rebuild (the same
DEFs as run 18 by SHA-256) were timed under the grade's constraints. ``runs/20_grade_paths.tcl``
loads a level's final database and parasitics with the grade's functional SDC in the router's
timer at SS, lists every failing endpoint once with its worst path, and sorts them into classes by
startpoint and endpoint. The slice was timed with its spine budget of 450 ps, the top with the
slice's SS view of revision B. The flat reading is the own flat timing check with the grade's top
SDC on revision B's netlists and parasitics. The script ran by hand in a session of the router,
one level at a time on four threads; its command line stands in ``tools/README.rst`` (section Steps).

Slice
-----

.. code-block:: text

   worst setup at SS, geo_clk 833 ps
   worst slack max -64.0
   tns max -8535.3
   class                        worst ps  endpoints  worst path
   SRAM read                         met          0
   SRAM write and address            met          0
   input port                      -22.9          4  geo_rst_n -> u_regs.u_active_gate.u_icg/ENA
   output port                       met          0
   registers into the lanes        -45.6          1  u_regs.active[5][3]$_SDFFE_PP0P_/QN -> u_cull.g_lane[1].region_s1$_DFF_P_/D
   multiply to compare             -64.0        174  u_cull.scale_y_s1[10]$_DFF_P_/QN -> u_cull.g_lane[0].u_ymax.texel[11]$_DFF_P_/D
   replay reader                   -11.2          2  u_reader.pending[136]$_SDFFE_PP0P_/QN -> u_reader.pending[97]$_SDFFE_PP0P_/D
   bitmask writer                    met          0
   registers                       -61.6          5  cf_addr_s0[3]$_DFF_P_/QN -> u_regs.read_data[1]$_SDFF_PP0_/D
   other                           -35.0          3  valid_s0[0]$_SDFF_PP0_/QN -> u_cull.g_lane[0].region_s1$_DFF_P_/D

The lanes' multiply-to-compare paths are the class that binds: 174 endpoints, all of the texel
registers of the four range tests. Their worst path starts at a scaled coordinate, runs through the
full adders of the texel multiplier and ends at the texel register, and the clock reaches its
launch flop 35 ps later than its capture flop (source latency 266 ps against 204 ps with the
derates). The register read mux and the reset into the clock gates follow.

Top
---

.. code-block:: text

   worst setup at SS, geo_clk 833 ps
   worst slack max -56.3
   tns max -1689.5
   class                        worst ps  endpoints  worst path
   e_rep_credit input              -56.3          6  e_rep_credit[0] -> u_replay_seq.credits[2]$_SDFF_PP0_/D
   w_ready release                 -26.3          1  w_valid -> u_batch_ctrl.w_ready$_SDFF_PP0_/D
   west input ports                -50.7         42  w_last -> u_top_regs.batches[29]$_SDFF_PP0_/D
   AHB-Lite ports                    met          0
   other input ports               -16.9          3  scan_in[11] -> gen_slice[4].u_slice/scan_in[3]
   output ports                    -46.6          5  gen_slice[5].u_slice/scan_out[2] -> scan_out[10]
   into the slices                   met          0
   out of the slices                 met          0
   spine                             met          0
   replay sequencer                  met          0
   visibility assembler              met          0
   batch control                     met          0
   front                           -38.1         25  u_front.g_convert[10].u_convert.out_floor[1]$_DFF_P_/QN -> u_front.bx_box[200]$_DFF_P_/D

At the top every port class misses, and only the front's conversion misses inside. A port path
starts from the reference register's late clock (615 ps) and is captured on its own register's early
clock (529 ps), and the timer credits no common part of the two, so about 86 ps of every port path
goes to the clock tree's insertion and its derates. The credit input also carries four hold buffers
(113 ps) in front of ``credits[2]``, which the min budget of 0 ps asked for at 909 ps while setup
had room. ``w_ready``'s release term misses by 26 ps in the router's timer.

Flat timing across the boundary
-------------------------------

.. code-block:: text

   FAIL flat_timing func SS: setup -63.9 ps (1536 endpoints, TNS -67960.2 ps), hold +27.9 ps
   Worst setup paths into the slices
       59.4 ps  u_reset_pipe.reset_stage2$_DFF_P_/QN -> gen_slice[0].u_slice/u_reader.u_replay_gate.u_icg/ENA
       70.1 ps  u_front.bx_box[287]$_DFF_P_/QN -> gen_slice[3].u_slice/box_s0[287]$_DFF_P_/D
   Worst setup paths out of the slices
      118.9 ps  gen_slice[7].u_slice/u_regs.read_data[0]$_SDFF_PP0_/QN -> u_spine.mid_rdata[0]$_DFF_P_/D

The boundary keeps margin at 833 ps. The same two paths into a slice have -22.9 ps and +161.5 ps
in the slice's own timing with the 450 ps budget, so the top's part of them is 365 ps and 359 ps.
Out of the slices the top's part is 388 ps. The grade's slice SDC takes 400 ps for inputs and keeps
450 ps for outputs.

Classes, shortfalls and levers
------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - level
     - worst at 833 ps
     - lever
   * - multiply to compare
     - slice
     - -64.0
     - synthesis at 833 ps, the launch-capture skew of the SRAM-loaded leaves, SLVT
   * - register read mux, lanes' configuration
     - slice
     - -61.6, -45.6
     - synthesis at 833 ps
   * - reset into the slice's clock gates
     - slice
     - -22.9
     - the spine input budget re-derived from the top's wire
   * - replay reader
     - slice
     - -11.2
     - synthesis at 833 ps
   * - e_rep_credit input
     - top
     - -56.3
     - synthesis at 833 ps, hold buffers off the long path, SLVT
   * - west inputs and w_ready release
     - top
     - -50.7, -26.3
     - synthesis at 833 ps, sizing, SLVT
   * - scan ports in the functional mode
     - top
     - -46.6
     - scan port buffers beside their pins at placement
   * - front conversion
     - top
     - -38.1
     - synthesis at 833 ps
   * - clock tree (port paths)
     - top
     - about 86 ps of each port path
     - shorter insertion; none taken in this job
