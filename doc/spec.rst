Shadow cascade cull unit: specification
=======================================

The shadow cascade cull unit (SCU) sits in the geometry engine of each processing cluster, between the primitive assembler on its west side and the shadow setup unit on its east side. The shader array's position-only pass has already moved every vertex into light view space. The SCU takes two triangles per geo_clk cycle, tests each against up to eight shadow cascades at once, and reports an 8-bit visibility vector per triangle a fixed 11 cycles later. Each cascade also keeps a bitmask of its survivors, and once a batch of up to 16,384 triangles has closed, the survivors are replayed east, cascade after cascade, at up to two a cycle over a credit-based link.

The block is one top level (``scu_top``) and one hardened slice (``scu_slice``) placed ``SLICES`` = 8 times. Slice c holds cascade c, cascade 0 being the finest. Ports and registers are in `Interface`, and the review of the plan is in `Design review`.

Number formats
--------------

Positions arrive as IEEE-754 single precision x, y and z in light view space, normalized so that the coarsest cascade lies inside [-1, 1). The top converts each coordinate to a 24-bit two's complement fixed-point code with 22 fraction bits, so a code c stands for c / 2^22 and the range is [-2, 2). One code is 2^-22 (about 2.4e-7), well below a texel of the finest cascade.

Every conversion gives two codes, a floor (rounded toward minus infinity) for box minima and a ceiling (rounded toward plus infinity) for box maxima, so a box only ever grows. The rules for special values are:

.. list-table::
   :header-rows: 1

   * - input
     - floor and ceiling
   * - finite, inside [-2, 2)
     - floor(v x 2^22) and ceil(v x 2^22), exact
   * - at or above 2, and +infinity
     - both 0x7FFFFF
   * - below -2, and -infinity
     - both 0x800000 (a ceiling that would be 2^23 also saturates to 0x7FFFFF)
   * - zero of either sign
     - both 0
   * - denormal
     - converted by its exact value like any nonzero value below one code: a positive one gives floor 0 and ceiling 1, a negative one floor -1 (0xFFFFFF) and ceiling 0
   * - NaN (any payload)
     - the lane is marked to keep (``bx_keep``); its box codes are 0 and are not used

A box is (xmin, xmax, ymin, ymax, zmin, zmax): for each axis, the minimum of the three vertices' floors and the maximum of their ceilings. A box whose true extent lies beyond the range saturates to the extreme codes, which keeps every test below conservative.

A cascade region is six bounds in the same code. The region holds the closed intervals [XLO, XHI], [YLO, YHI], [ZLO, ZHI]. A low bound of 0x800000 or a high bound of 0x7FFFFF opens that side, because every code compares inside it. Every other code is a closed bound that no saturated box coordinate can reach from beyond the range. For example a wall with every vertex at z = -3.0 saturates to zmin = zmax = 0x800000 and still overlaps a cascade whose near bound ZLO is 0x800000, the open code (finding DR-8 of the review).

Texel grid: each cascade has an origin (coordinate code) and a scale in texels per coordinate unit (unsigned, 16 integer and 8 fraction bits). The texel coordinate of a box coordinate x is t = (x - origin) x scale, formed exactly with 30 fraction bits and then rounded outward to quarter texels (2 fraction bits): floor for minima and ceiling for maxima. With 24-bit coordinates and scales the result always lies within plus or minus 2^20 quarter texels (the largest case is the ceiling of (2^24 - 1)^2 / 2^28), so it fits a 22-bit signed code without saturation.

Cull function
-------------

For a lane of a beat that is present, in cascade c:

- overlap: the box overlaps cascade c's region on all three axes, xmax >= XLO and xmin <= XHI and the same for y and z, all signed compares;
- excluded: ``FINER_ENABLE`` is 1 and the box lies wholly inside cascade c - 1's region, xmin >= FINER_XLO and xmax <= FINER_XHI and the same for y and z;
- small: the texel box [tmin, tmax] holds no texel sample centre in x or none in y, where a sample centre is k + 0.5 for an integer k, so the test in x is that some integer k has tmin <= k + 0.5 <= tmax;
- pass = keep or (overlap and not excluded and not small).

The visibility bit of cascade c is pass and the cascade is enabled in the beat's batch. A kept lane (NaN) therefore survives in every enabled cascade, and neither exclusion nor the small test removes it. A disabled finer cascade excludes nothing, since software programs ``FINER_ENABLE`` from ``ENABLE`` (see `Interface`, section Slice registers).

Example: with origin 0 and scale 256.0 (0x010000), a triangle whose x extent is [0.0005, 0.0006] has the texel box [0.128, 0.154], which rounds outward to [0, 1] quarter texels, [0, 0.25] texels. It holds no centre, so the triangle is small and culled. One with x extent [0.0010, 0.0012] has the exact texel box [0.256, 0.307], which holds no centre either, but it rounds outward to [1, 2] quarter texels, [0.25, 0.5] texels, which touches the centre 0.5, so the triangle passes. Rounding outward can let a triangle pass that exact arithmetic would cull, never the reverse.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - where
   * - n
     - west input register: ``w_pos``, lanes, last, and the beat's tags
     - top, west zone
   * - n + 1
     - converter stage 1
     - top, west zone
   * - n + 2
     - converter stage 2: floors, ceilings, NaN flags
     - top, west zone
   * - n + 3
     - box former: boxes and tags, the spine launch register
     - top, west zone
   * - n + 4
     - slice input (columns 1 and 2), or spine midpoint register (columns 3 and 4)
     - slice, corridor
   * - n + 5 to n + 7
     - multiply 1, multiply 2, pass (columns 1 and 2); columns 3 and 4 one cycle later
     - slice
   * - n + 8
     - pass bits of columns 1 and 2 at the corridor midpoint; ``ps_pass`` of columns 3 and 4
     - corridor, slice
   * - n + 9
     - visibility assembly
     - top, east zone
   * - n + 10
     - east output register
     - top, east zone

A beat taken at edge n therefore reaches ``e_vis`` at edge n + 10 and the receiver takes it at edge n + 11: 11 cycles, of the 18 allowed. Every slice sees the beat 4 or 5 cycles after it was taken and every pass bit arrives at the assembler at edge n + 8, so every slice has the same depth and the assembler needs no alignment. Nothing after the west input register ever stalls. The 7 spare cycles are left for closure, and no wire in the plan spans more than about 230 um in one cycle.

Inside a slice the three stages after the input register split the work as follows. The first holds the twelve compares per lane of the box test and the exclusion, registered as one bit per lane, and the 25-bit differences to the texel origin. The second holds the eight 25 x 24 products with their outward rounding, the ceiling's rounding constant added in the multiplier's adder tree. The third holds the sample-centre test and the pass register. The centre test is short, so the texel registers feed a small block of logic that a later change can extend.

Tags: the west input register stores for each beat its bank, its beat number k, whether it is the first or last of its batch, whether it loads a register set, and the lane bits. The box former adds ``bx_keep``. These travel with the beat on the spine (309 bits: 288 of boxes, 21 of tags).

Batches and banks
-----------------

A batch of up to 8,192 beats fills one bank. Each slice holds two 256 x 64 SRAMs, bank 0 in SRAM 0 and bank 1 in SRAM 1. Beat k's pass bits go to word k / 32, bits 2(k mod 32) and 2(k mod 32) + 1, so word w holds indices 64w to 64w + 63. The slice packs pass bits in a 64-bit word register and writes the word when it is full or when the batch closes, padding the rest with zeros because the SRAM has no write mask. It also keeps, for each bank, a 256-bit map of the words that have a set bit. The map of a bank is cleared by the first beat of a batch that fills it.

The top keeps the bank states: free, filling, full and replaying. After reset both banks are free and the first beat fills bank 0. When a beat closes the filling bank:

- the top pushes an entry (bank, last word, the batch's enable mask and a per-cascade flag of whether any enabled pass bit was seen) into the two-entry close queue;
- the bank becomes full ``BANK_FULL_DELAY`` = 12 cycles after the closing beat was taken, when every slice has written its last word (the last write reaches an SRAM of columns 3 and 4 at edge n + 10), and only then is its entry visible to the replay sequencer;
- if the other bank is free, the next beat fills it without a gap; otherwise ``w_ready`` falls and rises again at the edge at which that bank becomes free.

A bank becomes free two edges after the one at which its batch's end-of-batch transfer leaves on ``e_rep_*``, because the sequencer in the east zone reports the departure to batch control in the west zone through a register on each side, and ``w_ready`` rises at that same edge. A closing beat that finds the other bank busy costs at least one stall cycle. The top also computes, for the bank that is replaying, whether every cascade of its batch has finished reading it. A cascade that is not replayed (disabled, or without survivors) counts as read from the moment the sequencer takes the batch, and a replayed one when its slice pulses ``rp_lastrd``, which the slice does as soon as no non-empty word is left up to the last word, also when it had none to read. This status is readable in ``STATUS``. A later stepping may free a bank on it, and then it must replace the end-of-batch term rather than be ORed with it, and apply only to the bank that is replaying: the protocol model shows a bank freed twice in the first case and freed before its replay in the second (see Protocol models).

Replay
------

The sequencer serves close queue entries in order. When it starts a batch it copies the head entry into its own registers and pops it, so the queue holds only batches that wait. For the batch it serves it starts each cascade that is enabled and has survivors, in ascending order, with ``rp_start`` to that slice. It starts the next cascade once the current one has reported ``rp_lastrd``, so the next slice reads its first words while the current slice still sends. Only one slice at a time has ``rp_go``, and the next slice gets it after the current one's ``rp_done``. When the last cascade is done (or at once when no cascade is replayed), the sequencer queues the end-of-batch transfer and moves on to the next entry.

The replay reader in each slice reads the bank's non-empty words in order, up to the batch's last word, with the next word prefetched so that a full word costs no bubble. It works from a registered copy of the word, never from the SRAM output directly, and sends the two lowest set bits each cycle as batch indices while ``rp_go`` allows. The top merges the slices' replay outputs, adds the cascade number, and holds transfers in a 16-entry east FIFO in front of the credit counter. It lowers a slice's ``rp_go`` early enough that every transfer in flight fits in the FIFO.

Throughput
----------

The input keeps two triangles per cycle as long as each batch's replay, end-of-batch transfer included, is done by the time the next batch has filled (its beat count plus 12 cycles). The replay of a batch takes at most

    sum over replayed cascades of (sum over its non-empty words of ceil(n / 2)) + 8 x (replayed cascades) + 16

cycles, with n the survivors in a word, provided credits do not run out. At 0.9 survivors per triangle over all cascades, a batch of B beats holds about 1.8 B survivors. Spread over eight cascades, they take about 0.96 B cycles, because a word of one cascade then holds about 7.2 survivors, about half of these counts are odd, and each odd count costs half a cycle more (3.85 cycles for each of the eight cascades' B / 4 words, 0.9625 B in all). With up to 80 cycles of overhead, such batches keep pace with the input (B + 12 cycles) from about B = 1,820 beats (3,640 triangles). Shorter batches, or a higher density, stall the input for the difference. The workload run of the testbench uses this density with full batches and some of 1,024 beats.

Dense replay, in which every triangle survives and credits never run out, sends close to two survivors a cycle (at least 1.9 over a window).

Replay costs
------------

What a replay costs beyond its transfers follows from the registers that it passes, so we count them here edge by edge. Take a batch whose closing beat is taken at edge n, whose bank becomes full after the previous batch's end-of-batch transfer, and whose replay never runs short of credit. Two depths depend on the column of the slice. Replay control reaches a slice's input register g edges after the sequencer's own register, and a transfer in a slice's output register reaches the sequencer's arrival register r edges after it. Columns 3 and 4 are wired to the sequencer directly (g = 1, r = 1), while columns 1 and 2 pass the corridor's midpoint register in both directions (g = 2, r = 2).

.. list-table:: From the closing beat to the first replay transfer
   :header-rows: 1

   * - edge
     - register
   * - n + 12
     - the bank becomes full, and batch control reports it (``BANK_FULL_DELAY``)
   * - n + 13
     - the report reaches the sequencer's arrival register
   * - n + 14
     - ``rp_start`` of the first replayed cascade, since the sequencer takes the entry and starts the cascade in one cycle
   * - n + 14 + g
     - the slice's input register takes ``rp_start``
   * - n + 15 + g
     - read request of the first non-empty word, whose address the bitmask writer has kept
   * - n + 16 + g
     - SRAM read
   * - n + 17 + g
     - registered copy of the word
   * - n + 18 + g
     - slice output register, with the word's two lowest survivors
   * - n + 18 + g + r
     - sequencer's arrival register
   * - n + 19 + g + r
     - east FIFO
   * - n + 20 + g + r
     - ``e_rep_*`` output register
   * - n + 21 + g + r
     - the receiver takes the transfer

The first transfer is therefore taken 8 cycles after edge n + 15 when the first cascade is in column 3 or 4 (slices 4 to 7), and 10 cycles after it in column 1 or 2 (slices 0 to 3). The sequencer raises that slice's ``rp_go`` one edge after ``rp_start``, so it arrives two edges before the first word is ready and never holds the first cascade back. The end-of-batch transfer follows the last survivor transfer without a gap. The last transfer and the slice's ``rp_done`` leave the slice on the same edge and reach the sequencer together, at edge A say. The sequencer drops the cascade at A + 1 and pushes the end-of-batch entry at A + 2, right behind the last transfer, which it pushed at A + 1. A replay of one cascade thus costs 8 or 10 cycles beyond its transfers, counted from edge n + 15 to the edge at which the receiver takes the end-of-batch transfer.

Look-ahead. Within a cascade the reader holds up to four words, in flight from the SRAM, in its three-entry queue or in the registered copy, and it counts them with four slots. A word whose last transfer enters the output register at edge R frees its slot at R. The next read request is registered at R + 1, the SRAM reads at R + 2, the copy holds the word at R + 3 and its first transfer leaves at R + 4. Four words cover those four edges, so a cascade sends a transfer every cycle even when each of its words holds only one or two survivors. A word with n survivors takes ceil(n / 2) cycles. ``rp_go`` also falls when the east FIFO could not take every transfer that it has already allowed, but with credits to spare the FIFO never holds more than one entry, so this does not slow the replay.

Hand-over. The sequencer registers ``rp_start`` of the next cascade b at the edge after the current cascade a's ``rp_lastrd`` reaches its arrival register, and b's ``rp_go`` at the edge after a's ``rp_done`` does. Both pulses come back the same way, so the hand-over depends on the lead of a, the number of edges from a's slice sending ``rp_lastrd`` to its sending the last transfer with ``rp_done``. If b's input register takes ``rp_start`` at edge T, it takes ``rp_go`` at T + lead, and b's first word is in its copy at T + 3. b's first transfer leaves one edge after the later of the two.

- With a lead of 3 or more, b's word waits for ``rp_go``. a's last transfer arrives at the sequencer at edge A, ``rp_go`` is registered at A + 1 and reaches b's input register at A + 1 + g, and b's first transfer leaves at A + 2 + g and arrives at A + 2 + g + r. Both then take the same three edges to the receiver, so the hand-over leaves g + r + 1 idle cycles at the port: 3 when b is in column 3 or 4, and 5 when it is in column 1 or 2.
- With a lead of 2, ``rp_go`` waits for the word, and the hand-over costs one idle cycle more. The lead is never less than 2.

Lead. Let X be the transfers of a cascade's last four non-empty words (all of them, if it has fewer) less the number of those words. X is 0 when each of them holds one or two survivors.

- The batch's first replayed cascade, and any cascade with five or more non-empty words, has a lead of 2 + X. Its reader is held back by its slots, so it requests the last word's read one edge after the word four places earlier frees its slot, and sends ``rp_lastrd`` one edge after that request. The last transfer follows after the transfers of the last four words, which are X + 4 cycles. A first cascade with four or fewer words requests every read in the edges right after its start and comes to the same count.
- A later cascade with four or fewer non-empty words requests all its reads in the four edges after its start, which can come well before its ``rp_go``. Its first transfer leaves max(4, lead of the previous cascade + 1) edges after its start, and its lead is 2 + X + max(0, lead of the previous cascade - 3).

The hand-over out of a cascade therefore costs the extra cycle exactly when that cascade's lead is 2. For the first cascade, or a cascade with five or more non-empty words, that is when each of its last four non-empty words holds one or two survivors. For a later cascade with four or fewer non-empty words of one or two survivors each, it is when the lead of the cascade replayed before it is 3 or less, for instance when the hand-over into it cost the extra cycle itself.

For example, take a batch in which cascades 0, 2 and 5 are replayed. Cascade 0 has 40 non-empty words, the last four with 1, 2, 1 and 1 survivors, so its X is 0 and its lead 2, and the hand-over to cascade 2 (column 2) costs 5 + 1 = 6 idle cycles. Cascade 2 has three words of one survivor each, so its lead is 2 + 0 + max(0, 2 - 3) = 2, and the hand-over to cascade 5 (column 3) costs 3 + 1 = 4. The replay costs 10 + 6 + 4 = 20 cycles beyond its transfers. Had cascade 0's last word held all 64 survivors (32 transfers), its X would be 31 and its lead 33, and the hand-over to cascade 2 would cost 5. Cascade 2 would then be started 33 edges before its ``rp_go``, its lead would be 32, and the hand-over to cascade 5 would cost 3.

In all, a replay costs beyond its transfers, from edge n + 15 to the end-of-batch transfer, 8 or 10 cycles for its first cascade, 3 or 5 for each hand-over by the column of the next cascade, and one more for each hand-over out of a cascade whose lead is 2. Eight replayed cascades cost 10 + 3 x 5 + 4 x 3 = 37 cycles, and up to 44 with every extra cycle. From the edge at which the bank becomes full, C replayed cascades cost at most 3 + 10 + 6 (C - 1) = 6 C + 7 cycles beyond their transfers, inside the bound of the previous section.

A slice started with nothing to read up to the last word sends ``rp_done`` and ``rp_lastrd`` together from its output register one edge after its input register took ``rp_start``. The sequencer starts only cascades whose survivor flag is set, so a replay does not meet this case.

The testbench holds these costs exactly, except in the one case that it accepts either way, a later cascade with four or fewer non-empty words of one or two survivors each, which the rule above now decides. A copy of the testbench that predicted every hand-over with this rule matched all 8,195 hand-overs and 3,751 whole replays that the testbench times exactly, in its eight runs at seeds 1 to 40. Among them were 119 hand-overs of that case, 35 of them with the extra cycle.

Resets
------

Both resets are synchronous and active low, and each may be asserted alone.

``geo_rst_n`` must stay low for at least 16 geo_clk cycles. The pin enters at the middle of the die's south edge, and the top's own logic takes a copy registered once beside it, because the pin's 410 ps budget leaves too little of the cycle to reach both zones (the east zone missed by 165 ps from a pin on the west edge). The top therefore enters and leaves reset one edge after the pin. The slices get the reset through a second register, and in revisions F, D and E so do the front and batch control, which the west port feeds (section Revisions D, E and F). Every valid bit of the pipeline, the spine and the slices clears on the first reset edge that reaches it, so 3 cycles would clear the datapath. The binding term is the register bridge: the fab_clk side must see the reset through its two-flop synchronizer, which needs the reset to span two fab_clk edges plus a setup margin, 5.5 ns at most, and 16 cycles (14.5 ns) leave margin for the fab_clk edge that samples the release too.

``fab_rst_n`` must stay low for at least 4 fab_clk cycles (10 ns). The request of the bridge is then low for at least 10 ns, and the geo_clk side, which samples it through two flops, sees the low level within 3 geo_clk cycles (2.7 ns), so it abandons the pending access. The fab_clk side's copy of the acknowledge resets to 1, and the fab_clk side raises a new request only after it has seen the acknowledge low through its synchronizer. If the geo_clk side has seen the request fall before it raises the acknowledge, it completes the access internally, does not raise the acknowledge, and serves the next request afresh. A new request can therefore never take the answer of an abandoned one.

Register bridge
---------------

The AHB-Lite slave runs on fab_clk. It holds the address, write data and direction of a transfer in fab_clk registers and raises a request level, which crosses into geo_clk through a two-flop synchronizer. The geo_clk side performs the access (top register, or slice over ``cf_*`` with a fixed round trip), holds the read data and an error bit in geo_clk registers, and raises the acknowledge level, which crosses back the same way. The fab_clk side then ends the transfer and drops the request, and the geo_clk side drops the acknowledge once it sees the request low. The data held on either side is stable whenever the other side samples it, so those paths are bounded by a maximum delay and need no synchronizer. A synchronized copy of ``geo_rst_n`` in fab_clk ends a pending transfer with ERROR. The geo_clk side answers a top register 1 cycle after it has seen the request and a slice register 9 cycles after. The register bus to the slices carries one byte a cycle, so a slice access is four beats on consecutive cycles, bytes 0 to 3 of the word, and each read beat comes back after a round trip of 5 cycles over the spine. A slice register takes its byte of a write at once, so a word is complete after the fourth beat, and the bridge never starts another access before then.

With fab_clk at 400 MHz and geo_clk at 1.10 or 1.20 GHz, an AHB-Lite transfer has at most 7 wait states (fab_clk cycles with ``hreadyout`` at 0) for a top register and 10 for a slice register in revisions A to C. They are 3 cycles before the request rises, because a transfer that follows another at once waits until the previous acknowledge has been seen low, then 2 or 5 cycles for the request to cross, the geo_clk side to answer and the acknowledge to reach the fab_clk side (at most 5 or 13 geo_clk cycles, with each synchronizer at its worst phase and each crossing at its bound of one geo_clk cycle of path delay), and 2 cycles through the acknowledge's synchronizer to ``hreadyout``. A transfer that finds the previous acknowledge already seen low has 2 fewer. In revisions F, D and E a slice write can wait two more geo_clk cycles while a load is on its way (section Revisions D, E and F), which makes at most 11 wait states for it.

Scan and clock gating
---------------------

Every flop is a scan flop (ASAP7's SDFH, whose only output is QN, so a chain can invert). A chain holds flops of one clock and never ends on the first stage of a synchronizer. Each slice has 4 chains, and the top joins them in pairs and adds its own chains (see `Interface`, section Scan), none longer than about 1,500 flops. Clock gates are ASAP7 ICGs behind a wrapper, with the test enable tied to ``scan_en``, one for each register group that shares an enable: the slice's programmed and active sets, its word register, its replay state, and the bridge's holding registers.

Power and supply
----------------

The block runs from one supply. Static IR drop is held to 3% of the supply on each rail, shared out because the two levels' drops add: at most 0.6% inside a slice and 2.4% at the top, counting 3 mW for each SRAM. At 1.5 to 3 W/mm2 the top needs a dense M8/M9 mesh fed from supply bumps at most 50 um apart on each rail, modelled as pad-sized feed points on the M9 straps. The slice's straps end on M6. At most 28% of the cells at each level are SLVT.

Size
----

The plan estimated about 24,000 cells for a slice and 16,000 for the top's own logic, 208,000 in all with eight slices, and 16 SRAMs. Synthesis of the frozen RTL gives 23,269 cells for a slice, besides its two SRAMs, and 15,893 for the top, so the block has 202,045 cells after synthesis (8 x 23,269 + 15,893). The final layouts hold 26,995 standard cells in a slice (run 09) and 23,397 at the top (run 10), taps and fill not counted, which makes about 239,000 placed cells (8 x 26,995 + 23,397 = 239,357). The estimate is the sum of the logic alone (8 x 24,000 + 16,000) and has no share for the cells that the layout flow adds after synthesis, 37,312 in this block. Nothing was padded or cut to meet either figure.

.. list-table:: Cells added between synthesis and the final layouts, by kind in the final DEFs (runs 09 and 10)
   :header-rows: 1

   * - kind
     - per slice
     - top
     - block
   * - hold buffers
     - 1,722
     - 3,536
     - 17,312
   * - buffers and gates of setup, slew and wire-length repair
     - 1,738
     - 2,942
     - 16,846
   * - port buffers
     - 390
     - 779
     - 3,899
   * - clock tree cells
     - 129
     - 318
     - 1,350
   * - reset repeaters and tie cells
     - 0
     - 11
     - 11
   * - synthesized cells that repair removed
     - -253
     - -82
     - -2,106
   * - in all
     - +3,726
     - +7,504
     - +37,312

Hold buffers are the largest share, and most of them sit between an input port and its first register. Every input of the slice and of the top goes straight into a register, and its minimum input delay is 0, counted from the mean clock arrival at the registers. At the fast corner each input bit therefore needs a delay of its own, to cover the 8 ps hold uncertainty, the derate on its register's clock path and that register's clock arrival after the mean. In a slice 965 of the 1,722 hold buffers are on paths from the input pins, 762 of them in front of the box bus's input register. At the top 3,279 of the 3,536 are on paths from input ports, 2,946 of them in front of the west input register, about five for each of the 576 bits of ``w_pos``. The pipeline is also register-heavy, with 2,808 flops in a slice (12% of its synthesized cells) and 4,074 at the top (26%), and every pair of neighbouring flops on a scan chain is a path with no logic at all. A slice has 390 hold buffers on its chains and the top 84. A further 124 in each slice stand at the SRAM inputs. Scan adds no cells of its own, since the scan flops replace the flops one for one.

Repair adds most of the rest. In a slice, setup repair adds 1,738 buffers and takes out 253 of the synthesized inverters. At the top, slew repair buffers the long spine nets (2,401 of its 2,762 buffers stand in the corridor's rows), and repair adds 47 repeaters for wire length and 133 rebuilt gates in place of 82 synthesized ones. Each level buffers its ports (390 in a slice, 779 at the top), and the clock trees add 129 cells to a slice and 318 to the top, the 4 of the slices' own branch included.

Floorplan and clocking
----------------------

The figures in this section are measured on the final layouts, the slice of run 09 and the top of run 10 (see the runs table).

The slice is a rectangle of 110.27 x 94.50 um, in the 7:6 shape of the plan. Its floorplan sizes it from the netlist. The cells take 3,325 um2 with their scan flops and the two SRAMs (16.72 x 42.0 um each) 1,404 um2, so 46% starting utilization, less 0.6% for the taps, asks for 10,417 um2 of core, which rounds up to 2,042 sites by 350 rows (10,420 um2). Cells, SRAMs and taps fill 45.7% of it at the floorplan and 49.3% once routed.

.. list-table:: Slice floorplan (run 09)
   :header-rows: 1

   * - item
     - placement
   * - die and core
     - 110.27 x 94.50 um, 10,420 um2
   * - SRAM of bank 0
     - x 0 to 16.72 um, y 51.84 to 93.84 um, MY
   * - SRAM of bank 1
     - x 93.55 to 110.27 um, y 51.84 to 93.84 um, R0
   * - keep-outs
     - 1.08 um halo around each SRAM, and a 6.48 um band in front of its pins that the placer leaves free of logic
   * - signal pins
     - 392 on the south edge, on M5, from x 0.78 to 109.79 um

The SRAMs stand upright against the west and east edges, 0.66 um below the north edge, with their pin edges facing the slice's centre, because their M4 supply straps must cross the slice's M5 straps. The 124 hold buffers of the SRAMs' inputs all stand in the bands in front of their pins. The multipliers and compare trees fill the space between the SRAMs and the pin edge. The pins follow the spine's bus order from west to east: the box bus with its tags from 0.78 to 85.60 um, the pass bits, the register bus from 86.27 to 93.56 um, the replay port from 93.76 to 106.96 um, and scan. ``geo_clk`` and ``geo_rst_n`` sit among the box bus pins, at 56.12 and 56.36 um.

The top is a rectangle of 541.13 x 200.88 um (2.69:1), long side west to east. Its height is two slices and a corridor of at most 12 um, rounded down to whole rows of 0.27 um: 744 rows, which leave a corridor of 11.88 um. Its width comes from the zones and the columns. A 45.36 um west zone, four columns and a 20 um east zone at 2.7:1 would leave column gaps of 11.98 um. The column pitch is rounded down to a multiple of 0.432 um, which is a whole number of 0.054 um sites and of 0.048 um M5 tracks, so the pitch is 121.824 um and each gap 11.556 um. The width is then 45.36 + 3 x 121.824 + 110.268 + 20.0 um, rounded up to a site. The core stops 1.08 um short of the west and east edges, so that the pins there stay clear of the straps' via stacks.

.. list-table:: Slices of the top (run 10)
   :header-rows: 1

   * - column
     - x (um)
     - north row, R0, y 106.38 to 200.88 um
     - south row, MX, y 0 to 94.50 um
   * - 1
     - 45.36 to 155.63
     - slice 0
     - slice 1
   * - 2
     - 167.18 to 277.45
     - slice 2
     - slice 3
   * - 3
     - 289.01 to 399.28
     - slice 4
     - slice 5
   * - 4
     - 410.83 to 521.10
     - slice 6
     - slice 7

Both rows face the spine corridor between them with their pin edges. The top's own logic is placed in three regions, and the rest of the top's cells stand in the corridor and the column gaps.

.. list-table:: Zones of the top (run 10)
   :header-rows: 1

   * - zone
     - extent (um)
     - cells (flops)
     - contents
   * - west
     - x 0 to 45.36, full height, placed from x 1.08
     - 16,334 (2,677)
     - input register, converters and box former, batch control, register bridge and AHB-Lite slave, top registers, the spine's read-back registers, 3,355 hold buffers and 673 port buffers
   * - midpoint
     - x 278.53 to 287.93, y 83.11 to 117.77, in the gap between the second and third columns and centred on the corridor
     - 616 (404)
     - the spine's midpoint registers, both reset stages, and their hold, repair and clock buffers
   * - corridor
     - y 94.50 to 106.38, x 45.36 to 521.10, outside the midpoint zone
     - 3,201 (none)
     - 2,364 slew repair buffers and 32 repeaters, 600 inverters and 146 gates of the spine and the column merges, 35 clock tree cells, the slices' own branch among them, 17 hold buffers
   * - column gaps
     - 11.56 wide, outside the midpoint zone
     - 44 (none)
     - 17 buffers of the scan ports and ``geo_rst_n``, and 27 repeaters, tie cells and gates
   * - east
     - x 521.10 to 541.13, placed within y 50.44 to 150.44
     - 3,202 (993)
     - replay sequencer with its east FIFO and credit counter, visibility assembler, east output registers

Of the midpoint zone's 616 cells, 274 stand in the rows of the gap and 342 in the corridor's rows. Within the height of the slice rows, the west zone's rows end 5.83 um before the first column and the east zone's start 5.83 um after the last. The gap between the second and third columns has rows only from x 283.28 to 287.93 um, beside the third column, and the gap between the first and second columns has a strip of the same width from x 161.46 to 166.10 um, beside the second column, which holds 15 of the 44 gap cells. The last gap has no rows.

The corridor carries every wire between the zones and the slices. In the routed top it is crossed by 485 nets between the second column and the midpoint (x = 246 um) and by up to 553 at the west end of the fourth column (x = 411 um), 253 of them box bus nets that run on to that column's pins. It offers 696 signal tracks on M2, M4 and M6 (264, 247 and 185) over its 11.88 um. ``w_*`` pins are on the west edge, spread over its height, and ``e_*`` pins on the east edge between y 70.48 and 129.61 um. AHB-Lite, ``fab_clk`` and ``fab_rst_n`` sit on the south edge within the west zone (x 1.02 to 41.15 um), ``geo_rst_n`` on the south edge in the middle gap (x 282.78 um), and the scan ports along the south edge.

geo_clk enters at the middle of the west edge. The top's tree runs along the corridor to its own flops, and the eight slices' clock pins hang on a branch of their own from the root, balanced over the pins and delayed so that the slices' registers, counting the insertion delay in the slice's timing views, are clocked with the top's port registers. Inside a slice the SRAMs' clock pins hang on the register tree. fab_clk clocks only the AHB-Lite slave and its side of the bridge.

Timing budget: of the 909 ps cycle, 27 ps go to setup uncertainty and about 5% to on-chip variation and flop overhead, which leaves about 690 ps of logic inside a slice and 660 ps on a path across the slice boundary. Revision A keeps at least 60 ps of setup slack on the multiply-to-compare path and on the ``w_ready`` path, which later changes extend.

Protocol models
---------------

The bank ping-pong, close queue, replay sequencer and credit link were model-checked before their RTL was written, with two Murphi models that ``make model`` runs (about 2 minutes). The messages model has 2 cascades, 2 words per batch, 3 batches, the two-entry close queue, a 2-entry east FIFO and a 2-entry receiver buffer, and checks ownership, each survivor sent exactly once, order, and that no state is stuck. The pipeline model follows ``w_ready`` cycle by cycle with the real 12-cycle write delay. Both pass under the revision A release and under the early release that counts every cascade not replayed as read. Four wrong variants give the expected counterexamples, which are kept as traces for the testbench: an early release that waits for every enabled cascade never frees a bank whose batch has no survivors in one of them, an early release ORed with the end-of-batch term frees a bank twice, one not limited to the replaying bank frees it before its replay, and a sequencer that pops its entry only at the end of the batch overflows the queue under the early release. The models leave out lane packing, the ``rp_go`` latency and FIFO headroom (one atomic step each), resets, the apply point, the visibility path and the register bridge.


Revision B
----------

Revision B adds two functional changes, made after netlist freeze on the routed databases: a conservative mode of the small-primitive test in every slice (ECO A), and an earlier reopening of a bank at the top (ECO B). Everything in the sections above still holds unless this section says otherwise, and every register and port of revision A keeps its name and meaning. The one promise of revision A that changes is that a 1 written into bit 1 of ``CONTROL`` is ignored, so software must write 0 to the bits of ``CONTROL`` that it does not use (see `Interface`, section Revision B). The RTL of revision B is revision A's with the two changes applied as patches.

Conservative small test (ECO A)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice gets one new control bit, ``CONSERVATIVE``, in bit 1 of its ``CONTROL`` register. It resets to 0, and a slice whose active ``CONSERVATIVE`` is 0 judges every lane exactly as in revision A. The bit belongs to the programmed set like ``FINER_ENABLE``: software writes it with ``CONTROL``, and the beat with ``bx_load`` copies it into the active set, where it reads back as bit 1 of ``ACTIVE_CONTROL``. A batch without an apply keeps it from the previous batch.

The small test uses the bit in the slice's third stage, two cycles after the region test, so the active value is registered twice beside its beat, as the scales are registered once for the multiply. Every beat is judged with its own batch's value, also in the cycles in which the last beats of one batch and the first beats of the next are in the slice together.

With the bit set, the test widens the texel box by half a texel on each side before it looks for a sample centre. The texel box is in quarter texels, so [tmin, tmax] becomes [tmin - 2, tmax + 2], and the test in x is that some integer k has tmin - 2 <= 4k + 2 <= tmax + 2, and the same in y. A triangle whose box touches any texel then passes, not only one whose box covers a sample centre. Overlap, exclusion, keep and the enable mask work as before.

Example: with origin 0 and scale 256.0 (0x010000), the triangle of the revision A example with x extent [0.0005, 0.0006] has the quarter-texel box [0, 1], that is [0, 0.25] texels.

.. list-table::
   :header-rows: 1

   * - ``CONSERVATIVE``
     - box tested (quarter texels)
     - box tested (texels)
     - nearest centre
     - small test in x
   * - 0
     - [0, 1]
     - [0, 0.25]
     - 0.5 (quarter 2), outside
     - small, the lane is culled
   * - 1
     - [-2, 3]
     - [-0.5, 0.75]
     - 0.5 (quarter 2), inside
     - holds a centre, the lane passes if y holds one too

Note that a widened box spans at least four quarter texels, so it always holds a centre. Every box that the block forms has tmin <= tmax, because a box has xmin <= xmax and the texel rounding only widens it, so with ``CONSERVATIVE`` set the small test culls no lane and a lane passes when it overlaps the region and is not excluded. That is what conservative rasterization asks for, since every triangle inside the region touches some texel. The slice therefore builds the mode as a term that clears the small result, which gives the widened test's answer for every box that the block forms. A widened copy of the centre test would need a second comparator for each of the four texel intervals of a beat, several times the gates that the routed slice can take as an ECO, and would differ only for a texel box with tmin > tmax, which the block never forms. A simulation check in the slice fails any such box.

Early bank release (ECO B)
~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B the bank that is replaying becomes free once every cascade of its batch has read it. This is the read status that revision A already computes and shows in ``STATUS`` (bank b read): a cascade that is not replayed (disabled, or without survivors) counts as read from the cycle in which the sequencer takes the batch, and a replayed one once its slice's ``rp_lastrd`` has reached the sequencer.

The read status replaces the end-of-batch term of revision A and is not ORed with it. The end-of-batch transfer is still sent for every batch, still takes one credit and still counts in ``REPLAYED``, but it frees no bank, because by the time it leaves its bank may already hold the next batch. The read status frees only a bank in the replaying state, so a full bank whose entry still waits in the close queue is never freed, even when none of its cascades will be replayed. The protocol models show the two faults that these rules avoid: a bank freed twice when the two terms are ORed, and a bank freed before its replay when the status is not limited to the replaying bank.

The read status comes from registers only. It enters batch control through the input register that revision A already has for it, and joins the ``w_ready`` logic only where the bank's free term is formed, so the path from ``w_last`` to the ``w_ready`` register is unchanged and no cycle is added. The bank becomes free, and ``w_ready`` rises if the input waits for that bank, at the same edge. Counting from the edge at which the slice of the last replayed cascade raises ``rp_lastrd``:

.. list-table::
   :header-rows: 1

   * - edge
     - slices 0 to 3 (columns 1 and 2)
     - slices 4 to 7 (columns 3 and 4)
   * - L
     - the slice raises ``rp_lastrd``
     - the slice raises ``rp_lastrd``
   * - L + 1
     - corridor midpoint register
     - sequencer arrival register
   * - L + 2
     - sequencer arrival register
     - the sequencer's read flags of the bank
   * - L + 3
     - the sequencer's read flags of the bank
     - the sequencer's status register
   * - L + 4
     - the sequencer's status register
     - batch control's input register: the read status is 1
   * - L + 5
     - batch control's input register: the read status is 1
     - the bank is free, ``w_ready`` rises
   * - L + 6
     - the bank is free, ``w_ready`` rises
     -

So ``w_ready`` rises 6 edges after the last ``rp_lastrd`` of a batch whose last replayed cascade is in slices 0 to 3, and 5 edges after it for slices 4 to 7, and the next batch's first beat can be taken at the edge after that. The read status is 1 in ``STATUS`` for exactly the one cycle before the bank becomes free.

A batch with no replayed cascade is read as soon as the sequencer takes it. Its bank is replaying from 2 edges after the sequencer's pop and free one edge later. For a batch whose bank becomes full while the sequencer is idle, with its closing beat taken at edge n, the bank is full at edge n + 12, the sequencer pops it at edge n + 14, the bank is replaying at edge n + 16 and free at edge n + 17.

Example: two one-beat batches without survivors, with credits to spare. Batch A's beat is taken at edge 0 and closes bank 0, batch B's beat is taken at edge 1 and closes bank 1 while bank 0 is busy, so ``w_ready`` falls at edge 1.

.. list-table::
   :header-rows: 1

   * - event
     - revision A
     - revision B
   * - bank 0 full
     - 12
     - 12
   * - batch A popped by the sequencer
     - 14
     - 14
   * - bank 0 replaying
     - 16
     - 16
   * - A's end-of-batch transfer on ``e_rep_*``
     - 16
     - 16
   * - bank 0 free, ``w_ready`` rises
     - 18
     - 17
   * - first beat of the third batch taken (at the earliest)
     - 19
     - 18

If the receiver holds back its credits, A's end-of-batch transfer waits, and in revision A ``w_ready`` waits with it. In revision B bank 0 is still free at edge 17, and the third batch fills it while A's end-of-batch transfer is still in the east FIFO.

Close queue and sequencer under the early release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules of the close queue and the sequencer do not change, but the early release reaches states that revision A never does. A bank can be filling, closed and full again while the survivors and the end-of-batch transfer of its previous batch are still being sent, and two batches can wait in the close queue while a third is replayed (``STATUS`` [5:4] reads 2). Two entries remain enough. A batch closes only into a free bank, a bank is free only after its previous batch has been popped, and the sequencer pops an entry when it starts the batch (section Replay), so at most one batch per bank waits in the queue. A sequencer that popped its entry only at the end of the batch would overflow the queue on the third close, as the protocol model shows.

Nothing that a slice still needs is overwritten by the next batch. A slice raises ``rp_lastrd`` only after it has issued its last SRAM read of the bank, and it takes its map of non-empty words, its first word and its last word only at ``rp_start``, while the words that it still has to send sit in its own registers. The sequencer has copied the batch's last word and survivor flags at its pop. The first write of the next batch reaches the bank's SRAM at least 16 cycles after the slice's own ``rp_lastrd`` of the previous batch (5 or 6 edges to the release, one to the first beat, and 9 or 10 from a closing beat to its write).

What revision B does not change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The visibility path and its latency of exactly 11 cycles, the texel arithmetic, the bank-full delay of 12 cycles, the rule that ``w_ready`` falls only when a beat closes the filling bank while the other bank is not free, the replay order, the replay costs of section Throughput, the end-of-batch transfer of every batch, the credit link, the register bridge, the resets and the scan chains are those of revision A. No register of revision A is renamed or moved, and no port changes.

Decisions
~~~~~~~~~

- The requirements speak of one new control bit. We give each slice its own ``CONSERVATIVE``, next to ``FINER_ENABLE``, so that the mode can be chosen per cascade. Software that wants one switch for the whole block writes the same value into every slice before an apply.
- The requirements reopen a bank once every slice has read its last word. A slice that is disabled or has no survivors is never started and never reports, so we count it as read from the pop, as the revision A status already does and as the protocol models require.
- ``STATUS`` [9:8] keeps its revision A definition. Under the early release the bank leaves the replaying state one edge after its read status turns to 1, so software will seldom see the bit set. Bits [3:0] show the bank free at the same edge, while bit 6 still shows the replay busy until its end-of-batch transfer has left.

Speed grade at 1.20 GHz
-----------------------

The 1.20 GHz grade serves a desktop part whose shader clock runs at 2.4 GHz, with geo_clk at half of it (833 ps). It implements revision B's function again from synthesis at both levels, in revision B's outline, pins, pin order, floorplan, SRAM placement and power grid, so that it drops into the same parent floorplan. Every cycle of revision B stays as it is, so the testbench, the latency of 11 cycles and the throughput figures hold unchanged. Revisions A and B are not touched by it.

The grade's limits are revision B's with the shorter cycle. The port budgets stay the same in picoseconds (410 ps on ``w_*``, 365 ps on ``e_*``, 1.25 ns on AHB-Lite), because the primitive assembler's output path and the shadow setup unit's capture path do not get shorter with our clock. Our side of every port path therefore gives up the whole 75.8 ps, while a register path inside a level gives up 75.8 ps of a cycle it uses in full. Hold is checked at SS and FF with 8 ps, setup at SS with 27 ps and 5% OCV, as before.

Where the cycle goes
~~~~~~~~~~~~~~~~~~~~

We timed revision B's final layouts under the grade's constraints before any layout of the grade (run 20). Revision B's sign-off left +17.7 ps in the slice and +19.3 ps at the top, so a register path that used its cycle in full was expected near -58 ps and -57 ps, and every port path 75.8 ps worse than its slack at 909 ps. The table gives each class, its worst slack in revision B's layouts at 833 ps by the router's timer, and the lever taken for it.

.. list-table::
   :header-rows: 1

   * - class
     - level
     - revision B at 833 ps
     - lever
   * - multiply to compare (texel registers of the four range tests, 174 endpoints)
     - slice
     - -64.0 ps
     - synthesis at 833 ps, the SRAM clock pins behind their own buffers, SLVT in the repairs on global routes
   * - register read mux, lanes' configuration registers
     - slice
     - -61.6 ps, -45.6 ps
     - synthesis at 833 ps
   * - SRAM read and write
     - slice
     - met
     - none
   * - spine inputs into the slice's clock gates (registered reset)
     - slice
     - -22.9 ps with a 450 ps budget
     - the spine input budget re-derived from the top's wire (see below)
   * - ``e_rep_credit`` into the credit counter
     - top
     - -56.3 ps
     - the three sums formed ahead of the pins (an RTL patch of the grade), SLVT, the east zone's clock levelled on routed wires
   * - ``w_*`` inputs and ``w_ready``'s release term
     - top
     - -50.7 ps, -26.3 ps (router's timer; sign-off read +48.9 ps at 909 ps)
     - synthesis at 833 ps with larger port budgets
   * - scan ports in the functional mode
     - top
     - -46.6 ps
     - the scan ports' buffers placed beside their pins
   * - front conversion
     - top
     - -38.1 ps
     - synthesis at 833 ps
   * - spine, replay sequencer, visibility assembler, paths across the slice boundary
     - top
     - met (flat: +59.4 ps into, +118.9 ps out of the slices)
     - none
   * - clock tree
     - top
     - about 86 ps of each port path
     - see below

The clock tree is the largest single term at the top. A port budget counts from the mean register clock arrival, which the sign-off SDC procedures express as a reference register. A port path starts on that register's late clock and ends on its own register's early clock, and the timer credits no common part of the two, so with about 570 ps of insertion at SS the 5% derate on both sides and the spread between the two registers cost about 86 ps of every port path. The same term tightens the hold side, where the minimum budget of 0 ps asks for hold buffers on the short branches of each input. At 909 ps the port paths had that much room, at 833 ps they do not. A shorter top-level tree is the lever that would help every port at once. It was not taken in this job, because the tree is balanced to the slices' own insertion delay and its depth follows from the floorplan, which the grade keeps.

Spine budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the top's floorplan, so the wire from the spine to a slice's pins stays as long as in revision B. In revision B's layouts at 833 ps the top's part of the worst paths into a slice was 359 ps on the box bus and 365 ps on the registered reset into the slice's clock gates, and of the worst path out of a slice 388 ps, each counted against the slice's mean clock arrival with the derates (flat timing against the slice's own timing, run 20). The slice's inputs get 400 ps, which leaves the top 35 ps beyond its measured wire, and its outputs keep 450 ps. The flat timing check reads the two levels together and confirms the split.

What the grade took
~~~~~~~~~~~~~~~~~~~

In the slice the multiply paths closed with the SRAM clock pins behind buffers of their own, which
took the skew that the SRAM's 25 fF put on its leaves out of the lanes' paths, and with SLVT in the
repairs on global routes, which took 18% of the slice's cells (runs 21 and 22). At the top the
credit input closed only with the RTL patch that forms the three possible sums ahead of the pins,
and the east zone's registers needed a clock branch of their own (runs 23 to 28). Levelled at SS,
that branch came 45 ps (TT) and 60 ps (FF) after the west zone, since the way from the clock pin
at the die's west edge to the east zone ran over a single wire of 233 um and through LVT buffers,
which the fast corner speeds up less than the RVT buffers of the rest of the tree (run 32). RVT
repeaters on every tree wire over 80 um, the branch built from RVT buffers, and its delay buffers
set for the larger of the SS and FF deviations brought the port registers within 25.5, 18.5 and
29.3 ps of their mean at SS, TT and FF (runs 33 and 34). The ECO's setup figure then depended on
reading the port budgets' reference register on extracted wires, as sign-off does (run 37). What
was left at the top after that were the scan feedthroughs in the functional mode and the slices'
clock at FF. On a feedthrough a scan pin's 410 ps, the top's wire and the slice's scan ports add up
to nearly the cycle, and each level padded it for hold against its own budget: the flat reading
was -21.0 ps in run 34 and +0.6 ps in run 38, while the slice's timing view showed the top +177.5 ps
on the same path (run 36). The slices' branch, levelled at SS, runs over wires of up to 127 um
between LVT buffers, so at FF the slices came 44.6 ps from the mean of the slices' and the top's
port registers (run 38). The top's ECO now takes its own hold buffers off the feedthroughs, where
the extracted wires leave at least 30 ps of hold at FF over them, and its hold repair puts back
what they need; and it swaps the branch's delay buffer to SLVT, which moves the slices 11.7 ps
earlier at SS and 3.8 ps at FF. The flat timing check then reads +16.1 ps and the clock tree check
36.4 ps at SS and 40.7 ps at FF, 0.95 ps inside the bar (runs 39 and 40). Repeaters on the
branch's wires would take the cause away, and were not tried: they change the top's clock tree
stage and so every later stage.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The flow's final reports and the hand-off SDC read the port budgets on extracted wires, one corner
a session, as sign-off does, since read on estimated wires the grade's top counted them from a
register 19.8 ps early at FF and read -2.0 ps of hold on a scan feedthrough that sign-off passes
(run 41). ``make spares-correlation`` and ``make revc-correlation`` set each level's final timing
against its sign-off run. On release 1.2's layouts (run 44), in ps:

.. list-table::
   :header-rows: 1

   * - configuration
     - mode
     - corner
     - setup flow
     - setup sign-off
     - difference
     - hold flow
     - hold sign-off
     - difference
   * - scu_slice_spares
     - func
     - SS
     - +16.0
     - +23.2
     - -7.2
     - +23.6
     - +23.7
     - -0.1
   * - scu_slice_spares
     - func
     - TT
     - +146.9
     - +149.6
     - -2.7
     - +16.2
     - +16.2
     - +0.0
   * - scu_slice_spares
     - func
     - FF
     - +199.3
     - +201.7
     - -2.4
     - +9.1
     - +9.2
     - -0.1
   * - scu_slice_spares
     - shift
     - SS
     - +6607.5
     - +6610.0
     - -2.5
     - +23.6
     - +23.7
     - -0.1
   * - scu_slice_spares
     - shift
     - TT
     - +6713.9
     - +6716.6
     - -2.7
     - +16.2
     - +16.2
     - +0.0
   * - scu_slice_spares
     - shift
     - FF
     - +6766.3
     - +6768.7
     - -2.4
     - +9.1
     - +9.2
     - -0.1
   * - scu_top_spares
     - func
     - SS
     - +7.1
     - +10.3
     - -3.2
     - +34.9
     - +35.8
     - -0.9
   * - scu_top_spares
     - func
     - TT
     - +125.0
     - +120.3
     - +4.7
     - +20.5
     - +20.9
     - -0.4
   * - scu_top_spares
     - func
     - FF
     - +172.4
     - +175.3
     - -2.9
     - +10.2
     - +3.1
     - +7.1
   * - scu_top_spares
     - shift
     - SS
     - +237.9
     - +247.6
     - -9.7
     - +22.4
     - +23.2
     - -0.8
   * - scu_top_spares
     - shift
     - TT
     - +429.9
     - +429.8
     - +0.1
     - +7.9
     - +8.2
     - -0.3
   * - scu_top_spares
     - shift
     - FF
     - +522.8
     - +520.6
     - +2.2
     - +2.6
     - +2.6
     - -0.0
   * - scu_slice_revc
     - func
     - SS
     - +15.9
     - +23.2
     - -7.3
     - +20.3
     - +19.7
     - +0.6
   * - scu_slice_revc
     - func
     - TT
     - +148.7
     - +149.7
     - -1.0
     - +13.5
     - +13.0
     - +0.5
   * - scu_slice_revc
     - func
     - FF
     - +199.7
     - +202.6
     - -2.9
     - +6.7
     - +6.4
     - +0.3
   * - scu_slice_revc
     - shift
     - SS
     - +6607.5
     - +6609.9
     - -2.4
     - +20.3
     - +19.7
     - +0.6
   * - scu_slice_revc
     - shift
     - TT
     - +6715.7
     - +6716.7
     - -1.0
     - +13.5
     - +13.0
     - +0.5
   * - scu_slice_revc
     - shift
     - FF
     - +6766.7
     - +6769.6
     - -2.9
     - +6.7
     - +6.4
     - +0.3

No figure is negative. The setup at SS lies 7.2 to 7.3 ps under sign-off's in both slices, the base top's
hold at FF 7.1 ps over it and its shift setup at SS 9.7 ps under it. These come from the router's extraction, which gives the
slices' clock branch on M5 and M6 about 7% less capacitance than sign-off's extractor (run 41).
Revision C's top has no row, since its sign-off run was stopped before its report was written; its
flow figures equal the base's top to 0.1 ps (+7.2 ps setup and +10.2 ps hold at the worst corners).

Spare cells
-----------

The base that goes to the mask shop is the grade's routed layout of each level with spare cells added, so that a late fix can be made in metal only. A stage of its own adds them after detailed routing (``make spares-slice-final`` and ``make spares-top-final``), which leaves release 1.1's final layouts as they were. Every spare has its own tie cell (``spare_tie_NNN`` on the net ``spare_low_NNN``) that holds all of its inputs low, and its output is left open. The spares are named ``spare_<kind>_NNN``, for example ``spare_nand2_017`` and ``spare_flop_word_228``.

Mix and count
~~~~~~~~~~~~~

We size the spares from revision B's two ECOs, the only functional changes that this block has had on a routed database. ECO A added 101 cells to the slice and removed 57 (run 16), and ECO B added 6 at the top and removed 80, 18 of them flops (run 17). The table sorts the added cells and the spares by function.

.. list-table::
   :header-rows: 1

   * - function
     - ECO A added (slice)
     - ECO B added (top)
     - spares per slice
     - spares at the top
   * - AND-OR and OR-AND cells
     - 56: OA332 18, OA22 18, OA331 8, AO32 4, OA33 4, OA21 2, OA211 1, AO221 1
     - 4: OAI21 2, OA331 2
     - 96: AO21, OA21, AO22, OA22, 24 each
     - 64: 16 each
   * - AND and OR trees
     - 28: AND2 6, OR2 6, NOR3 4, OR3 3, AND3 3, AND5 3, AND4 2, OR4 1
     - 1: OR3 1
     - 84: NAND2 42, NOR2 42
     - 56: 28 each
   * - inverters
     - 13
     - 1
     - 24 INVx1
     - 16
   * - buffers
     - none
     - none
     - 12 BUFx2
     - 8
   * - XOR
     - none
     - none
     - 8 XOR2x1
     - 8
   * - scan flops
     - 4 SDFHx1
     - none
     - 16 SDFHx1, four groups of 4
     - 8, two groups of 4
   * - in all
     - 101
     - 6
     - 240
     - 160

The count is 1% of each level's cells after synthesis, 23,971 in the grade's slice and 15,878 at its top (run 40). We count those rather than the 28,122 and 23,532 standard cells of the final layouts, because the hold, repair and port buffers that the layout adds are never the logic that a functional fix rebuilds.

In metal only a fix can use just the spare kinds, so a wide cell of an ECO has to be rebuilt from several spares. Counted in two-input functions, where an AND, OR, AND-OR or OR-AND cell of n inputs holds n - 1, ECO A's added cells hold 328 (275 in the AND-OR and OR-AND cells, 53 in the trees). The slice's spares hold 324: one in each NAND2 and NOR2, two in each AO21 and OA21 and three in each AO22 and OA22. A slice's spares can therefore rebuild one fix of ECO A's size. NAND2 and NOR2 stand in for AND and OR trees, so the inverters get a larger share than ECO A's 13%. Neither ECO needed a buffer or an XOR, but a fix that loads a routed net or drives a distant spare needs a buffer, and an XOR2 built from NAND2 spares takes four of them. The kit has no 2:1 mux cell, so an AO22 with an INV on its select stands in for one. The top keeps about the slice's proportions at 160, with two groups of flops.

Spare flops
~~~~~~~~~~~

Spare flops do not follow the logic. They stand in groups of four beside a leaf buffer of a main clock group, the leaf with the most sinks, because a fix that needs a flop must clock it from the group that its function belongs to. A group of four covers a fix of ECO A's size, which added four flops.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - clocked by
     - cell
   * - slice
     - input register
     - the leaf of the ``valid_s0`` registers (no clock gate)
     - SDFHx1, SLVT
   * - slice
     - word register
     - ``u_writer.u_word_gate``
     - SDFHx1, RVT
   * - slice
     - replay state
     - ``u_reader.u_replay_gate``
     - SDFHx1, RVT
   * - slice
     - register block
     - ``u_regs.u_active_gate``
     - SDFHx1, RVT
   * - top
     - bank state
     - the leaf of ``u_batch_ctrl.bank_state`` (no clock gate)
     - SDFHx1, RVT
   * - top
     - batch last word
     - the leaf of ``u_batch_ctrl.batch_last_word`` (no clock gate)
     - SDFHx1, RVT

A spare flop's clock pin is tied low like its other inputs, so the clock tree stays exactly as built. A fix that uses one joins its clock pin to the leaf net in metal, names that net in its frozen table, and checks skew, hold and scan shift again (design review, RC-4). The input register's group is SLVT like the register's valid and load bits, whose fanout starts the active set's select.

The logic spares are LVT. A fix on a path of the 833 ps clock must be no slower than the logic that it joins, and most of the cells that the grade's setup repair placed are LVT or SLVT.

Reach
~~~~~

A spare serves a fix only if it stands near the logic that the fix changes, since the wires to it are all that a metal fix can add. The reach of a logic kind is the largest distance from any logic cell to the nearest spare of that kind. Logic cells are all placed standard cells except fill, taps, tie cells, spares and the clock tree. Distances are Manhattan, between the placement points that the DEF gives.

The stage spreads the N spares of a kind by farthest point. The first stands at the logic cell nearest the centre of the level's logic, and each next one at the logic cell farthest from the spares of the kind placed so far. A few rounds then move each spare to the logic cell nearest the Manhattan centre of the cells that it serves, and a round is kept only if the largest distance fell. A spare's part is the logic nearer to it than to any other spare of its kind. At the mean density a part covers A/N, where A is the area of the level's rows outside the SRAMs or slices and their halos in the grade's floorplan, 8,861 um2 in the slice and 16,872 um2 at the top. The parts need not be square, and we allow for parts of up to 3:1. The far corner of a rectangle of area a and aspect ratio r lies (sqrt(r) + 1/sqrt(r)) / 2 x sqrt(a) from its centre, which is 1.15 sqrt(a) at 3:1. Where the logic is sparser than the mean, the parts grow in proportion. We set the bar at k sqrt(A/N) with k = 2, which covers 3:1 parts in logic down to a third of the mean density, (2 / 1.15)^2 = 3.0, and the legalizer's move of the spare to a free site.

.. list-table::
   :header-rows: 1

   * - level
     - kinds
     - N
     - sqrt(A/N)
     - reach bar
   * - slice
     - NAND2, NOR2
     - 42
     - 14.5 um
     - 29.0 um
   * - slice
     - AO21, OA21, AO22, OA22, INV
     - 24
     - 19.2 um
     - 38.4 um
   * - slice
     - BUF
     - 12
     - 27.2 um
     - 54.3 um
   * - slice
     - XOR2
     - 8
     - 33.3 um
     - 66.5 um
   * - top
     - NAND2, NOR2
     - 28
     - 24.5 um
     - 49.1 um
   * - top
     - AO21, OA21, AO22, OA22, INV
     - 16
     - 32.5 um
     - 64.9 um
   * - top
     - BUF, XOR2
     - 8
     - 45.9 um
     - 91.8 um

The bars are rounded down to 0.1 um, and the mux stand-in's reach is that of its AO22 and its INV. The assumption behind k = 2 holds in the slice, whose logic the grade's placement spreads to one target density. At the top it does not hold between the slices. The corridor and the channels hold 3,844 logic cells on 6,400 um2 of rows (0.44 of the mean, in release 1.1's top layout), in strips about 12 um wide, narrower than sqrt(A/N). The stage's first form cut the logic by recursive bisection into parts of equal cell count, which became long strips there and left the top's channels up to 163 um from a spare (``make check-spare-reach`` before commit ab7289a). The farthest-point spread places a spare wherever the logic is farthest from one, in the channels as in the dense zones.

A spare flop's reach is its distance to the nearest leaf buffer of its group, with a bar of 10 um. A flop joined at that distance adds about 1.5 fF of clock wire (0.145 fF/um) and its 0.45 fF clock pin to the leaf, about a picosecond on the leaf's delay against the tree's skew target of 20 ps.

``make check-spare-reach`` measures every kind of both levels in the base's final DEFs against these bars, the counts and cells of the mix and each spare's tie net, all of which it reads from ``scripts/spare_reach.toml``. ``make check-spare-reach-bad`` shows it failing on a copy of the slice whose XOR2 spares, the kind with the widest bar, are all moved into one corner.

Revision C
----------

Revision C is the grade's base with spare cells (section Spare cells) and one fix, made in metal only on the base's routed slice. A slice now counts a beat that carries no lane, which closes design review EB-4. Its RTL is the grade's, with revision B's patches and the grade's credit patch, and one more patch on the slice, all applied to a copy by ``make revc-rtl``. The top's RTL and layout are the base's, timed and merged again with revision C's slice views. Revisions A and B, the grade and the base stay as they are. What changes at the ports is in `Interface`, section Revision C.

The beat without a lane
~~~~~~~~~~~~~~~~~~~~~~~

In the grade a slice counts a beat only when a lane is present (``beat_s0 = |valid_s0``). The top takes a beat with ``w_tri_en`` = 00 like any other, so such a beat can carry an apply or close a batch, and the slices then keep their old sets, leave the batch's last word unwritten, or carry the bits of one word into the next. The top already tags every taken beat with its index and its first, last and load bits, and the front and the spine send zeros in cycles without a beat. Index 0 belongs only to the first beat of a batch. A slice therefore sees a taken beat as a lane present, a first tag or a nonzero index::

    beat_s0 = |valid_s0 || tag_s0.first || |tag_s0.index

A beat without a lane then takes its beat index, and its close (``w_last``) and its word slot take effect. In the first slot of a word it starts the word register empty, in the last slot or as the closing beat it writes the word to its bank, and as the first beat of a batch it clears the bank's map of non-empty words. Its two bitmask bits stay 0, because each lane's pass bit includes its own valid bit in the cull's third stage, ``valid_s2 && (keep_s2 || (region_s2 && !small_box))``. A beat without a lane that repeats the positions of a passing beat before it therefore sets no survivor (design review RC-2).

For example, take a batch of 40 beats whose beat 31 has no lane. Beat 31 is the last slot of word 0. In the grade word 0 is never written, so the replay reads for indices 0 to 63 whatever an older batch of the same bank left there. In revision C word 0 is written at beat 31, with bits 62 and 63 at 0.

The load bit
~~~~~~~~~~~~

The register block loads the active set on the load bit alone (``load_s0``), where the grade gated it with the beat (``beat_s0 && load_s0``). The top raises ``bx_load`` only on a taken beat, the first of a batch after an apply, so the load bit marks an apply by itself, beats without a lane included.

We keep the new beat off the load because of timing. Synthesis shares the mux between the programmed and the active set, so the active set's select is also the select of the set that the datapath sees, and in the base's slice that path had 48 ps of setup at SS at 833 ps. The tag flops' QN arrive about 75 ps after the valid bits' QN, and the tag terms need four gate levels, so a load gated with the new beat would have missed by well over 100 ps. The new beat goes only to the beat pipeline, which has more room.

Two other forms were tried on the layout and dropped. A select of its own for the datapath, which would have left the beat on the active set's enable alone, cannot be made in metal, because the datapath and the active set share the mux cells. A beat bit registered from the slice's inputs in a spare flop of the input register's group met the slice's own timing (+23 ps), but it needs ``bx_beat`` earlier than the top's spine delivers it to slice 5, and the top's final report read -39.6 ps.

The ECO
~~~~~~~

``make revc-slice-eco`` wires the fix from the base's spares on its routed slice. The tag flops have only QN, so the first level is seven NAND2 on pairs of the 14 tag QN (the 13 index bits and the first tag), each the OR of two tag bits. Four NOR2, two NAND2, one NOR2 and an inverter then form the beat from those seven terms and the valid bits' existing OR, two inputs a level, and drive the beat pipeline. The old beat entered the load terms on 11 pins. Its 4 pins on the valid bits' QN are tied low, and its 7 pins behind the valid bits' inverters are held high by a spare inverter whose input stays on its own tie cell, so each of those terms reduces to the load bit.

.. list-table:: Spares used by revision C in each slice
   :header-rows: 1

   * - spare (LVT)
     - used
     - in the base
     - use
   * - NAND2x1
     - 9
     - 42
     - 7 on pairs of tag QN, 2 in the third level of the beat
   * - NOR2x1
     - 5
     - 42
     - 4 in the second level of the beat and 1 in the fourth
   * - INVx1
     - 2
     - 24
     - the beat's output, and the constant high of the load terms
   * - in all
     - 16
     - 240
     -

No cell of the base is added, moved or removed, and 58 nets are routed again. Both equivalence proofs pass (``make revc-slice-equiv``), the ECO netlist against the patched RTL's synthesized netlist and against the patched RTL. The ECO stage's own timing on the extracted slice reads as follows. These are the flow's figures, and sign-off's are still to come.

.. list-table:: Slice timing after the ECO, by the flow (``make revc-slice-eco`` at commit c9b74df)
   :header-rows: 1

   * - path
     - slack
   * - worst setup, SS
     - +15.9 ps
   * - worst hold, SS and FF
     - +6.7 ps
   * - into the beat pipeline's register, SS
     - +94.0 ps
   * - active set's select, shared with the datapath, SS
     - +60.1 ps (+48 ps with the grade's load term)

What revision C keeps
~~~~~~~~~~~~~~~~~~~~~

For a stream in which every beat carries a lane, revision C behaves in every cycle as the grade does. The latency stays exactly 11 cycles, and the throughput must stay the grade's: 2.000 triangles per cycle, 1.987 survivors per cycle in dense replay and 1.896 triangles per cycle with credit withheld (``make fast-bench``, run 40). Revision C's bench shows the same three figures on revision C's RTL (the runs of ``make revc-bench`` at commit 97b3a11). The slice keeps the base's cells, placement, clock tree, pins, pin order and outline. The top keeps the base's database, its grid-only layers V7 to M9 included, and is timed with revision C's slice views and merged with their GDS.

Verification
~~~~~~~~~~~~

The testbench and the reference model stay locked. Revision C's test and model changes are a patch in ``eco/`` that ``make revc-rtl`` applies to the same copy as the RTL patch. In that copy the model counts every taken beat, the west-input assertion against beats without a lane is lifted, and six directed tests drive such beats. ``make revc-bench`` runs them at 833 ps with every earlier test, and ``make revc-bench-rc1`` runs the six on the grade's RTL, where each must fail (design review RC-1). At commit 97b3a11 all 18 runs pass on revision C's RTL and each of the six fails on the grade's, as the table shows with the first error of each failing run. Sign-off's function checks of revision C run them as well.

.. list-table::
   :header-rows: 1

   * - test
     - beats without a lane
     - revision C
     - grade's RTL (must fail)
   * - ``empty_word_slots``
     - in the first, last and middle slots of words, closing batches of 33, 48, 64 and 96 beats, and a whole batch of two
     - pass, 102 beats without a lane
     - fails, lanes judged with the sets before the apply on a first beat without a lane
   * - ``empty_apply``
     - as the first beat of a batch that takes an apply, at rest and while beats flow
     - pass, 147 beats without a lane, 7 applies
     - fails, lanes judged with the sets before the apply
   * - ``empty_batch``
     - as the single beat of one-beat batches closed by ``w_last``, back to back, between batches with survivors and with an apply
     - pass, 17 beats without a lane
     - fails, lanes judged with the sets before the apply
   * - ``empty_repeat``
     - right after a passing beat and with its positions, in odd and even slots and after kept (NaN) lanes
     - pass, 118 beats without a lane
     - fails, the first batch replays none of its 512 survivors
   * - ``empty_after_reset``
     - as the first beat taken after a geo_clk reset in mid-traffic, at the first edge that ``w_ready`` allows
     - pass, 330 beats without a lane
     - fails, lanes judged with the sets before the apply
   * - ``empty_early``
     - as the first beat of a batch taken while ECO B's early release is pending, and in the last and first slots of its words and as its closing beat
     - pass, 6 beats without a lane
     - fails, stale survivors replayed at the indices of a beat without a lane

Sign-off
~~~~~~~~

The base and revision C are signed off to the grade's limits at 833 ps, each level as a configuration of its own with a [frozen] table. ``make signoff-revc`` runs the four, after the equivalence proofs, with the own checks of both. No verdict is recorded yet.

.. list-table::
   :header-rows: 1

   * - configuration
     - [frozen] against
     - kept
     - own goals
   * - ``scu_slice_spares``
     - release 1.1's final slice
     - netlist, placement, clock tree, outline, pins and pin order, except ``spare_*``
     - none
   * - ``scu_top_spares``
     - release 1.1's final top
     - the same, and the layers V7, M8, V8 and M9
     - none
   * - ``scu_slice_revc``
     - the base's final slice
     - base layers, clock tree, outline, pins and pin order
     - no cell added, moved or removed
   * - ``scu_top_revc``
     - the base's final top
     - the same, and the layers V7, M8, V8 and M9
     - no cell added, moved or removed

Revisions D, E and F
--------------------

Revision F is revision A with ECO D, revision D is revision B with ECO D, and revision E is revision C with ECO D. ECO D mends two faults that revisions A, B and C and the grade share: a slice register written while an apply is pending can be loaded in part, and a beat taken at the edge where the top enters reset is taken by logic that is already in reset. Both fixes are in the top, made on the routed tops of revisions A, B and C. The slices keep their layouts and views.

Revisions F, D and E are the revisions handed over for use. Revision F replaces revision A, revision D replaces revision B, and revision E replaces revision C and the grade. Revisions A, B and C and the grade stay in the tree, with both faults, as the routed databases that the ECOs start from, and are not for use. What changes at the ports is in `Interface`, section Revisions D, E and F.

Loads that meet a write
~~~~~~~~~~~~~~~~~~~~~~~

A slice stores each byte beat of a write as it arrives, and a load copies the whole programmed set in the cycle that the load bit reaches the register block. Software may write a slice register while ``APPLY`` reads 1, and if the first beat of the next batch is taken at the wrong moment, the load reaches the slice in the cycle of the write's byte 1 or byte 2. The batch is then judged with a bound of which some bytes are new and some old. For example, with slice 3's ``XLO`` applied at 0x102030 and 0x405060 written during a pending apply, a beat taken 13 to 16 geo_clk cycles after the write's address phase had its batch judged with 0x102060.

ECO D holds the write off at the top. The load bit and the register bus leave the west zone from registers and reach every slice over the same number of registers (the midpoint register for columns 3 and 4, and the slice's input register), so their order at the top is their order at each slice. A load beat taken at edge s sits in the front's first tag register after s and in its second after s + 1, and in the launch register after s + 3. A write that starts at edge e puts byte k on the bus after edge e + k. The load meets byte 1 or byte 2 exactly when s is e - 2 or e - 1, that is, when one of the front's first two tag registers holds a load while the bridge decides to start. The bridge therefore starts no slice write while either does. A load taken at the start's edge or later reaches the slice with byte 3 or after, when the word is complete, and one taken earlier reaches it with byte 0 or before. A slice write waits at most two geo_clk cycles, at most once a batch. Reads and top registers never wait.

The reset edge
~~~~~~~~~~~~~~

``w_ready`` is a register reset by the top's registered copy of ``geo_rst_n``. At the first edge at which the pin is sampled low the copy falls, while ``w_ready`` is computed as in normal operation, so it stays 1 until the second edge. There the logic behind the port is already in reset, and a beat offered in that cycle is taken by nothing. Making ``w_ready`` fall at the first edge needs the pin itself at ``w_ready``'s register. That path starts 410 ps into the cycle at the die's middle and runs about 300 um to the west zone. In a trial on revision D's layout it met 909 ps by 6.6 ps by the flow's report, with six repeaters (run 45), which leaves nothing for the grade's 833 ps.

ECO D instead gives the front and batch control the slices' copy of the reset, one edge later than the top's, while ``w_ready`` keeps the top's copy. ``w_ready`` still falls at the second edge, but the logic that takes a beat there is out of reset until the third edge and drops the beat with the other beats in flight, as a reset does with every beat in flight. On release the front and batch control leave reset at the third edge at which the pin is high, the edge after ``w_ready`` rises, so the first beat that can be taken finds them running. The ports show no difference from revision B or C. The east zone, the register bridge and the top's registers keep the top's copy, so the credits and the outputs keep their reset edges.

The ECO
~~~~~~~

``make revf-top-final``, ``make revd-top-final`` and ``make reve-top-final`` make ECO D on the routed tops of revisions A, B and C. The bridge's hold-off comes from the patched netlist as ECO B did: the cones of the 34 registers of the bridge that it changes are copied in, and revision A's top needs nothing else of the patched netlist either. The reset is moved by an edit, since the front's and batch control's registers keep their function apart from the reset, and a copied cone of batch control was 36 ps slower from ``w_valid`` than the repaired one that it replaced. Every pin of those 148 registers' cones (149 in revision A, whose batch control keeps a register that ECO B removed) that reads the top's reset tree is moved to the same polarity of the slices' copy, through a driver beside that copy, a repeater about every 50 um to the west zone and a buffer for each group of up to 8 pins, all LVT. The slices' copy is clocked about 120 ps after the west zone's registers, and with groups of 12 behind smaller buffers the grade's credit counter missed sign-off's setup by 1.4 ps (run 45). Three gates of the apply term, which the top's register block reads too, are copied for the moved side.

.. list-table:: ECO D at the top, by the flow (revisions D and E in run 45, revision F in run 46)
   :header-rows: 1

   * - figure
     - revision F
     - revision D
     - revision E
   * - cells added or moved (at most 150)
     - 42
     - 39
     - 47
   * - reset pins moved, in groups
     - 125, in 17
     - 124, in 17
     - 115, in 16
   * - worst setup, SS, final
     - +19.6 ps (revision A: +20.3 ps)
     - +18.5 ps (revision B: +18.8 ps)
     - +4.5 ps (revision C: +4.3 ps)
   * - worst hold, SS and FF, final
     - +11.0 ps
     - +9.1 ps
     - +10.2 ps

The three ECO netlists are proved equal to their patched RTL's synthesized netlists and to the patched RTL (``make revf-top-equiv``, ``make revd-top-equiv``, ``make reve-top-equiv``).

Verification
~~~~~~~~~~~~

Two runs of the testbench cover the faults. ``apply_write_overlap`` writes a slice register during a pending apply and sweeps the first beat of the next batch over the write's byte beats, with lanes placed on both sides of every byte mix of the old and new bound, and checks that each batch is judged with the old or the new value whole. ``reset_edge_beat`` resets the block in mid-traffic at nine kinds of edge, with beats offered back to back, and checks that ``w_ready`` is 0 at every edge at which the logic behind the west port is in reset. ``make revf-bench``, ``make revd-bench`` and ``make reve-bench`` run them with every earlier run of revisions A, B and C, and ``make revf-bench-bad``, ``make revd-bench-bad`` and ``make reve-bench-bad`` run both on revisions A, B and C, where both must fail. ``make revf-bench-4state``, ``make revd-bench-4state`` and ``make reve-bench-4state`` run the two in the four-state simulator, and ``make revf-bench-4state-bad`` runs them there on revision A.

The second run cannot see the reset edge of the front and batch control at the ports, since it shows nowhere there. It takes that edge from the testbench, which holds one edge for revisions A to C and two for revisions D, E and F (``eco/eco_d_tb.patch``, ``eco/eco_d_reva_tb.patch``). That the layout gives those registers the slices' copy is shown by the equivalence proofs, not by the testbench.
