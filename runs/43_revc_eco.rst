Run 43: revision C's ECO in four forms
========================================

Revision C makes a slice count a beat with ``w_tri_en`` = 00 (design review EB-4) by a metal-only
ECO on the base's routed slice (``flow/revc/eco_slice.tcl``). Four forms of the RTL were weighed, three wired from
spares in the working build; only the fourth stands (specification section Revision C).

.. code-block:: text

   form (commit)                                         what failed                                   result
   beat and load both from the new terms (7546dc9)       set select 48 ps at SS, tag QN at ~390 ps     not wired: >100 ps short
   separate select for the datapath (c0e48c1)            the active set and the datapath share          386 registers differ in
                                                         the mux cells                                 the netlist proof
   beat registered from the slice's inputs (fa88f6c)     slice +23.3 ps at the new flop, but the       top final -39.6 ps on
                                                         spine reaches slice 5 later                   bx_beat[12] into slice 5
   beat behind the register, load bit alone (d24697a)    -                                             stands

In the first form the tag terms reach the active set's select through four gate levels from the
tag flops, whose QN comes about 75 ps after the valid bits', so the select, at +48 ps, would have
missed by well over 100 ps. The second form gave the datapath its own select, but synthesis had
shared the programmed/active mux between the active set's data and the datapath's set, so the netlist
proof failed on 386 of the active set's registers: splitting the mux takes hundreds of cells. The
third form held the beat in a spare SLVT flop of the input register's group, joined to the valid
bits' clock leaf and scan chain; it met the slice's own budget, but the top's spine delivers
``bx_beat`` to slice 5 later than the new flop needs (-39.6 ps in the top's final report with the new
slice views). In the fourth form the register block's load is the load bit alone, which the top sets
only on a taken beat, and the beat behind the register feeds only the beat pipeline.

The ECO of the fourth form (commit c9b74df):

.. code-block:: text

   old beat read by 4 pins on QN, 2 pins behind the inverters and _07268_
   load terms held: 4 low, 7 high
   router markers: 0
   cells added 0, moved 0, removed 0
   spares used: NAND2x1_ASAP7_75t_L 9
   spares used: NOR2x1_ASAP7_75t_L 5
   spares used: INVx1_ASAP7_75t_L 2
   spares used: 16 of 240
   worst slack max 15.9
   worst slack min 6.7
   beat_s1$_SDFF_PP0_/D                        986.1  892.1   94.0 (MET)
   u_cull.g_lane[0].u_xmax.difference_s1[23]$_DFF_P_/D  1016.0  955.9   60.1 (MET)

``make revc-slice-equiv``: EQUIVALENT (exit 0) against the patched RTL's netlist and against the
patched RTL. The top's final report with revision C's slice views reads +4.3 ps setup and +10.2 ps
hold, as the base's. The third form's equivalence proof first failed because the spare flop kept its
spare's name; with it paired to the RTL's register it passed, and that form was dropped for the top's
timing. A slice sign-off run of the fourth form in the working build stopped after its timing checks
had passed, without a verdict line (the session's shell was restarted); the whole runs are those of
release run 44.
