Run 12: flat timing against the top's own sign-off
==================================================

On the revision A layouts of runs 09 and 10 the flat timing check reads +0.1 ps of setup at SS on
``e_rep_credit[0]`` to ``u_replay_seq.credits[3]``, where the top's own sign-off reads +11.1 ps on the
same path. We took the 11 ps apart by timing the path in a chain of readings that goes from the
sign-off's towards the check's, one change at a time. The check's lists of paths across the slice
boundary were also changed, because in functional mode they held only scan paths.

Boundary lists
--------------

The check listed the worst paths through any slice pin, and in functional mode those were all
``scan_in`` to SI paths, so the spine, the merge and the read-back never showed. It now lists paths
into and out of the slices separately, through the slices' data pins in functional mode (scan pins,
scan ports and SI and SE ends left out) and through their scan pins in shift mode. An empty list
fails. The worst setup and hold over all paths are found as before and did not change.

.. list-table:: Worst path of each list in functional mode (ps)
   :header-rows: 1

   * - list
     - before
     - this run
   * - setup into the slices, SS
     - +45.1 ``scan_in[11]`` to SI
     - +143.4 ``u_spine.far_box[225]`` to ``box_s0[225]`` of slice 7
   * - setup out of the slices, SS
     - not listed
     - +184.0 ``u_regs.read_data[0]`` of slice 7 to ``u_spine.mid_rdata[0]``
   * - hold into the slices, SS
     - +108.1 ``scan_in[15]`` to SI
     - +153.4 ``u_replay_seq.rp_last_word[6]`` to ``rp_last_word_s0[6]`` of slice 7
   * - hold out of the slices, SS
     - not listed
     - +176.7 ``pass_s3`` of slice 7 to ``u_vis_assembler.assembled_vis[15]``
   * - setup into the slices, FF
     - +246.3 ``scan_in[11]`` to SI
     - +500.6 ``u_spine.far_beat[8]`` to ``tag_s0[8]`` of slice 4
   * - setup out of the slices, FF
     - +236.0 slice 5 to ``scan_out[11]``
     - +516.2 ``u_regs.read_data[1]`` of slice 3 to ``u_reg_bridge.ack_rdata[25]``
   * - hold into the slices, FF
     - +45.1 ``u_spine.near_rp_last_word[6]`` to slice 2
     - +45.1, the same path
   * - hold out of the slices, FF
     - not listed
     - +94.1 ``u_reader.send_index[21]`` of slice 7 to ``u_replay_seq.arrive_idx[21]``

The four timing runs of ``make check-flat-timing`` (both modes at SS and FF) took 10.5 minutes on two threads, and
``make check-flat-timing-bad`` 6.4 minutes. In shift mode the lists hold the chains, with setup above 6.5 ns and hold from +45.2 ps (FF, into
slice 0). The four runs give the same verdicts as in run 11, and the whole reports are in
``runs/excerpts/flat_timing.txt``.

.. code-block:: text

   PASS flat_timing func SS: setup +0.1 ps, hold +27.9 ps
   PASS flat_timing func FF: setup +211.1 ps, hold +9.2 ps
   PASS flat_timing shift SS: setup +414.2 ps, hold +27.9 ps
   PASS flat_timing shift FF: setup +612.7 ps, hold +11.0 ps

``make check-flat-timing-bad`` now has a second case, with every path through the slices' data pins
declared false (``tests/cases/flat_timing_no_crossing.sdc``). It fails on all four lists while the
worst setup and hold still pass. The first case still fails at -399.9 ps.

.. code-block:: text

   FAIL flat_timing func SS: no setup path into the slices
   FAIL flat_timing func SS: no setup path out of the slices
   FAIL flat_timing func SS: no hold path into the slices
   FAIL flat_timing func SS: no hold path out of the slices

Where the 11 ps go
------------------

The path runs from the east credit input to the credit counter, inside the top. Its input budget of
365 ps counts from the late clock arrival at a reference register, the one whose clock arrival,
midway between early and late, lies nearest the mean over the block's registers. Both readings
time it from the same SDC, so the terms can be set side by side.

.. list-table:: Terms of the path at SS (ps)
   :header-rows: 1

   * - term
     - top's sign-off
     - flat check
     - effect on the flat slack
   * - reference register
     - ``u_front.g_convert[0].u_convert.out_floor[20]``
     - ``u_regs.active[0][17]`` of slice 2
     -
   * - reference, late arrival
     - 631.6
     - 619.9
     - +11.7
   * - port to ``credits[3]/D``
     - 391.2
     - 395.2
     - -4.0
   * - capture clock, early arrival
     - 547.1
     - 528.3
     - -18.8
   * - setup time
     - 30.3
     - 30.1
     - +0.2
   * - slack
     - +11.1
     - +0.1
     - -10.9

