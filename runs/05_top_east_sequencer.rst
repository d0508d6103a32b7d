Run 05: top with the replay sequencer in the east zone
======================================================

The RTL now registers every signal between the west and east zones and chains the spine's
read-back and replay buses through one midpoint register each, so the replay sequencer could move
to the east zone. We renamed the region patterns in ``flow/scu_top/regions.tcl`` to the new
registers and made every name fail the run when it matches no cell. The first run on the new
netlist (baseline below) placed and routed, but left 5,670 tracks of overflow and 449 endpoints
short at placement, 441 of them from ``geo_rst_n``.

Scan order
----------

The corridor count by function showed about 60 nets of "control" at every probe line, and they
were scan connections. Chain 18 takes the easternmost third of the top's geo_clk flops, which is
the east zone and the 449 midpoint registers. The chain was ordered as one area, by height, so it
hopped between the midpoint and the east zone for every flop in the corridor's rows:

.. code-block:: text

   control net32586: {u_spine.far_box[134] SI} {u_replay_seq.arrive_idx[1] QN} ...
   control net32589: {u_spine.far_box[195] SI} {u_replay_seq.arrive_idx[6] QN} ...
   control net33108: {u_spine.mid_rp_done[3] SI} {u_vis_assembler.assembled_vis[3] QN} ...

``flow/common/scan.tcl`` now splits a band where its flops are more than 40 um apart in x and
orders each place on its own, so the chain crosses the corridor twice. On the netlist of the
earlier slice views (placed rather than routed), this alone took the overflow from 6,359 to 99
tracks and the busiest point from 655 to 577 nets. The slice's chains have no such gap and come
out as before.

Reset
-----

``geo_rst_n`` is a synchronous reset that enters at the middle of the west edge with 410 ps of
its cycle gone, and it reaches gates in every zone. Three things in the flow were wrong and are
fixed:

* Its inverters were free cells and drifted to the middle of their loads, so the west loads also
  waited for a wire across the die. They are now fenced in the west zone, and every west reset
  load meets.
* Slew repair built one chain of buffers that served the west loads on its way east. Each net of
  the reset's inverter tree now gets a buffer among its east and its midpoint loads
  (``flow/scu_top/reset_tree.tcl``), so repair only drives a straight trunk.
* The second stage of the slice reset (``u_reset_pipe.reset_stage2``) sat in the west zone and
  missed the pins of columns 3 and 4 by up to 98.8 ps. It now sits in the midpoint region, and
  those pins meet.

The reset into the east zone still misses by about 165 ps, on 266 endpoints of the sequencer and
the assembler, and on one midpoint register. The path has two gates after the reset tree, so it
is not logic depth. The wire alone is the problem: the trunk covers the 480 um from the pin to the
east zone in about 400 ps with seven repeaters.

.. code-block:: text

                      410.0  410.0 v input external delay
     1    6.7   32.0   12.1  422.1 v geo_rst_n (in)
    11   17.2   19.9   13.8  493.9 v _18441_/Y (INVx13_ASAP7_75t_L)
     1   19.4   16.7   40.2  534.2 v load_slew29433/Y (BUFx12f_ASAP7_75t_L)
     6   15.5   18.1   44.6  841.4 v load_slew29439/Y (BUFx12f_ASAP7_75t_L)
     1    3.4   13.2   48.0  889.4 v reset_trunk26655/Y (BUFx6f_ASAP7_75t_L)
    24   19.0   23.0   27.2  970.6 v max_length29489/Y (BUFx12f_ASAP7_75t_L)
     1    1.2   12.3   25.1  995.7 v remap40108/Y (AND3x2_ASAP7_75t_L)
     1    1.3    9.4   21.9 1017.6 v remap40122/Y (AND2x4_ASAP7_75t_L)
                             852.8   data required time

No placement can close this, so it needs a design change. We propose to give the east zone and
the midpoint's reset registers a copy of ``geo_rst_n`` registered once at the midpoint. The east
zone then enters and leaves reset one cycle after the west zone, so the specification would have
to say that ``e_*`` valids fall one edge later and that the receiver returns no credit in the
first cycle after reset.

Other changes
-------------

* The east zone is held to the middle 100 um of its edge, beside its ports. Over the full height
  its logic spread out, and the credit counter (``e_rep_credit`` to ``u_replay_seq.credits``)
  missed by up to 118.6 ps in one run.
* Setup repair goes on with the paths within reach. Without it the repair took the clock as out
  of reach because of the reset, stopped early, and left the converters in ``u_front`` and the
  counters in ``u_top_regs`` short by up to 107 ps.

A midpoint region filled to 40% instead of half, and one shifted west to end at the third
column, both raised the overflow (182 and 111 tracks against 43 on the same netlist) and were
dropped. A lower placement density
(0.50) did not help either.

Results
-------

The baseline and the committed flow ran on the same netlist and slice views. Slack is at SS with
OCV and an ideal clock.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - baseline
     - committed flow
   * - global-route overflow (tracks)
     - 26,461
     - 5,670
     - 83
   * - corridor nets at the busiest x
     - 666
     - 642
     - 577
   * - placed WNS / TNS (ps)
     - -379.8 / -22,298
     - -119.6 / -26,839
     - -165.0 / -27,421
   * - placed endpoints that miss
     - -
     - 449 (441 reset)
     - 267 (all reset)
   * - placed worst slack without the reset (ps)
     - -
     - -63.8
     - +22.2
   * - placed hold (ps)
     - +18.5
     - +18.4
     - +18.4
   * - global-route WNS / TNS (ps)
     - -625.7
     - -172.0 / -33,148
     - -140.3 / -21,320

The busiest point carries box bus 314, read-back 96, replay 60, register bus 46, control 34,
replay control 17, resets 6 and pass bits 4. Read-back and replay count two to three times their
width because synthesis merges the OR chains of two columns into one gate per bit (``_27153_``
takes the read-back bit of slices 2 and 3 and ``mid_rdata``), which stands between the columns.
Keeping one OR gate per column, at the column's pins, would save about 90 nets there. The
remaining overflow lies at the east edge of the midpoint region, where the far box bus meets the
first pins of column 3, and at the west zone's edge of the corridor.

.. image:: pictures/05_top_placed.png
.. image:: pictures/05_top_groute_before.png
.. image:: pictures/05_top_groute_after.png

The first picture shows the placed top, the others the baseline and the committed flow after
global route, with gcell edges short of tracks in red.

Not checked
-----------

The flow stops at global route, so no repair runs on the routed estimate. There, 21 endpoints
besides the reset miss, the worst being ``u_spine.far_beat[6]`` into the ``bx_beat`` pins of
slices 4 and 5 (-52.1 ps), whose route passes the hot spot at the midpoint region. Detailed
routing, the clock tree, hold with a real clock and the FF corner were not run. The slice views
rest on the SRAM's typical view, so the figures are estimates. Small changes to the netlist or
the slice views moved the placed slack by up to 50 ps between runs of the same flow.
