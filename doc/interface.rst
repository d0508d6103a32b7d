Interface
=========

This is what the shadow cascade cull unit shows at its ports and registers. A testbench can be written from it together with the function in the specification (`Shadow cascade cull unit: specification`). All times are in geo_clk cycles unless a fab_clk cycle is named. ``SLICES`` is the top's parameter (8).

The revisions handed over for use are F, D and E, which are revisions A, B and C with ECO D at the top. The sections before Revision B give revision F, and sections Revision B and Revision C give what revision B's and revision C's function change, which revisions D and E carry. Revisions A, B and C and the grade are the routed databases that ECO D starts from and are not for use. Where they differ from this document is listed in section Revisions D, E and F.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``geo_clk``
     - in
     - 1.10 GHz (909 ps). Every port except AHB-Lite is timed to it.
   * - ``fab_clk``
     - in
     - 400 MHz (2.5 ns), asynchronous to geo_clk. Times AHB-Lite only.
   * - ``geo_rst_n``
     - in
     - active low, synchronous to geo_clk, at least 16 geo_clk cycles
   * - ``fab_rst_n``
     - in
     - active low, synchronous to fab_clk, at least 4 fab_clk cycles. It is the AHB-Lite bus reset (HRESETn), and the master must be reset with it.

The minimum lengths are derived in the specification (section Resets). The resets may be asserted alone or together, in any order and at any time.

West triangle input
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``w_valid``
     - in
     - 1
     - a beat is offered
   * - ``w_ready``
     - out
     - 1
     - the block takes the beat at this edge; a register output
   * - ``w_tri_en``
     - in
     - 2
     - lanes present, bit l for lane l; never 00 while ``w_valid`` is 1 (the assembler sends 01 or 11), except in revision C
   * - ``w_last``
     - in
     - 1
     - this beat closes the batch
   * - ``w_pos``
     - in
     - 576
     - FP32 coordinate of lane l, vertex v, axis a (x, y, z) at bits [(l*9 + v*3 + a)*32 +: 32]

A beat is taken at a rising edge where ``w_valid`` and ``w_ready`` are both 1. The two lanes of the k-th beat of a batch carry batch indices 2k and 2k+1. Each ``w_tri_en`` bit is honoured alone, so a lane that is absent never passes, is never replayed and has its visibility bits and valid bit at 0, while the beat still takes its two indices. A batch closes on a beat with ``w_last`` or on its 8,192nd beat, whichever comes first, and the next beat starts a new batch at index 0.

A beat must carry at least one lane, so ``w_tri_en`` must not be 00 while ``w_valid`` is 1. The top takes an apply and closes a batch on any beat, but each slice loads its active set and marks the first and last beats of a batch only on a beat with a lane present. A beat with no lane that is the first after an apply therefore leaves the slices on their old sets while ``APPLY`` reads 0, and one that closes a batch leaves the batch's last bitmask word unwritten, so the replay sends whatever that word held from an older batch of the same bank. The testbench flags every beat offered with ``w_tri_en`` at 00. Revision C takes such a beat as a beat of its batch (section Revision C).

The top's logic acts on a registered copy of ``geo_rst_n``, so it enters and leaves reset one edge after the pin, and the logic behind the west port (the front and batch control) takes a second copy one edge later. ``w_ready`` is 0 from the second edge at which ``geo_rst_n`` is low and rises at the second edge at which it is high again. A beat offered in the cycle before that second low edge is taken there by logic that is still out of reset, and is dropped with the other beats in flight. No beat is taken at an edge at which the logic behind the west port is in reset, and the first beat that can be taken after a reset finds it running. Outside reset, ``w_ready`` falls only when a beat closes the filling bank while the other bank is not free, and rises again at the edge at which that bank becomes free, two edges after the one at which its end-of-batch transfer is sent. A closing beat taken at the edge at which the other bank becomes free does not stall the input. It never depends combinationally on ``w_valid``. ``w_valid`` may fall without a transfer (the block needs no hold of an offered beat).

