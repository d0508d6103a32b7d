Integration notes
=================

The cull unit is delivered as one hard macro, ``scu_top``, that abuts the primitive assembler on its west edge and the shadow setup unit on its east edge. Inside it the eight ``scu_slice`` instances are hardened once and placed as copies. This page lists what the block expects from its neighbours. Port and register details are in `Interface`.

Clocks
------

``geo_clk`` runs at 1.10 GHz (909 ps) and enters at the middle of the west edge. It is the clock of every port except AHB-Lite. Port budgets count from the mean arrival of geo_clk at the block's registers: 410 ps on ``w_*`` in each direction and 365 ps on ``e_*`` and ``e_rep_credit``. The neighbours' registers must therefore sit on a tree that is balanced to the block's mean insertion delay, which the timing views state.

``fab_clk`` runs at 400 MHz and is asynchronous to geo_clk. It enters on the south edge within the west zone, next to the AHB-Lite pins, and clocks only the AHB-Lite slave and its side of the register bridge. The AHB-Lite budget is 1.25 ns each way.

In scan shift mode every clock runs at 100 MHz and ``scan_en`` is 1.

Timing views
------------

The port budgets count from the mean arrival of geo_clk over all of the block's registers, and 85% of them sit in the slices. When the block is integrated, the flat reading with every slice copy's netlist and parasitics therefore binds, whether the block is timed flat or by timing views made from that reading. The top's own sign-off leaves the slices out of the mean and reads 10.9 ps more setup slack at SS on the worst input path (+11.1 ps against +0.1 ps on ``e_rep_credit``, run 12 of the runs record).

Resets
------

``geo_rst_n`` and ``fab_rst_n`` are active low and synchronous to their own clocks, so the chip's reset controller must release each of them in step with its clock. ``geo_rst_n`` must stay low for at least 16 geo_clk cycles and ``fab_rst_n`` for at least 4 fab_clk cycles. Either may be asserted alone (see `Interface`, section Resets alone). ``fab_rst_n`` is the AHB-Lite bus reset (HRESETn), so it must reset the bus master too. The shadow setup unit's replay receiver must be reset together with ``geo_rst_n``, because the block's credit counter restarts at 0, and must return its initial credits no earlier than the second edge at which ``geo_rst_n`` is high again. ``geo_rst_n`` enters at the middle of the south edge.

Replay link
-----------

The receiver of ``e_rep_*`` owns the credits. After reset it returns one credit on ``e_rep_credit`` for each free entry of its buffer, at most 32 in all, and then one for each entry that it frees. Each transfer, survivors or end-of-batch, uses one entry. Up to two credits can be returned in a cycle. The block never sends without a credit, so a receiver that returns no credits stops the replay, and after two batches also the west input, since banks are only freed by the end-of-batch transfer.

Visibility output
-----------------

``e_vis_*`` has no back-pressure. The shadow setup unit must take a beat in every cycle that ``e_vis_valid`` is not 0. The vectors arrive exactly 11 cycles after the beat was taken on the west edge.

Pins and placement
------------------

The block is a rectangle of 541.13 x 200.88 um with its long side west to east. ``w_*`` pins are on the west edge, ``e_*`` pins on the east edge, and ``h*``, ``fab_clk`` and ``fab_rst_n`` on the south edge within the west 45 um. Scan ports are on the south edge. Signals route on M1 to M7 inside the block. M8 and M9 carry power.

Power feed
----------

The block has one supply (VDD, VSS). Its M8/M9 mesh must be fed from bumps at most 50 um apart on each rail. The static IR drop inside the block is held to 3% of the supply (0.6% inside a slice and 2.4% at the top), and the chip's own drop above the bumps comes on top of that. Each survivor SRAM counts 3 mW.

Software
--------

Registers change only at an apply point. Software writes the programmed sets of the slices, ``FINER_ENABLE`` of slice c equal to bit c - 1 of ``ENABLE``, and ``ENABLE`` itself, then writes 1 to ``APPLY`` and polls it until it reads 0 before the next set is written.

Hand-off views
--------------

``make handoff`` collects the views of both levels of revisions A and B, of the 1.20 GHz grade, of the grade's base with spare cells, of revision C and of revisions F, D and E. It builds whatever stage is missing first and puts one folder per level (``scu_slice/`` and ``scu_top/``) under ``build/handoff/reva/``, ``revb/``, ``fast/``, ``spares/``, ``revc/``, ``revf/``, ``revd/`` and ``reve/``. Revisions F, D and E are the ones for use (section Revisions F, D and E views). Every file is named after its level, for example ``build/handoff/revb/scu_top/scu_top_ff.lib``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - use
   * - GDS
     - ``LEVEL.gds``
     - merge into the parent's layout (the top's GDS holds the slices' own layouts)
   * - abstract LEF
     - ``LEVEL.lef``
     - placement and routing of the block at the parent
   * - Liberty per corner
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the parent's timing with the block as one cell
   * - netlist
     - ``LEVEL.v``
     - gate-level simulation and equivalence checks
   * - SPEF per corner
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the parent's flat timing with the block's netlist
   * - SDC per mode
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the block's constraints in functional and scan shift mode, each port budget against a named register clock pin
   * - routed database
     - ``LEVEL.odb``, ``LEVEL.def``
     - ECOs on the routed block