The chain of readings ran in OpenSTA with ``runs/12_flat_timing_terms.tcl``, on the final netlists,
the slice's SS timing view, the flow's SPEF of each level (``final.spef``) and the SPEF that sign-off
extracted at each level. Each row changes one thing against the row above.

.. list-table:: From the top's sign-off to the flat check, setup slack at SS (ps)
   :header-rows: 1

   * - reading
     - reference, late
     - slack
     - change
   * - top's sign-off: top alone, slice views, sign-off's extraction, slices left out of the mean
     - 631.6
     - +11.06
     -
   * - the same in OpenSTA, which counts the eight slice clock pins (at 376.9 ps) in the mean
     - 631.2
     - +11.49
     - +0.43
   * - sign-off's copies of the sequential views instead of the platform's
     - 631.2
     - +11.49
     - 0.00
   * - flow's parasitics instead of sign-off's extraction
     - 613.3
     - +6.66
     - -4.83
   * - flat: every slice copy's netlist and parasitics, so the slices' registers count in the mean
     - 617.7
     - +2.30
     - -4.36
   * - SDC sourced before the parasitics are read, as the check does
     - 619.9
     - +0.13
     - -2.17

Parasitics. Sign-off extracts the routed top itself, with its own resistance for each cut layer,
while the check reads the router's extraction. On the router's, the whole tree is about 18 ps faster
(reference 631.2 to 613.3 ps, capture 547.1 to 528.3 ps), which nearly cancels, and the data path
from the port is 4.1 ps slower. That leaves -4.8 ps.

Slices in the mean. The top alone has 3,989 registers, and the flat reading adds 22,464 in the
slices. On the router's parasitics the slices' registers arrive 3.4 ps after the top's (mean 573.0
against 569.6 ps), so the mean moves from 569.2 to 572.4 ps and the reference with it. On the
sign-off's extraction they arrive only 1.1 ps after the top's (588.2 against 587.1 ps), and the same
step costs 1.2 ps. The 16 SRAM clock pins, which OpenSTA counts and sign-off leaves out as macros,
move the mean by less than 0.1 ps.

Order of reading. The check sources the SDC before it reads the parasitics, so the SDC chooses the
reference from clock arrivals without wires. Sign-off reads the parasitics first. The register
chosen without them arrives 2.2 ps later than the one nearest the mean with them (619.9 against
617.7 ps). We left the check's order as it is, so that its worst setup and hold stay comparable with
runs 10 and 11.

Nothing else moved. The slice's netlist and its timing view give the same port-to-D delay (395.2 ps)
and capture arrival (528.3 ps) on the same parasitics, so the view matters only through the
registers that count in the mean. The sign-off's sequential views differ from the platform's only in
the clock gates' conditions and change nothing here. Derates, uncertainty and the port's driver come
from the same SDC in both readings, and the slew at the port is part of the parasitics step.

With the sign-off's extraction at both levels the flat reading gives +7.1 ps in the check's order
and +10.2 ps with the parasitics read first.

What the layout must keep
-------------------------

The flat reading binds, because the block is delivered as one macro and its budgets count from the
mean over all of its registers, of which 85% sit in the slices. On this path the top's own sign-off
must therefore read at least +21 ps for flat timing to keep +10 ps. The reference terms (-6.1 ps
together) apply to every input path of the top, and the parasitics term is this path's own. The
other four credit endpoints read +11.8 to +19.3 ps in the top's sign-off, so by the same offset all
five would fall below +10 ps flat. That is expected from the offset and was not timed endpoint by
endpoint.

The slices' clock arrival also counts. Every picosecond by which the slices' registers run later
than the top's moves the mean by 0.85 ps and takes as much from every input budget. The delay
buffers in front of the slices' clock branch (``flow/scu_top/port_clocks.tcl``) set that offset.

Not checked
-----------

Only setup at SS on this path was taken apart. Hold, the FF corner, the output ports (where a later
reference gives setup slack rather than taking it) and the shift mode were not. The readings ran in
OpenSTA and not in the sign-off's own timer, and they match the sign-off's capture clock, data path
and setup time to 0.1 ps, with the 0.4 ps of the reference explained above. The check still chooses
its reference before the parasitics are read, which costs 2.2 ps on this path.