East visibility output
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``e_vis_valid``
     - out
     - 2
     - bit l: lane l of a beat is presented
   * - ``e_vis``
     - out
     - 16
     - bits [7:0] lane 0, [15:8] lane 1; bit c is 1 if the triangle survives cascade c
   * - ``e_vis_idx``
     - out
     - 14
     - batch index of lane 0 (even); lane 1 is this plus 1

There is no back-pressure. A beat taken at edge n is presented on these ports from edge n + 10 and is taken by the shadow setup unit at edge n + 11, so the latency is exactly 11 cycles (``VIS_LATENCY``). ``e_vis_valid`` is 0 for a beat lane that was absent, and is 0 in every cycle without a beat. ``e_vis`` and ``e_vis_idx`` are 0 when ``e_vis_valid`` is 0. A visibility bit of a cascade that is disabled for the beat's batch is 0.

East replay output
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``e_rep_valid``
     - out
     - 2
     - survivors in lane 0 and lane 1 (01 or 11)
   * - ``e_rep_idx``
     - out
     - 28
     - batch index of lane 0 [13:0] and lane 1 [27:14]
   * - ``e_rep_casc``
     - out
     - 6
     - cascade of lane 0 [2:0] and lane 1 [5:3]
   * - ``e_rep_eob``
     - out
     - 1
     - end-of-batch transfer; ``e_rep_valid`` is 00 with it
   * - ``e_rep_credit``
     - in
     - 2
     - each set bit returns one credit

A transfer is a cycle in which ``e_rep_valid`` is not 00 or ``e_rep_eob`` is 1, and it takes exactly one credit. The block's credit counter is 0 after ``geo_rst_n`` and holds at most 32 credits. It counts credits from the second edge at which ``geo_rst_n`` is high, and a credit returned earlier is lost. The receiver supplies the initial credits: after reset it returns one credit for each free entry of its buffer (at most 32 in all), from the second edge at which ``geo_rst_n`` is high, and later one for each entry that it frees. The block never sends without a credit. A credit returned in the same cycle as a transfer is counted in that cycle, and a credit taken at edge t can pay for a transfer on ``e_rep_*`` from edge t + 1. Because the counter restarts at 0, the receiver must be reset together with ``geo_rst_n``; the block never sends a transfer during reset.

Order: batches are replayed in the order in which they closed. Within a batch, the enabled cascades that have survivors are replayed in ascending cascade order, and within a cascade the survivors come in ascending batch index. Lane 0 of a transfer precedes lane 1. The two lanes of one transfer may belong to one cascade only. Every batch ends with exactly one end-of-batch transfer, also a batch without survivors or without an enabled cascade. A transfer never holds survivors of two batches. ``e_rep_idx`` and ``e_rep_casc`` are 0 in lanes that are not valid.

AHB-Lite register port
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``hsel``
     - in
     - 1
     - slave select
   * - ``haddr``
     - in
     - 12
     - byte address
   * - ``htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``hwrite``
     - in
     - 1
     - write
   * - ``hsize``
     - in
     - 3
     - must be 010 (word)
   * - ``hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - the bus's ready (the previous transfer's data phase ends)
   * - ``hreadyout``
     - out
     - 1
     - this slave's ready
   * - ``hrdata``
     - out
     - 32
     - read data
   * - ``hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR

An address phase is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1. IDLE and BUSY get a zero-wait OKAY. A transfer gets the two-cycle ERROR response (``hreadyout`` 0 with ``hresp`` 1, then ``hreadyout`` 1 with ``hresp`` 1) when ``hsize`` is not 010, when ``haddr[1:0]`` is not 00, when the address is unmapped (below), or when the geo_clk side is in reset or has been reset while the transfer was pending. Any other transfer inserts wait states until the geo_clk side has completed it, then answers OKAY with ``hreadyout`` 1. With geo_clk at 1.10 or 1.20 GHz it has at most 7 wait states for a top register and 11 for a slice register, also when its address phase overlaps the last cycle of the previous transfer's data phase (specification, section Register bridge). One transfer is in flight at a time. ``hrdata`` is 0 except in the last cycle of an OKAY read.

