Design review
=============

The plan of the cull unit was reviewed before design work by working concrete cases through it. A second reading of the plan added the cases SR-1 to SR-4, and the narrower register bus and the midpoint registers' move into a column gap, both from the layout's first full pass, were worked through in the same way (RB-1 to RB-3, FP-1 and FP-2). Revision B's two changes, the conservative small test in the slice and the early bank release at the top, were read against the requirements and the specification, and the cases EB-1 to EB-4 came from that reading. The plan of the 1.20 GHz grade was read the same way (GR-1 to GR-5), and the grade's one RTL patch was reviewed once by an engineer who had no part in it (GC-1). The plan of revision C, spare cells in the grade's base and a metal-only fix of EB-4, was read the same way (RC-1 to RC-5). Each row gives the failing case, the fix that is now in the specification or the interface, and the test or run that covers it. Test names are the testbench's runs (``+test=NAME``) and the protocol models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A one-beat batch is marked full at once and its slices read word 0 before the last word is written, so the replay returns the previous batch's word, or the read meets the write on the one SRAM port.
     - A bank becomes full 12 cycles after the closing beat, after the last write at edge n + 10. A write wins the port.
     - ``short_batches`` with the SRAM wrapper's assertion that no cycle has a read and a write; ``replay_protocol`` model
   * - DR-2
     - high
     - Slice 1's bounds and slice 2's copy of them are written 30 cycles apart, and a first beat between the writes loads new bounds in one slice and old ones in the other, so a triangle is lost from every cascade.
     - Apply register; every slice loads its set on the first beat of the next batch (``bx_load``); the top latches the enable mask per batch; late-stage values travel with the beat.
     - ``apply_midstream``
   * - DR-3
     - high
     - One midpoint register feeding every slice, plus separate read-back and replay buses per slice, put about 940 nets in the 12 um corridor.
     - Columns 1 and 2 fed from the launch register and columns 3 and 4 from the midpoint; pass bits of columns 1 and 2 registered at the midpoint on the way back; read-back and replay merged per column with OR gates. About 470 nets remain.
     - top global routes of runs 03, 04, 05 and 07 (overflow 40,771, then 264 tracks; 666, then 580 corridor nets)
   * - DR-4
     - high
     - A batch lies wholly inside cascade 6, so cascade 7 has no survivors; a release on the last cascade's last survivor never comes and ``w_ready`` stays low for good.
     - Every batch ends with an end-of-batch transfer that takes a credit, and the bank is freed when it leaves.
     - ``special_values`` (batches with no survivors, no cascade enabled, survivors only in cascade 0); ``replay_protocol`` model
   * - DR-5
     - high
     - With an early release, two closed batches sit in the two banks and nothing records which closed first; a register change for the next batch alters the replay of the last one.
     - Close queue with bank, last word, enable mask and survivor flags, served in order.
     - ``credit_starvation``; ``replay_protocol`` model under both release rules
   * - DR-6
     - high
     - A geo_clk reset during a pending write loses the handshake, the write lands later and answers OKAY, and every later access is one behind.
     - Four-phase level handshake, each side waits for the other's level low after its reset; a synchronized copy of the geo_clk reset ends a pending access with ERROR; minimum reset lengths derived.
     - ``resets``
   * - DR-7
     - medium
     - Reading every word of a bank for every cascade costs 2,048 cycles a batch, and with ``w_last`` every 32 beats the input falls to 0.83 triangles a cycle.
     - Cascades without survivors are skipped, empty words are skipped through a map, the next word is prefetched, the next cascade starts while the current one drains, and the specification states the density and shortest batch that keep pace.
     - ``workload`` (``tris_per_cycle``) and ``dense_replay`` (``rep_per_cycle``)
   * - DR-8
     - medium
     - A wall at z = -3.0 saturates to the lowest code, which no bound could reach, and loses its shadow.
     - An extreme code in a bound opens that side; any other code is a closed bound.
     - ``special_values``
   * - DR-9
     - medium
     - An M8/M9 mesh fed from one point per bump at 50 um reaches 2.5 to 5% drop, over the 2.0% first given to the top.
     - 0.6% inside a slice and 2.4% at the top, bumps at most 50 um apart on each rail as pad-sized feed points.
     - slice sign-off IR check, 0.33% (run 06); the top's IR check and the sum are not run yet
   * - DR-10
     - low
     - The 750 ps of logic time left out OCV and the common-path derate across the slice boundary.
     - About 690 ps inside a slice and 660 ps across the boundary.
     - slow-corner timing with OCV at placement (runs 02 and 07) and the slice's sign-off (run 06)
   * - DR-11
     - low
     - SRAMs rotated by 90 degrees put their M4 supply straps parallel to the slice's M5 straps, so they never connect.
     - SRAMs upright (R0 or MY), pins towards the slice's centre.
     - slice floorplan and the floorplan check (run 02), slice sign-off grid and macro checks (run 06)
   * - DR-12
     - low
     - Two sections counted 12 and 11 register stages.
     - The box former's register is the launch register; the specification fixes 11 cycles.
     - every run checks each beat at exactly 11 cycles
   * - DR-13
     - low
     - An 8-bit word address per slice needs 8 KB for eight slices, more than the 12-bit ``haddr`` reaches.
     - 64 registers per slice, slice c at 0x100 x (c + 1).
     - ``registers``
   * - SR-1
     - high
     - With cascades 0 and 1 enabled and every survivor in cascade 0, slice 1 gets no ``rp_start`` and never reports its last read, so a release that waits for every enabled slice never frees the bank. The same happens in a started slice whose last word is empty.
     - ``rp_lastrd`` means that the reader will not read the bank again for this start, also after skipping empty last words or with nothing to read. The top counts cascades that are not replayed as read at once. This status exists in revision A (``STATUS``).
     - ``special_values`` (survivors only in cascade 0, empty last words); ``replay_protocol`` model under the early release rule
   * - SR-2
     - high
     - After a fab_clk reset during a slow read, the new request is raised when the acknowledge is still low, and the abandoned read's acknowledge then completes the new transfer with the old data.
     - The geo_clk side that sees the request fall before its acknowledge suppresses that acknowledge and serves the next request afresh; the fab_clk side's acknowledge synchronizer resets to 1; both reset lengths derived from the bridge as well.
     - ``resets`` (fab_clk reset swept over every cycle of a read and a write)
   * - SR-3
     - high
     - With an early release, batch A waits for credits while B is full and C closes, so three batches are unfinished and a third push overflows the two-entry queue.
     - The sequencer copies the head entry into its own registers and pops it when it starts the batch, so the queue only holds waiting batches.
     - ``credit_starvation``; ``replay_protocol`` model under both release rules
   * - SR-4
     - medium
     - The replay link's starting credit was undefined, so the sender and receiver could both count the receiver's buffer and lose survivors, or neither could, and nothing would ever leave.
     - The block's counter resets to 0 and the receiver returns one credit per free entry after reset (at most 32); both ends are reset together.
     - every run that replays (the bench's receiver returns the initial credits); ``replay_protocol`` model
   * - RB-1
     - high
     - With the register bus carrying one byte a cycle, the bridge reads the four bytes of a word on consecutive cycles. The read-back chain was ORed at the west end with its own copy from two edges earlier, so a word from a slice of columns 1 and 2 came back with byte k ORed into byte k + 2.
     - The spine gives out the chain and its copy from two edges earlier separately, and the bridge takes the copy for a slice of columns 1 and 2 and the chain itself for columns 3 and 4.
     - ``registers`` (every register of every slice written and read back)
   * - RB-2
     - medium
     - A fab_clk reset in the middle of a slice write would leave a register with some bytes new and some old if the bridge dropped the rest of the access.
     - The geo_clk side always issues all four beats of an access it has started, also when the request falls, and acknowledges only a request that is still high.
     - ``resets`` (fab_clk reset swept over every cycle of a read and a write)
   * - RB-3
     - low
     - A register is written a byte at a time, so between the beats of a write the programmed set holds a mix of old and new bytes.
     - The programmed set reaches the datapath only at an apply point, and the apply is a later access to the top registers, which the bridge starts only after the last beat, so no beat is ever judged with a partly written set.
     - ``apply_midstream``
   * - EB-1
     - low
     - The specification said that the conservative test is built as the widened box, not as a switch, while the slice clears the small result. The two differ only for a texel box with tmin > tmax. With origin 0, scale 0x010000, an open region and x box [6, 1] quarter texels at the slice ports, the widened box [4, 3] holds no centre, so the lane is small and ``ps_pass`` is 0, but the slice passes it. No box that the top forms has tmin > tmax, so no output of the top differs.
     - The specification (Revision B, Conservative small test) describes the clearing term, says that it equals the widening for every tmin <= tmax, and states that a simulation check in the slice fails any box with tmin > tmax.
     - text only for the case itself, which was worked by hand and not simulated at the slice. The slice's check on tmin <= tmax is compiled into every run of ``make revb-bench``.
   * - EB-2
     - low
     - Revision A ignores bits [31:1] of a ``CONTROL`` write, so software may write 0xFFFFFFFF there. Revision B takes bit 1, so the same write reads back 0x3 instead of 0x1 and turns the conservative test on at the next apply. The revision A testbench's ``registers`` run, which writes random words, fails four ``CONTROL`` read-backs on revision B.
     - The interface (Slice registers) requires software to write 0 to the bits of ``CONTROL`` that it does not use, and its Revision B section lists this as the one promise of revision A that revision B breaks. The specification's Revision B section says the same.
     - ``registers`` in ``make revb-bench``. The revision B testbench patch masks the expected ``CONTROL`` read-back with ``control_bits()`` (bits [1:0] in revision B, bit 0 with ``+revision=a``). The write rule itself is text only, since no test sees what software writes.
   * - EB-3
     - low
     - The interface said that with ``CONSERVATIVE`` at 0 revision B gives revision A's outputs and that only the rise of ``w_ready`` after a stall differs. The earlier rise moves every later beat. In the specification's example the third batch's first beat is taken at edge 18 instead of 19, so its ``e_vis`` and replay come a cycle earlier, and with every credit held revision B takes beats of later batches that revision A takes only after credit returns. ``STATUS`` [3:0], [5:4] and [9:8] differ as well.
     - The interface (Revision B) says that the visibility vectors and replayed survivors and their order are those of revision A, while the edge at which ``w_ready`` rises, the cycles of every later beat and output, and the listed ``STATUS`` fields can differ.
     - the eight revision A runs and ``early_release`` in ``make revb-bench``. Their scoreboard checks every visibility vector and replayed survivor against the reference model under the early release, and ``early_release`` takes later batches while credit is held back.
   * - EB-4
     - medium if ``w_tri_en`` = 00 can occur, else none
     - A revision A gap that the conservative test inherits, since ``CONSERVATIVE`` is applied like ``FINER_ENABLE``. The top takes an apply and closes a batch on any beat, but a slice loads its active set and writes its bitmask only on a beat with a lane present. After ``CONTROL`` = 2 in slice 0, ``ENABLE`` = 3 and ``APPLY``, a first beat with ``w_tri_en`` = 00 leaves ``APPLY`` at 0 and ``ACTIVE_ENABLE`` at 3 but slice 0's ``ACTIVE_CONTROL`` at 0, so the next small triangle is culled. A closing beat with no lane leaves the batch's last word unwritten, and the replay sends that word from the previous batch of the bank. A mutant run found the same gap (a closing beat with no lane leaves the last word unwritten).
     - In revisions A and B and the grade, whose slices are frozen, the interface (West triangle input) forbids ``w_tri_en`` = 00 while ``w_valid`` is 1 and gives the reason. Revision C fixes the slice in metal (specification, Revision C). A beat counts when a lane is present, its first tag is set or its index is nonzero, and the load bit alone applies the set, so a beat with no lane is legal in revision C (interface, Revision C).
     - revisions A and B and the grade: the testbench's west-input assertion in every bench run, and ``make bench-tri-en-bad`` (run ``empty_beat``), which succeeds only when that assertion fails on a beat with no lane. Revision C: the two cases are run as ``empty_apply`` and ``empty_batch`` with the other directed runs of RC-1, and both pass on revision C's RTL (commit 97b3a11).
   * - FP-1
     - high
     - With the midpoint registers placed in the corridor, their region reached 4 um into the front of the third column, where the far box bus meets its first pins, so half of those bits crossed that stretch twice and the corridor's busiest point carried about 580 nets, which the router could not finish.
     - The gap between the second and third columns keeps its rows, and the midpoint registers stand there, reaching the corridor straight down and up the gap.
     - run 10 (483 nets at the busiest point, no router marker)
   * - FP-2
     - medium
     - Registers in the gap sit off the corridor's clock trunk. The tree builder's own clusters reached them by way of the east zone, 140 ps after the west zone, and clocked the slices' pins up to 55 ps off the top's registers.
     - Smaller sink clusters for the top's tree, and a branch of its own from the root for the slices' clock pins, delayed to the top's port registers.
     - run 10 (port registers within 4 ps after the tree, port skew and the clock-tree report across the levels at sign-off)
   * - GR-1
     - medium
     - Port budgets scaled to 45% and 40% of the 833 ps cycle (376 ps and 333 ps) assume that the neighbours' paths get shorter with the faster clock. If the primitive assembler keeps its 1.10 GHz output timing it uses 410 ps, so our ``w_*`` inputs, closed to 457 ps, would have 423 ps, and the ``w_ready`` loop would need 867 ps of an 833 ps cycle. ``e_*`` would be 30 ps short in the same way.
     - The grade's limits keep the budgets in picoseconds (410 ps on ``w_*``, 365 ps on ``e_*``, 1.25 ns on AHB-Lite), so our side of every port path gives up the whole 75.8 ps (specification, Speed grade at 1.20 GHz).
     - the grade's constraints and the top's sign-off run of the grade (runs 25 and 26), which time every port with these budgets
   * - GR-2
     - medium
     - A [frozen] table that keeps outline, pins and pin order skips the supply terminals, so a grade top that re-pitched its M9 straps would pass every check while the parent's bumps, placed on revision B's straps, land on none.
     - The grade's top [frozen] table also holds the layers that carry only the grid (V7, M8, V8, M9) against revision B's final top, and the grid is not changed.
     - the frozen check of the grade's top sign-off run (run 26)
   * - GR-3
     - low
     - With the scaled catch-all budget, ``fab_rst_n``, a fab_clk input, would have been held to 376 ps instead of revision B's 410 ps.
     - Removed with GR-1: the catch-all is 410 ps again.
     - the grade's constraints (``fab_rst_n`` at 410 ps against fab_clk)
   * - GR-4
     - low
     - The plan quoted revision A's top (+21.1 ps) for the grade's shortfall, while revision B's top closed at +19.3 ps, and it gave the flow's ``w_ready`` figure as if it were sign-off's.
     - The Speed grade section quotes revision B's sign-off figures (+17.7 ps slice, +19.3 ps top) and marks the router's figures as such.
     - run 20 and the specification (Speed grade at 1.20 GHz)
   * - GR-5
     - low
     - The locked testbench drives fab_clk at a fixed 2,500 ps. At 833 ps three geo_clk cycles are 2,499 ps, so the phase between the clocks moves 1 ps per fab_clk cycle instead of 682 ps, and a short bridge or reset test sees nearly one phase.
     - Listed as a weakness of the grade's runs, with the runs that do cross the bridge at 833 ps, in the README's open items. The testbench is locked for the grade.
     - text only; the ``registers`` and ``resets`` runs of ``make fast-bench`` cross the bridge at 833 ps with the drift stated
   * - GC-1
     - medium
     - The grade's credit patch first selected among the three sums with a ``case`` on ``e_rep_credit``, whose default branch counted an unknown or floating pin as one returned credit, while revision B's adder turned ``credits`` unknown and tripped the counter's assertion. Its comment defended a routine line. The reading also confirmed the patch equal to revision B's expression for every credit count, send and credit pattern (512 cases, and a proof of the whole module with two-state logic).
     - The select is written as nested conditionals, so an unknown pin makes the bits unknown in which the candidate sums differ, the names and comment were reworded, and the patch applies after revision B's.
     - ``make fast-bench`` on the patched RTL and the equivalence checks of the grade's top sign-off run (run 26). The partial rather than full spread of an unknown pin is text only, since the four-state check ties ``e_rep_credit`` to 0.
   * - RC-1
     - high
     - In revisions A and B every beat carries a lane, so the new terms of ``beat_s0`` never change it, and a mutant that removes them is the grade's slice itself, which survives a bench that never sends a beat with no lane. A bench that does send one is stopped by the locked model and the west-input assertion.
     - The locked files stay as they are. Revision C's test and model changes are a patch in ``eco/`` applied to a copy, in which the model counts every taken beat and the west-input assertion is lifted. Directed runs drive beats with no lane in a word's first, last and middle slots, with an apply, as a one-beat batch closed by ``w_last``, right after a passing beat with the same positions, in the first cycle after a reset and while ECO B's early release is pending.
     - ``empty_word_slots``, ``empty_apply``, ``empty_batch``, ``empty_repeat``, ``empty_after_reset`` and ``empty_early`` in ``make revc-bench`` and in the function checks and mutants of revision C's sign-off, and ``make revc-bench-rc1``, which passes only when each of the six fails on the grade's RTL (all pass on revision C and all fail on the grade's RTL at commit 97b3a11)
   * - RC-2
     - high (checked: not a fault)
     - A beat with no lane that repeats a passing beat's positions could set a survivor in lane 0, if a lane's pass bit were not gated by its valid bit.
     - It is gated: the cull's third stage registers ``valid_s2 && (keep_s2 || (region_s2 && !small_box))`` for each lane. No change beyond saying so in the specification (Revision C).
     - ``empty_repeat``, with repeats in odd and even slots while every lane passes every cascade, and after kept lanes (passes at commit 97b3a11)
   * - RC-3
     - medium
     - After detailed routing every free site of release 1.1's final layouts holds a filler, so a stage that only adds spares either overlaps fillers or fails a [frozen] table that allows only added cells.
     - The spare stage takes the fillers out where a spare or its tie cell goes and fills again after. The base's [frozen] tables let fill differ, which sign-off does not count, and beyond fill allow only the spares, their tie cells and tie nets (``spare_*``).
     - the [frozen] check and placement check of the base's sign-off, ``scu_slice_spares`` and ``scu_top_spares``: both pass in run 44 (the top's run fails only its levels check, run 44)
   * - RC-4
     - medium
     - A spare flop with its clock pin tied can be used only by adding a pin to a routed leaf net, which a fully frozen clock tree forbids.
     - Spare flops stand in groups of four beside the leaf buffers of the main clock groups, with their clock pins tied. A later fix may join one to its leaf and scan chain in metal, with the leaf net named in its [frozen] table and skew, hold and scan shift checked again (specification, Spare flops). Revision C uses no flop.
     - none for revision C. ``make check-spare-reach`` holds each spare flop within 10 um of its group's leaf buffer and every clock pin on its tie net, and runs in ``make signoff-revc``: passes at both levels in run 44
   * - RC-5
     - low
     - Revision C's [frozen] tables kept only the base layers, so a moved slice pin or M9 strap would pass while revision C reissues the metal masks.
     - Revision C's tables keep the base layers, clock tree, pins, pin order and outline, and the top's also V7, M8, V8 and M9.
     - the [frozen] checks of ``scu_slice_revc`` (passes, run 44) and ``scu_top_revc``, which sign-off cannot run, since the top is the base's database unchanged; ``make check-revc-top-base`` holds it to the base byte for byte (run 44)
