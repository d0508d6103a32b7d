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

cycles, with n the survivors in a word, provided credits do not run out. At 0.9 survivors per triangle over all cascades, a batch of B beats holds about 1.8 B survivors, which take about 0.9 B cycles plus up to 80 cycles of overhead for eight cascades. Such batches keep pace with the input from B = 800 beats (1,600 triangles). Shorter batches, or a higher density, stall the input for the difference. The workload run of the testbench uses this density with full batches and some of 1,024 beats.

Dense replay, in which every triangle survives and credits never run out, sends close to two survivors a cycle (at least 1.9 over a window).

Measured on the RTL, a slice sends its first transfer 5 cycles after ``rp_start`` reaches its pins, and answers a start with nothing to read with ``rp_done`` and ``rp_lastrd`` 2 cycles after. The hand-over between two replayed cascades costs 5 idle cycles when the next slice is in column 1 or 2 and 3 when it is in column 3 or 4, because only the slices of columns 1 and 2 reach the sequencer through the corridor's midpoint register, in both directions. A batch with eight replayed cascades therefore spends 37 cycles beyond its transfers, and one with a single cascade 10 (slices 0 to 3) or 8 (slices 4 to 7), inside the budget above.

For a batch whose bank becomes full after the previous end-of-batch transfer and whose replay never runs short of credit, these costs count at the ports from 15 cycles after the closing beat was taken to the edge at which the end-of-batch transfer is taken, and a cascade sends without an idle cycle between its transfers. A hand-over costs one cycle more when the current cascade's last four non-empty words, or all of them if it has fewer, hold one or two survivors each, because a slice reads at most four words ahead of the one it sends and the next slice is then started too late to have its first word ready, but for a cascade with four such words or fewer that is not the batch's first, the extra cycle depends on how early it was started.

Resets
------

Both resets are synchronous and active low, and each may be asserted alone.

``geo_rst_n`` must stay low for at least 16 geo_clk cycles. The pin enters at the middle of the die's south edge, and the top's own logic takes a copy registered once beside it, because the pin's 410 ps budget leaves too little of the cycle to reach both zones (the east zone missed by 165 ps from a pin on the west edge). The top therefore enters and leaves reset one edge after the pin. The slices get the reset through a second register, and every valid bit of the pipeline, the spine and the slices clears on the first reset edge that reaches it, so 3 cycles would clear the datapath. The binding term is the register bridge: the fab_clk side must see the reset through its two-flop synchronizer, which needs the reset to span two fab_clk edges plus a setup margin, 5.5 ns at most, and 16 cycles (14.5 ns) leave margin for the fab_clk edge that samples the release too.

``fab_rst_n`` must stay low for at least 4 fab_clk cycles (10 ns). The request of the bridge is then low for at least 10 ns, and the geo_clk side, which samples it through two flops, sees the low level within 3 geo_clk cycles (2.7 ns), so it abandons the pending access. The fab_clk side's copy of the acknowledge resets to 1, and the fab_clk side raises a new request only after it has seen the acknowledge low through its synchronizer. If the geo_clk side has seen the request fall before it raises the acknowledge, it completes the access internally, does not raise the acknowledge, and serves the next request afresh. A new request can therefore never take the answer of an abandoned one.

Register bridge
---------------

The AHB-Lite slave runs on fab_clk. It holds the address, write data and direction of a transfer in fab_clk registers and raises a request level, which crosses into geo_clk through a two-flop synchronizer. The geo_clk side performs the access (top register, or slice over ``cf_*`` with a fixed round trip), holds the read data and an error bit in geo_clk registers, and raises the acknowledge level, which crosses back the same way. The fab_clk side then ends the transfer and drops the request, and the geo_clk side drops the acknowledge once it sees the request low. The data held on either side is stable whenever the other side samples it, so those paths are bounded by a maximum delay and need no synchronizer. A synchronized copy of ``geo_rst_n`` in fab_clk ends a pending transfer with ERROR. The geo_clk side answers a top register 1 cycle after it has seen the request and a slice register 9 cycles after. The register bus to the slices carries one byte a cycle, so a slice access is four beats on consecutive cycles, bytes 0 to 3 of the word, and each read beat comes back after a round trip of 5 cycles over the spine. A slice register takes its byte of a write at once, so a word is complete after the fourth beat, and the bridge never starts another access before then. With the synchronizers, an AHB-Lite read of a top register takes about 5 fab_clk wait states and one of a slice register about 8.

Scan and clock gating
---------------------