Address map: the top's registers at 0x000 to 0x0FF, slice c at 0x100 x (c + 1) to 0x100 x (c + 1) + 0xFF for c below ``SLICES``. Inside a present slice every word address answers (unlisted words read 0 and ignore writes). Unlisted words of the top's range, slices at or above ``SLICES`` and 0x900 and up answer ERROR.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x5343, [7:0] ``SLICES``
   * - 0x004
     - ``ENABLE``
     - RW
     - [SLICES-1:0] programmed cascade enable mask; other bits read 0
   * - 0x008
     - ``APPLY``
     - RW
     - write 1 to bit 0 to request an apply; bit 0 reads 1 while the request is pending; writing 0 has no effect
   * - 0x00C
     - ``ACTIVE_ENABLE``
     - RO
     - [7:0] the enable mask taken by the last apply
   * - 0x010
     - ``STATUS``
     - RO
     - [1:0] bank 0 state, [3:2] bank 1 state (0 free, 1 filling, 2 full, 3 replaying), [5:4] close queue entries, [6] replay busy: a batch is being replayed or a transfer waits in the east FIFO, [7] ``w_ready``, [9:8] bank b read: bank b is replaying and every cascade of its batch that is replayed has reported its last read, [21:16] credits. Revision B: [9:8] is 1 only in the cycle before the bank becomes free (section Revision B)
   * - 0x014
     - ``BATCHES``
     - RO
     - batches closed since reset, wraps at 2^32. Counts at the edge that takes the closing beat
   * - 0x018
     - ``REPLAYED``
     - RO
     - end-of-batch transfers sent since reset. Counts two edges after the edge that puts the transfer on ``e_rep_*``
   * - 0x01C
     - ``SURVIVORS``
     - RO
     - survivors sent since reset (a transfer with 11 counts 2). Counts two edges after the edge that puts the transfer on ``e_rep_*``

Bits that the table does not list read 0. Every register resets to 0 on ``geo_rst_n`` (``ID`` aside).

Slice registers
---------------

Each slice c holds a programmed set, written by software, and an active set, which the slice uses. Word address w of slice c is at byte 0x100 x (c + 1) + 4w.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - fields
   * - 0x00 to 0x05
     - ``XLO``, ``XHI``, ``YLO``, ``YHI``, ``ZLO``, ``ZHI``
     - RW
     - [23:0] cascade c's region bound (coordinate format)
   * - 0x06 to 0x0B
     - ``FINER_XLO`` to ``FINER_ZHI``
     - RW
     - [23:0] cascade c - 1's region, for exclusion
   * - 0x0C, 0x0D
     - ``ORIGIN_X``, ``ORIGIN_Y``
     - RW
     - [23:0] texel grid origin (coordinate format)
   * - 0x0E, 0x0F
     - ``SCALE_X``, ``SCALE_Y``
     - RW
     - [23:0] texels per coordinate unit, unsigned, 8 fraction bits
   * - 0x10
     - ``CONTROL``
     - RW
     - [0] ``FINER_ENABLE``: cascade c - 1 is enabled and excludes; other bits read 0. Revision B adds [1] ``CONSERVATIVE`` (section Revision B)
   * - 0x20 to 0x30
     - ``ACTIVE_*``
     - RO
     - the active copy of words 0x00 to 0x10 (revision B: ``ACTIVE_CONTROL`` [1] is the active ``CONSERVATIVE``)
   * - 0x3F
     - ``SLICE_STATUS``
     - RO
     - [0] replay reader busy, [1] bank 0 has a non-empty word, [2] bank 1 has a non-empty word