Each corner's Liberty model and SPEF come from a session of their own with only that corner's cell libraries loaded, because a session with several corners gives every model the slow corner's clock-to-output. The top's model at each corner is timed with the slice's model of the same corner and revision. The models are timed from the functional SDC without its ``set_driving_cell`` line, so that no input driver is counted into the arcs. Note that a timing model leaves out path exceptions that name ``-to`` or ``-through`` points, so the top's arcs between geo_clk and fab_clk are modelled without the 909 ps bounds of the register bridge and may read tighter than the block's own timing.

The PDK has one set of extraction rules, so the three SPEF files of a level hold the same extraction, and the corners differ in the Liberty models alone. The files are not byte for byte equal, though. In the hand-off run at commit 5a047ee, every net's total capacitance was the same in the three files and the same as in the final stage's SPEF, while up to 252 of the 1.1 to 1.7 million lines of a file came out with other node numbers or a different last digit between the sessions.

The corners can be told apart by their clock-to-output. At the smallest input slew and load, the late arcs of revision A's top read as follows in the same run (ps):

.. list-table::
   :header-rows: 1

   * - output
     - SS
     - TT
     - FF
   * - ``w_ready``
     - 810.0
     - 572.2
     - 436.5
   * - ``e_vis[0]``
     - 726.9
     - 508.1
     - 384.5
   * - ``hreadyout``
     - 477.5
     - 325.1
     - 237.6
   * - slice ``ps_pass[0]``
     - 428.5
     - 296.8
     - 223.3

These figures include the geo_clk insertion delay inside the block, which the port budgets count from.

The top's LEF has a pin for every port of its netlist (783, with VDD and VSS besides), and the slice's for every port of its own (392). Each abstract blocks every layer that its level uses over the whole outline, except for slots around the pins. The slice's are on M5 along its pin edge. The top's are on M4 along the west and east edges (653 pins) and on M5 along the south edge (130 pins), each cut back to the pins' depth and opened by 72 nm on both sides of a pin, so that a wire onto a pin keeps the layer's spacing to the blockage. The top's slots have been read back by the router (hand-off run at commit 07c9518) but not yet routed to from a parent.

``build/handoff/MANIFEST.txt`` lists one line per file: revision, level, view, size in bytes, SHA-256 and path. ``make handoff`` fails and writes no manifest when any of the 130 files is missing or empty. ``make handoff-check-bad`` runs the same check on a copy with ``revb/scu_top/scu_top_ff.lib`` removed, and succeeds only when the check fails and names that file.

Hand-off SDC
~~~~~~~~~~~~

The constraints in ``constraints/`` count every port budget from the mean clock arrival at the level's registers, which the sign-off SDC procedures (``/opt/signoff/sdc.tcl``) work out in the session that reads them. The parent has neither those procedures nor our session, so ``make handoff`` writes each mode's SDC out again from the level's final database. A router session loads the database with propagated clocks and reads the mode's constraints ahead of the parasitics, as the final stage does, and ``write_sdc`` writes them out. In the written file every port delay counts from the clock pin of one named register (``-reference_pin``), the register whose clock arrives nearest the mean at SS and FF, and no line sources a file. The stage fails if the file still calls the sign-off procedures or holds a port delay without a reference pin.

A parent reads ``LEVEL.func.sdc`` for functional timing and ``LEVEL.shift.sdc`` for scan shift, with ``LEVEL.v``, the SPEF and the Liberty of each corner, and at the top also the slice's models of the same corner. With the databases built at commit fd514b3 the reference registers are ``u_writer.word_map[106]`` in the slice and ``u_front.bx_box[10]`` (geo_clk) and ``u_ahb_slave.hrdata[0]`` (fab_clk) at the top. The ECOs leave the clock tree as it is, so revision B's files are byte for byte revision A's.

Each written file is then read back in a second session that has no database and no sign-off procedures, only the netlist, the SPEF, the kit's SS and FF libraries and the file itself. Its worst setup and hold slack and the worst slack of every path group (``in2reg``, ``reg2out``, the SRAM groups, each clock and the bridge's ``path delay``) must agree with the block's own report within 0.1 ps, or ``make handoff`` stops. ``make handoff-sdc`` writes and reads back the twenty files alone. The functional file is held to the final report (``logs/finish.log``, or ``logs/eco.log`` for revision B). The final stage times the functional mode alone, so the shift file is held to the writing session's report with the original constraints. We ran ``make handoff-sdc`` at commit d3d99e1 on those databases of both revisions. Every figure of both revisions agreed with its report within 0.005 ps, and revision A's read as follows:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - worst setup (ps)
     - worst hold (ps)
     - report (ps)
   * - ``scu_slice``
     - func
     - +12.024
     - +11.960
     - +12.0, +12.0
   * - ``scu_slice``
     - shift
     - +6601.269
     - +11.960
     - +6601.3, +12.0
   * - ``scu_top``
     - func
     - +20.310
     - +11.016
     - +20.3, +11.0
   * - ``scu_top``
     - shift
     - +283.347
     - +6.064
     - +283.3, +6.1

