Run 04: top zones, spine midpoint and the corridor's load
=========================================================

Run 03 left the top 40,771 tracks short at global route, with the reported hot spots at capacity 0
over the slices. We grouped the corridor's nets by function (``flow/scu_top/corridor.tcl``) and
counted where the top's own cells sat. No cell stood in a column gap or over a slice. The
corridor, planned for the spine registers, merges and repeaters, held 10,507 of the top's 24,000
cells: 5,770 repair buffers, 3,278 cells of unnamed logic and the registers of batch control,
the replay sequencer, the top registers, the bridge and the visibility assembler. The hot spots
belong to nets whose two ends are both in the corridor (for example ``net9251`` from
``max_length9255`` at x = 150 um to ``remap10855`` at x = 217 um), so the router pushed them
over the slices because the corridor was full. They are a symptom of the corridor's load, not of
cells placed in the gaps.

.. code-block:: text

   cells in corridor: 10507 (repair buffers 5770, u_batch_ctrl 105, u_replay_seq 109, u_spine 567,
       u_top_regs 105, u_vis_assembler 127, ..., unnamed logic 3278)
   busiest at x = 243.5 um, by function:
     box bus 303, read-back 102, register bus 78, replay 59, control 53, replay control 15,
     resets 6, pass bits 4

The spine's midpoint registers were also free to sit anywhere between the launch register and the
third column, since the wire length is the same there. Where they sat west of a probe line, both
the bus into them and the bus out of them crossed it, which is why read-back and register bus
counted more than their width.

Fix
---

``flow/scu_top/regions.tcl`` now places the top's logic by query before the first spread:

* the registers of each zone, and the logic in front of them, in a region over the west or east
  zone (logic that two zones share, and the column merges behind the slices' outputs, stay free)
* the spine's box, register bus, pass, read-back and replay registers in a region 37.7 um wide at
  the midpoint between the second and third columns
* repair and port buffers join the region they stand in before each legalization, because the
  legalizer keeps every other cell out of a region

The first try kept the replay sequencer in the east zone, as the plan has it. Its interface with
batch control has no register (``head_pop``, ``eob_sent`` and ``eob_bank`` are combinational), so
``u_replay_seq.read_ptr`` to ``u_batch_ctrl.bank_state`` then missed by 1,012 ps across the die.
The committed flow places the sequencer in the west zone with batch control. Its east outputs and
the credit return then cross the whole die instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - sequencer east
     - sequencer west (committed)
   * - cells in the corridor
     - 10,507
     - 5,290
     - 5,141
   * - corridor nets at the busiest x
     - 620
     - 664
     - 666
   * - overflow (tracks)
     - 40,771
     - 36,440
     - 26,461
   * - placed WNS / TNS (ps)
     - -58.5 / -4,860
     - -1,011.7 / -150,279
     - -379.8 / -22,298
   * - global-route WNS (ps)
     - -286.9
     - -1,492.8
     - -625.7

.. image:: pictures/04_top_groute_before.png
.. image:: pictures/04_top_groute_after.png

The pictures show run 03 and the committed flow, with gcell edges short of tracks in red.

Placed timing
-------------

The ``w_valid`` paths into batch control now meet. The worst of them ends at
``u_top_regs.batches[27]`` with +33.0 ps, through eight cells (NAND2, five OR2, NOR2, OA211).
In run 03 the path into ``u_batch_ctrl.bank_state[0][0]`` missed by 58.5 ps, of which about
215 ps was six repeaters, because the bank states had been placed in the corridor. Its logic is
five cells deep after the input buffer (two AND2, AO331, INV, AO33), so it needs no RTL change
once batch control stays at the west edge.

The worst paths now are:

.. code-block:: text

   e_rep_idx[5] (output)                         517.0  896.8  -379.8
   u_replay_seq.credits[5] from e_rep_credit[1]  842.2 1170.6  -328.4
   u_vis_assembler.assembled_vis[1]              839.8  946.4  -106.6

The first two follow from the sequencer's place, 480 um from its ports. They close only when the
sequencer can sit in the east zone, which needs a register on each side of its interface with
batch control.

Corridor capacity
-----------------

The busiest x still carries 666 nets (box bus 285, replay 115, read-back 99, replay control 58,
control 58, register bus 43). Across the 11.88 um corridor, in 0.57 um gcells, the router offers
304 tracks on M2, 247 on M4 and 185 on M6, 736 in all. The M6 straps take about 10 of them and the
M2 rails of the corridor's 36 rows another 36, which leaves about 690, and the corridor's own
5,100 cells use much of M2 for their pins. The corridor does not fit at this load.

Narrowing the register bus to 8 bits (a 32-bit word in four beats) would save 24 write-data nets
and, since both the near and the far read-back buses cross the first two columns, 48 read-back
nets at the busiest x, 72 in all. Registering the near read-back merge at the midpoint too, so that
only one read-back bus runs west, would save another 32.

Not checked
-----------

Detailed routing, DRC and the clock tree were not run, and hold is with an ideal clock. The
regions were judged with the slice's placed views, whose timing rests on the SRAM's typical view,
so the figures are estimates.