Writes take bits [23:0] (bit 0 for ``CONTROL``) and ignore the rest. Software must still write 0 to the bits of ``CONTROL`` that it does not use (bits [23:1] in revision A), because revision B gives bit 1 a meaning. Coordinate-format fields read back sign-extended to 32 bits and scales zero-extended, and every other bit that the table does not list reads 0. A write to a read-only register answers OKAY and changes nothing. With ``cf_we`` and ``cf_re`` both set, the write lands and the read returns the value from before it, and a read of ``ACTIVE_*`` in the cycle of a load returns the set from before the load. A read whose byte beats meet a load can return bytes of both sets. For example, ``ACTIVE_ORIGIN_X`` can read 0xFF8972CB when the sets before and after the load hold 0xFFC02BCB and 0xFF897216, byte 0 coming from the old set. A read of ``ACTIVE_*`` made after ``APPLY`` has read 0, with no write of ``APPLY`` between, is whole. Every register resets to 0. A bound holding 0x800000 (a low bound) or 0x7FFFFF (a high bound) leaves that side open. Software programs ``FINER_ENABLE`` of slice c equal to bit c - 1 of ``ENABLE``, and 0 in slice 0.

Applying a register set
-----------------------

Software writes the programmed sets and ``ENABLE``, then writes 1 to ``APPLY``. The first beat of a batch that is taken after the write has reached the geo_clk side loads every slice's active set from its programmed set and takes ``ENABLE`` as that batch's enable mask. ``APPLY`` then reads 0 and ``ACTIVE_ENABLE`` shows the mask. A first beat taken in the same cycle as the write arrives does not load. Every beat is judged with the set that was active for its batch, also while the previous batch is still in the pipeline. A batch without an apply keeps the previous batch's sets and mask.

Requests that meet:

- A write to a programmed register while ``APPLY`` reads 1 lands in this apply or the next one, and the order is free. Software waits for ``APPLY`` to read 0 before writing the next set.
- A register never tears: each write lands whole before or after a load, also one made while ``APPLY`` reads 1. A slice write whose first byte beat would meet a load on its way to the slices waits for up to two geo_clk cycles before it starts.
- A write of ``APPLY`` while a request is already pending has no further effect.

Replay and fill of one bank
---------------------------

A bank is written by one batch and read by that batch's replay, and the two never meet on the same SRAM: the replay starts no earlier than 12 cycles after the closing beat was taken (``BANK_FULL_DELAY``), when every slice has written the last word, and a new batch fills a bank only after it has been freed. If they were ever to meet, the write wins the port. The testbench asserts that no SRAM sees a read and a write in one cycle.

Resets alone
------------

- ``geo_rst_n`` alone: the whole geo_clk side returns to its reset state. Beats in flight are dropped without a visibility output, closed and filling batches are dropped without replay or end-of-batch transfer, and credits restart at 0. ``w_ready`` and every ``e_*`` valid are 0 from the second edge of the reset until it ends. An AHB-Lite transfer that is pending when the fab_clk side sees the reset (at most 4 fab_clk cycles after ``geo_rst_n`` falls) ends with ERROR, and later transfers get ERROR until the fab_clk side sees the reset end (at most 4 fab_clk cycles after ``geo_rst_n`` rises). Register writes whose OKAY was given before the reset are lost with the registers.
- ``fab_rst_n`` alone: the fab_clk side returns to idle (``hreadyout`` 1, ``hresp`` 0) and abandons a pending transfer. The geo_clk side finishes the abandoned access (a write may still land) but discards its answer, and serves the next transfer afresh. A master that is not reset with ``fab_rst_n`` would take the abandoned transfer as OKAY, and a read as 0. The geo_clk side and the traffic on the west and east ports carry on.
- Both together: the block as after power-up.

Scan
----

