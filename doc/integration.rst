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

``geo_rst_n`` and ``fab_rst_n`` are active low and synchronous to their own clocks, so the chip's reset controller must release each of them in step with its clock. ``geo_rst_n`` must stay low for at least 16 geo_clk cycles and ``fab_rst_n`` for at least 4 fab_clk cycles. Either may be asserted alone (see `Interface`, section Resets alone). The shadow setup unit's replay receiver must be reset together with ``geo_rst_n``, because the block's credit counter restarts at 0, and must return its initial credits no earlier than the second edge at which ``geo_rst_n`` is high again. ``geo_rst_n`` enters at the middle of the south edge.

Replay link
-----------

The receiver of ``e_rep_*`` owns the credits. After reset it returns one credit on ``e_rep_credit`` for each free entry of its buffer, at most 32 in all, and then one for each entry that it frees. Each transfer, survivors or end-of-batch, uses one entry. Up to two credits can be returned in a cycle. The block never sends without a credit, so a receiver that returns no credits stops the replay, and after two batches also the west input, since banks are only freed by the end-of-batch transfer.

Visibility output
-----------------

``e_vis_*`` has no back-pressure. The shadow setup unit must take a beat in every cycle that ``e_vis_valid`` is not 0. The vectors arrive exactly 11 cycles after the beat was taken on the west edge.

Pins and placement
------------------

The block is a rectangle of about 530 x 196 um with its long side west to east. ``w_*`` pins are on the west edge, ``e_*`` pins on the east edge, and ``h*``, ``fab_clk`` and ``fab_rst_n`` on the south edge within the west 45 um. Scan ports are on the south edge. Signals route on M1 to M7 inside the block. M8 and M9 carry power.

Power feed
----------

The block has one supply (VDD, VSS). Its M8/M9 mesh must be fed from bumps at most 50 um apart on each rail. The static IR drop inside the block is held to 3% of the supply (0.6% inside a slice and 2.4% at the top), and the chip's own drop above the bumps comes on top of that. Each survivor SRAM counts 3 mW.

Software
--------

Registers change only at an apply point. Software writes the programmed sets of the slices, ``FINER_ENABLE`` of slice c equal to bit c - 1 of ``ENABLE``, and ``ENABLE`` itself, then writes 1 to ``APPLY`` and polls it until it reads 0 before the next set is written.
