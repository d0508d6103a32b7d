Run 16: ECO A on the routed slice
=================================

ECO A gives each slice the CONSERVATIVE bit (``CONTROL[1]``), which travels with its beat and clears
the small-primitive result. The patch in ``eco/`` adds four flops (the programmed and active copies
and two pipeline copies) and changes the pass registers and bit 1 of the read-back register. This run
made the ECO on revision A's final slice (run 09) with ``make revb-slice-final``: the ECO stage
``flow/scu_slice/eco_a.tcl``, the GDS and the three timing views. It ran on four threads.

Which registers change comes from the equivalence checker, run on revision A's synthesized netlist
against the patched one (``build/revb/scu_slice/eco_points.txt``): the four new flops, both
``pass_s3`` registers and ``u_regs.read_data[1]``. The lines of the tools' logs quoted in words below
are kept in ``tools/log_excerpts.rst``.

Taking the patched netlist whole
--------------------------------

The router's own ECO command takes a new netlist into a routed design and keeps the cells that still
serve. Given the patched netlist as synthesis writes it, it turned all 2,808 scan flops back into
plain flops, since the netlist has no scan, and took out 390 hold buffers and 162 repair buffers,
since the netlist has none of those either. It also took the wires off 7,044 nets, and 3,111 cells
came in against 3,495 that went.

With the patched netlist first rewritten into the layout's form (SDFH flops on the same chains)
the flops and buffers stayed, but 310 cells still came in. Most of them went into the texel
multipliers, whose registers the patch does not touch: synthesis had built the multipliers of the
patched RTL differently, and the router's solver gave up on 13 of their nets and rebuilt them.

Fix: a target netlist from the database
---------------------------------------

The stage now writes its own target. In a trial copy of the database it copies the patched
netlist's fan-in cone of each changed or new register, from register outputs and ports up to the
register, and joins it where the old cone ended. Hold and repair buffers in front of a register stay
in front of it. The trial's netlist is written out and the trial taken back, so every cell outside
those cones is the start's own. The router's command (``take_eco_netlist`` in ``tools/``) then finds
most of the copied cones already in the database and brings in only the rest. Of the 986 cells and
nets copied into the trial, 76 gates came in besides the four flops, two signals were
mended by a few gates each, and 53 cells went.

Every clock tree cell is held (dont_touch) while the netlist changes and the dead gates are swept.
The four new flops take the clock leaf, scan enable and chain place of the nearest flop behind the
same clock gate, entering the chain just ahead of it, so the four chains stay whole and in order
(702, 703, 705 and 702 flops). New and resized cells are legalized with every other cell locked.

.. code-block:: text

   new flop u_regs.programmed_conservative$_SDFFE_PP0P_: clock leaf clknet_leaf_14__02939_ of u_regs.u_programmed_gate.u_icg,
       chain ahead of u_regs.programmed\[2\]\[10\]$_SDFFE_PP0P_, 0.3 um apart
   new flop u_cull.conservative_s1$_DFF_P_: clock leaf clknet_leaf_19_geo_clk of geo_clk, chain ahead of box_s0\[69\]$_DFF_P_, 7.0 um apart

Three more faults were found and mended on the way:

- The router joined two new reset gates to ``geo_rst_n`` itself, next to the port's buffer, since both
  carry the same signal, and sign-off failed ``port_buffers``. New loads of an input port now move
  behind its buffer.
- Hold repair with its default padding put in 61 buffers and resized 47 cells for one end that missed
  by 0.2 ps, padding ends that already met. The ECO's hold repair now pads only ends that miss, and
  setup repair moves no cells and leaves out the steps that may change the clock tree.
- The read-back bit's new gates left that path 8.9 ps short (extracted, SS) before repair. One
  threshold swap mended it.

Results
-------

.. list-table:: Slice, revision A (run 09) against this run (ps unless stated)
   :header-rows: 1

   * - figure
     - revision A
     - ECO A
   * - cells added / removed / resized / moved against revision A (sign-off's frozen figures)
     - -
     - 101 / 57 / 0 / 0
   * - nets rerouted (sign-off)
     - -
     - 431
   * - setup WNS at SS, sign-off
     - +17.7
     - +17.7 (texel multiplier, unchanged)
   * - hold WNS, sign-off (FF)
     - +11.9
     - +9.0 (``pass_s3``, from ``geo_rst_n``)
   * - ECO A path (lane 0 ``pass_s3``), flow's report at SS
     - +81.6
     - +64.7
   * - read-back bit 1, flow's report at SS
     - -
     - +14.4
   * - router markers
     - 0
     - 0
   * - scan flops on the four chains
     - 2,808
     - 2,812

The stage takes 13 s and 1.2 GB on four threads. The router left no marker at its first pass, so the
second try that the stage makes after a DRT-1231 stop was not needed and has not been seen to run. The
LEF of the ECO slice equals revision A's.

``make revb-slice-equiv`` proves the ECO netlist equal to the patched synthesized netlist, register by
register from the first frame, and to the patched RTL, both with ``scan_en`` held at 0.

A whole sign-off run of ``signoff/scu_slice_revb.toml``, with a provisional copy of the revision B
design file that points at the patched RTL and an unpatched copy of the testbench, took 12 minutes 45
seconds. Every layout, timing, logic and deck check passes: equiv, rtl, frozen, slack, electrical,
clocks, placement, routing, grid, DRC, LVS, power (17.1 mW) and IR drop (0.31%), and the goals (die
area 10,420 um2, 101 cells added or moved). It ends in SIGNOFF FAIL because the testbench is still
revision A's. Seven of its eight runs fail on the patched RTL as expected, on ``w_ready`` rising before
the end-of-batch transfer and on ``CONTROL[1]`` reading back 1, and with them bench, coverage,
mutants and the gate-level runs fail. ``record`` fails too, as ``runs/signoff.csv`` has no row for
revision B yet:

.. code-block:: text

   fail run/test=registers,seed=1: BENCH FAIL, after: ERROR cycle 37162: read of 340 gives 00000002, expected 00000000 (mask ffffffff)
   fail run/test=short_batches,seed=1: BENCH FAIL, after: ERROR cycle 4031: w_ready high while batch 0 still holds the other bank
   SIGNOFF FAIL scu_slice_revb (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: antenna, rebuilt, levels, faults

``make revb-equiv-bad`` and ``make revb-eco-checks-bad`` show the proofs and the stage's own checks
(chains, clock tree, grid, cell limit) failing on spoiled inputs. The layouts were made on four threads,
not the eight of revision A's runs, and a run on eight may route differently.

Since then the testbench patch of revision B and the record row exist. In run 18 the stage ran on
eight threads from a clean checkout, gave the same counts (101 added, 0 moved, 57 removed), and the
whole sign-off run of the slice passes.