``scan_en`` (in), ``scan_in[SCAN_CHAINS-1:0]`` (in) and ``scan_out[SCAN_CHAINS-1:0]`` (out), with ``SCAN_CHAINS`` = 2 x ``SLICES`` + 4 (20). Chain 4j + k (j below ``SLICES`` / 2, k below 4) runs through chain k of slice 2j and then chain k of slice 2j + 1. Chains 2 x ``SLICES`` to 2 x ``SLICES`` + 2 hold the top's own geo_clk flops and the last chain its fab_clk flops. ``scan_en`` is 0 in functional mode. In shift mode every clock runs at 100 MHz and each chain shifts one bit a cycle. The flops have only an inverted output, so a chain may invert: the chain lengths and inversions are listed with the layout. The top's ``scan_out`` is 0 in the RTL and follows the chains in the layout. It carries nothing in functional mode.

Slice ports
-----------

Every slice input goes straight into a register and every output comes straight from one. Unless a row says otherwise, an output is 0 when it has nothing to say, so that the top can merge slices with OR gates.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``geo_clk``, ``geo_rst_n``
     - in
     - 1, 1
     - clock, and the reset delayed by two stages at the top
   * - ``bx_valid``
     - in
     - 2
     - lanes of a beat
   * - ``bx_first``, ``bx_last``
     - in
     - 1, 1
     - the beat opens or closes its batch
   * - ``bx_load``
     - in
     - 1
     - copy the programmed set to the active set with this beat
   * - ``bx_keep``
     - in
     - 2
     - the lane has a NaN coordinate and passes every cascade
   * - ``bx_bank``
     - in
     - 1
     - bank (SRAM 0 or 1) of the beat's batch
   * - ``bx_beat``
     - in
     - 13
     - beat number k in the batch
   * - ``bx_box``
     - in
     - 288
     - lane l's box at [l*144 +: 144]: xmin, xmax, ymin, ymax, zmin, zmax, 24 bits each
   * - ``ps_pass``
     - out
     - 2
     - pass bits of the beat that entered 4 cycles earlier (register stages: input, multiply 1, multiply 2, pass)
   * - ``cf_sel``, ``cf_we``, ``cf_re``
     - in
     - 1, 1, 1
     - register access to this slice (``cf_sel``) with write or read
   * - ``cf_addr``, ``cf_wdata``
     - in
     - 8, 8
     - word address in [7:2] and byte in [1:0], and that byte of the write data
   * - ``cf_rdata``
     - out
     - 8
     - the addressed byte of the read data, 2 cycles after the read's request is at the pins, for one cycle
   * - ``rp_start``
     - in
     - 1
     - start the replay of bank ``rp_bank`` up to word ``rp_last_word``
   * - ``rp_bank``, ``rp_last_word``
     - in
     - 1, 8
     - valid with ``rp_start``
   * - ``rp_go``
     - in
     - 1
     - the slice may send transfers
   * - ``rp_valid``, ``rp_idx``
     - out
     - 2, 28
     - up to two survivors (batch indices) a cycle, lane 0 the lower
   * - ``rp_done``
     - out
     - 1
     - with the cascade's last transfer, or alone if it had none
   * - ``rp_lastrd``
     - out
     - 1
     - one cycle: the reader will not read the bank again for this start, also when there was no non-empty word to read
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; ``scan_out`` is tied to 0 in the RTL and driven by the chains in the layout

Revision B
----------

Revision B changes what is seen at the ports and registers in two places, described below, and nothing else. The function behind them is in the specification (section Revision B). With ``CONSERVATIVE`` at 0 in every slice, revision B gives the same visibility vectors and the same replayed survivors as revision A for the same beats, in the same order. What differs is the edge at which ``w_ready`` rises after a stall, and with it the cycles at which later beats are taken and their outputs appear, and the ``STATUS`` fields listed below.

Slice control register
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - fields in revision B
   * - 0x10
     - ``CONTROL``
     - RW
     - [0] ``FINER_ENABLE`` as in revision A, [1] ``CONSERVATIVE``: the small test of this cascade widens the texel box by half a texel on each side; other bits read 0
   * - 0x30
     - ``ACTIVE_CONTROL``
     - RO
     - [0] active ``FINER_ENABLE``, [1] active ``CONSERVATIVE``; other bits read 0