Every flop is a scan flop (ASAP7's SDFH, whose only output is QN, so a chain can invert). A chain holds flops of one clock and never ends on the first stage of a synchronizer. Each slice has 4 chains, and the top joins them in pairs and adds its own chains (see `Interface`, section Scan), none longer than about 1,500 flops. Clock gates are ASAP7 ICGs behind a wrapper, with the test enable tied to ``scan_en``, one for each register group that shares an enable: the slice's programmed and active sets, its word register, its replay state, and the bridge's holding registers.

Power and supply
----------------

The block runs from one supply. Static IR drop is held to 3% of the supply on each rail, shared out because the two levels' drops add: at most 0.6% inside a slice and 2.4% at the top, counting 3 mW for each SRAM. At 1.5 to 3 W/mm2 the top needs a dense M8/M9 mesh fed from supply bumps at most 50 um apart on each rail, modelled as pad-sized feed points on the M9 straps. The slice's straps end on M6. At most 28% of the cells at each level are SLVT.

Floorplan and clocking
----------------------

The slice is a rectangle of about 105 x 90 um. Its cells take about 2,900 um2 and its two SRAMs (16.7 x 42.0 um each) 1,400 um2, so 46% starting utilization gives about 9,400 um2 of core. All signal pins sit on the edge that faces the spine, on M5, in the spine's bus order. The SRAMs stand upright (R0 and MY) near the far edge, one towards each side, with their pin edges facing the slice's centre, because their M4 supply straps must cross the slice's M5 straps. The multipliers and compare trees fill the space between the SRAMs and the pin edge.

The top is a rectangle of about 530 x 196 um (2.7:1), long side west to east: a west zone of about 45 um for the input register, converters, box former, bridge and registers, four columns of two slices (north row R0, south row MX, so both pin edges face the spine corridor), and an east zone of about 20 um for the visibility assembler, replay FIFO and east registers. Every gap between slices, the corridor included, is at most 12 um. The spine's midpoint registers stand in the rows of the gap between the second and third columns, next to the corridor, so that the corridor holds only repeaters and the merge cells. With the register bus at one byte a beat the corridor carries about 480 nets at its busiest point against about 700 tracks on M2, M4 and M6 in 12 um (run 10). ``w_*`` pins are on the west edge, ``e_*`` pins on the east edge, and AHB-Lite and ``fab_clk`` on the south edge within the west zone.

geo_clk enters at the middle of the west edge. The top's tree runs along the corridor to its own flops, and the eight slices' clock pins hang on a branch of their own from the root, balanced over the pins and delayed so that the slices' registers, counting the insertion delay in the slice's timing views, are clocked with the top's port registers. Inside a slice the SRAMs' clock pins hang on the register tree. fab_clk clocks only the AHB-Lite slave and its side of the bridge.

Timing budget: of the 909 ps cycle, 27 ps go to setup uncertainty and about 5% to on-chip variation and flop overhead, which leaves about 690 ps of logic inside a slice and 660 ps on a path across the slice boundary. Revision A keeps at least 60 ps of setup slack on the multiply-to-compare path and on the ``w_ready`` path, which later changes extend.

Protocol models
---------------

The bank ping-pong, close queue, replay sequencer and credit link were model-checked before their RTL was written, with two Murphi models that ``make model`` runs (about 2 minutes). The messages model has 2 cascades, 2 words per batch, 3 batches, the two-entry close queue, a 2-entry east FIFO and a 2-entry receiver buffer, and checks ownership, each survivor sent exactly once, order, and that no state is stuck. The pipeline model follows ``w_ready`` cycle by cycle with the real 12-cycle write delay. Both pass under the revision A release and under the early release that counts every cascade not replayed as read. Four wrong variants give the expected counterexamples, which are kept as traces for the testbench: an early release that waits for every enabled cascade never frees a bank whose batch has no survivors in one of them, an early release ORed with the end-of-batch term frees a bank twice, one not limited to the replaying bank frees it before its replay, and a sequencer that pops its entry only at the end of the batch overflows the queue under the early release. The models leave out lane packing, the ``rp_go`` latency and FIFO headroom (one atomic step each), resets, the apply point, the visibility path and the register bridge.


Revision B
----------

Revision B adds two functional changes, made after netlist freeze on the routed databases: a conservative mode of the small-primitive test in every slice (ECO A), and an earlier reopening of a bank at the top (ECO B). Everything in the sections above still holds unless this section says otherwise, and every register and port of revision A keeps its name and meaning. The RTL of revision B is revision A's with the two changes applied as patches.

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