``make check-handoff-sdc-bad`` shows that the read-back fails on the slice's functional file with the budget of ``rp_idx[1]`` raised from 450 to 550 ps, where only ``reg2out`` setup moves and the worst slack stays at +12.0 ps, and on ``constraints/scu_slice.func.sdc``, which sources the sign-off procedures.

Note that other timers may count the reference pin differently. The router counts it as the capture clock of an output, at its early arrival for setup and its late arrival for hold, with pessimism removal against the launch. OpenSTA 3.1.0 takes the late arrival for setup and the early one for hold, without pessimism removal. Read into OpenSTA with revision A's files, the other path groups came within 1.2 ps (slice) and 7 ps (top) of the router's figures, since the delay calculation differs as well, but the outputs read far looser:

.. list-table::
   :header-rows: 1

   * - level
     - ``reg2out`` setup, router (ps)
     - OpenSTA (ps)
     - ``reg2out`` hold, router (ps)
     - OpenSTA (ps)
   * - ``scu_slice``
     - +132.79
     - +166.69
     - +51.22
     - +65.82
   * - ``scu_top``
     - +31.46
     - +111.50
     - +24.69
     - +56.52

A parent that times the block in OpenSTA should therefore take the output figures from the block's own report.

Revision B views
~~~~~~~~~~~~~~~~

Revision B changes no port and no pin, so the parent can take its views in place of revision A's without other changes. In the hand-off run both LEF files of each level were identical between the revisions, and the Liberty models had the same pins, directions and arcs, with other delays and checks. What is seen at the ports and registers differs as follows (see `Interface`, section Revision B):

- ``CONTROL`` [1] (``CONSERVATIVE``) and ``ACTIVE_CONTROL`` [1] are new in each slice. At 0 the cascade judges every lane as in revision A.
- ``STATUS`` [3:0] shows a bank as free while its batch may still be sending, [5:4] can read 2, and [9:8] is 1 only in the cycle before the bank becomes free.
- ``w_ready`` rises earlier after a stall, because a bank is freed once every replayed cascade has read its last word instead of when the end-of-batch transfer leaves. Beats after a stall are taken, and their outputs appear, earlier than in revision A.

Base and revision C views
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's base with spare cells stands under ``build/handoff/spares`` and revision C under ``build/handoff/revc``, with the grade's file names. Both are timed at 833 ps with the grade's constraints and settings (see 1.20 GHz grade views below). The base is the grade's routed layout with spare cells and their tie cells added on free sites. Its LEF files and hand-off SDCs were byte for byte the grade's in the hand-off run at commit 709a2bc. Revision C's slice differs from the base only in metal. Its top is the base's top database timed with revision C's slice views, and in the same run its database, DEF, netlist, SPEF, LEF and SDC files were the base's, while its GDS (which holds revision C's slices) and its Liberty models differ.

The spare flops have their clock pins tied, and the constraint check lists those pins as unclocked. The read-back allows them (``spare_flop_*/CLK``) and nothing else, as the final stage does, and fails when the count of unclocked pins is not exactly theirs. ``make check-handoff-sdc-spares-bad`` shows that it fails on the base's slice with one spare flop renamed in the netlist and SPEF. All eight files of the base and revision C read back within 0.1 ps of their reports in the run at commit 709a2bc.

Revisions F, D and E views
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revisions F, D and E replace revisions A, B and C (and the grade) in a parent, and their views stand under ``build/handoff/revf``, ``revd`` and ``reve``. ECO D changes only the top, so each slice folder holds the views of the slice that its revision starts from, and each top keeps that revision's outline, pins, pin order, power grid and clock tree (sign-off's frozen check). The parent takes the views in place of the older revision's without other changes. What is seen at the ports and registers differs only as `Interface`, section Revisions D, E and F, lists. Revision E is timed at 833 ps with the grade's constraints and settings, like revision C. In the hand-off run of run 46 each level's LEF file was byte for byte that of the revision that it replaces (revision E's top that of the grade), and the top's Liberty models had the same pins and directions, with other delays and checks. The six SDC files of their tops read back within 0.1 ps of their final reports.

1.20 GHz grade views
--------------------

The grade's views stand under ``build/handoff/fast`` with the same file names as revision B's. The
grade has revision B's outline, pins, pin order and M8 and M9 straps, so the parent's floorplan, pin
access and bumps stay as they are for it, and only its timing views, netlist and parasitics
change. Its Liberty views are timed against geo_clk at 833 ps, and its hand-off SDC carries the
grade's period with the same port budgets in picoseconds as revision B's (410 ps on ``w_*``, 365 ps
on ``e_*``). Its functional behaviour is revision B's in every cycle, and its credit counter's
``e_rep_credit`` inputs reach the counter's registers through two levels of select logic instead of
an adder, which the parent sees only as a shorter pin-to-register arc in the top's view.