A write of ``CONTROL`` takes bits [1:0] and ignores the rest, and software must write 0 to bits [23:2]. ``CONSERVATIVE`` resets to 0, and while the active bit is 0 the cascade judges every lane as in revision A. It is part of the programmed set and is applied like every other field of it: the first beat of a batch taken after an ``APPLY`` has reached the geo_clk side copies it into ``ACTIVE_CONTROL``, and every beat is judged with the value active for its own batch, also while beats of the previous batch are still in the slice. The rules of section Applying a register set, requests that meet included, hold for it unchanged. A write of ``CONTROL`` lands whole, both bits together.

With the active bit set, a lane that is present passes cascade c when it is kept, or when its box overlaps the region and is not excluded. The widened box always holds a sample centre, so the small test removes no lane. The visibility bit is still 0 when the cascade is disabled for the batch, and the replay takes the same pass bits.

This is the one place where revision B breaks a promise of revision A. Revision A ignores a 1 written into bit 1 of ``CONTROL``, and revision B takes it. Software that writes 0xFFFFFFFF to ``CONTROL`` reads back 0x1 in revision A and 0x3 in revision B, and in revision B it turns the conservative test on at the next apply. Software that writes 0 to the bits it does not use, as section Slice registers requires, sees no difference. The effect of such a write is only that more lanes survive, never that one is lost.

Bank release and ``w_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank that is replaying becomes free when every cascade of its batch that is replayed has reported its last read (``rp_lastrd`` at the slice's port), and at once after the sequencer takes a batch with no replayed cascade. Its end-of-batch transfer frees nothing. ``w_ready`` still falls only when a beat closes the filling bank while the other bank is not free, and it rises again at the edge at which that bank becomes free:

.. list-table::
   :header-rows: 1

   * - last replayed cascade of the batch
     - ``w_ready`` rises
   * - in slices 0 to 3
     - 6 edges after the edge at which that slice raises ``rp_lastrd``
   * - in slices 4 to 7
     - 5 edges after the edge at which that slice raises ``rp_lastrd``
   * - none (no cascade enabled, or none with survivors)
     - 3 edges after the sequencer takes the batch; edge n + 17 after a closing beat taken at edge n when the sequencer is idle as the bank becomes full

The first beat of the next batch can be taken at the edge after the one at which ``w_ready`` rises. ``w_ready`` still comes straight from a register and never depends combinationally on ``w_valid``.

Example: with credits to spare, a one-beat batch A without survivors is taken at edge 0 and a one-beat batch B at edge 1, so ``w_ready`` falls at edge 1. A's end-of-batch transfer is on ``e_rep_*`` from edge 16 in both revisions. ``w_ready`` rises at edge 18 in revision A and at edge 17 in revision B, and the next beat can be taken at edge 19 or 18. If the receiver holds back every credit, revision B still raises ``w_ready`` at edge 17, while revision A waits for a credit.

A bank's next batch can therefore fill, close and become full while survivors or the end-of-batch transfer of its previous batch are still to be sent. The order rules of section East replay output are unchanged: batches leave in close order, each with exactly one end-of-batch transfer that takes one credit, and no transfer holds survivors of two batches.

Top status in revision B
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - revision B
   * - [3:0] bank states
     - a bank goes from replaying (3) to free (0) at the edge at which it becomes free as above, while its batch may still be sending
   * - [5:4] close queue entries
     - can read 2, with two batches waiting while a third is replayed
   * - [6] replay busy
     - unchanged: 1 while a batch is replayed or a transfer waits in the east FIFO, also after its bank has been freed
   * - [9:8] bank b read
     - same definition as revision A, which makes it 1 only in the one cycle before bank b becomes free

``REPLAYED`` still counts end-of-batch transfers, so after the early release it can lag the bank states by the batches whose end-of-batch transfer has not yet been sent.

Revision C
----------

Revision C is the 1.20 GHz grade with one change in the slice: a beat with no lane (``w_tri_en`` = 00) is taken as a full member of its batch. The grade's ports and registers are revision B's, with geo_clk at 1.20 GHz (833 ps), and all of this document holds for revision C as for the grade except the rule on ``w_tri_en`` and the slice ports listed below. The function behind the change is in the specification (section Revision C). For a stream in which every beat carries a lane, revision C gives the same outputs as the grade in the same cycles.

Beats with no lane
~~~~~~~~~~~~~~~~~~

``w_tri_en`` may be 00 while ``w_valid`` is 1. Such a beat is taken under the same handshake as any other, and takes its place k in the batch and the batch indices 2k and 2k + 1. Neither index passes a cascade or is replayed. The table sets what it does in revision C beside what the same beat did in the grade, where it was not allowed.

.. list-table::
   :header-rows: 1

   * - the beat with no lane
     - revision C
     - revisions A, B and the grade
   * - on ``e_vis_*``, 11 cycles after it was taken
     - ``e_vis_valid`` 00 with ``e_vis`` and ``e_vis_idx`` 0, the same as a cycle without a beat
     - the same
   * - first beat of a batch after an apply
     - every slice loads its active set, the top takes ``ENABLE`` as the batch's mask, and ``APPLY`` reads 0
     - the top takes the mask and ``APPLY`` reads 0, but the slices keep their old sets
   * - closes the batch (``w_last``, or its 8,192nd beat)
     - the batch closes and every slice writes its last word, with 0 in the beat's two bits
     - the batch closes, but the last word is not written and the replay sends what an older batch of the bank left there
   * - first slot of a bitmask word (k mod 32 = 0)
     - the word starts empty
     - the word keeps the bits of the word before it, which are written again under the new word's address
   * - last slot of a bitmask word (k mod 32 = 31)
     - the word is written
     - the word is not written
   * - in any other slot
     - its two bits are 0
     - the same

A batch whose beats all have no lane has no survivors and is replayed as its end-of-batch transfer alone. ``BATCHES`` counts it, and ``w_ready`` falls and rises for it as for any batch.

Slice ports in revision C
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - revision C
     - revisions A, B and the grade
   * - ``bx_valid``, ``bx_first``, ``bx_beat``
     - a beat is a cycle in which ``bx_valid`` is not 00, ``bx_first`` is 1 or ``bx_beat`` is not 0. In a cycle without a beat the top must drive all three, ``bx_last`` and ``bx_load`` to 0, and within a batch only the first beat has ``bx_beat`` = 0
     - a beat is a cycle in which ``bx_valid`` is not 00, and the other tags are ignored without one
   * - ``bx_load``
     - loads the active set by itself, so the top raises it only together with a taken beat's ``bx_first``
     - loads only together with a lane in ``bx_valid``
   * - ``ps_pass``
     - 00 for a beat with ``bx_valid`` 00
     - the same

The widths, register stages and timing of every slice port are the grade's.

Revisions D, E and F
--------------------

Revision F is revision A, revision D is revision B and revision E is revision C, each with ECO D at the top (the function is in the specification, section Revisions D, E and F). Revision F replaces revision A, revision D replaces revision B, and revision E replaces revision C and the grade. Revisions A, B and C and the grade are not for use and differ from this document in three places:

- A write to a slice register made while ``APPLY`` reads 1 can tear: a load can meet its byte beats, so that the batch is judged with some bytes of each value.
- The front and batch control take the top's reset copy together with ``w_ready``, so a beat taken at the second edge at which ``geo_rst_n`` is low is taken by logic that is already in reset and lost.
- A slice write has at most 10 wait states.

Their ports show the same reset behaviour as revisions D, E and F, and reads and top registers do not differ.
