Run 09: slice with the narrower register bus, signed off
=========================================================

The top's corridor did not route in run 08, and the plan's first remedy is a narrower register bus.
The slice's ``cf_wdata`` and ``cf_rdata`` went from 32 bits to 8 and ``cf_addr`` from 6 bits to 8 (word
address and byte), so a register access is now four byte beats on consecutive cycles. This takes 48
nets off every point of the corridor west of the last column. The review cases RB-1 to RB-3 in the
design review table cover what the change could break, and every bench run passes on the new RTL.
The slice was then rebuilt from synthesis to its views, and signed off whole.

Three faults showed up on the way, each in the first sign-off run of the new slice:

- The first RTL wrote a register's byte with two run-time indices into an array element
  (``programmed[address][byte * 8 +: 8]``). The simulator read it as meant, but synthesis and the
  mutant flow's reading did not: every gate-level run failed, and the mutant check's run with no
  mutant failed on the workload's visibility vectors. Each byte lane now has its own term with fixed
  indices.
- Gate-level runs start with the registers at random, and the registered reset of the top can power up
  released. The assertions in batch control, the sequencer and the SRAM wrapper then fired before the
  first edge. They now start once a reset has been seen (simulation only, ``ifndef SYNTHESIS``). The
  SRAM wrapper takes the slice's reset for that check alone.
- The port register skew was 55.4 ps at SS against 45.5 ps: the tree builder, left to spend skew on
  timing, clocked the replay reader's output registers late. The slice's tree is now built with
  ``-no_timing``, as the top's is.

The first global route after the new RTL left -6.4 ps, past the flow's -5 ps gate before detailed
routing. The repair had stopped because it weighed area against slack with 135% of the cell area
still free, so the route stage now tells it to spend more area per picosecond (a hook in
``tools/``). The abstract now also opens a slot in its M5 blockage at each pin (see run 10).

.. code-block:: text

   fail port_skew/func/SS/geo_clk: 0.055433 ns (at most 0.04545), u_reader.send_index[0]$_SDFF_PP0_/CLK at 0.2917, mean 0.2363
   fail synth/test=workload,seed=1: ... Assertion failed in scu_tb.dut.u_batch_ctrl: end-of-batch report for a bank that is not replaying
   error run: with no mutant on, run test=workload,seed=1 of scu_tb does not pass on the RTL as Yosys reads it
   pass port_skew/func/SS/geo_clk: 0.030627 ns (at most 0.04545), u_writer.write_en[1]$_SDFF_PP0_/CLK at 0.2591, mean 0.2285
   pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   pass lines: 100 % (at least 90), 242 of 242 covered; branches: 100 % (at least 90), 93 of 93 covered

.. list-table:: Slice sign-off figures (ps unless stated)
   :header-rows: 1

   * - figure
     - run 06
     - this run, first sign-off
     - this run, final
   * - setup WNS at SS
     - +18.7
     - +9.4
     - +17.7
   * - hold WNS
     - +11.5
     - +11.8
     - +11.9
   * - port register skew at SS
     - within 45.5
     - 55.4
     - 30.6
   * - ECO A path (lane 0 ``pass_s3``), flow's report at SS
     - +118.0
     - -
     - +81.6
   * - mutants
     - 25 of 30
     - run failed with no mutant on
     - 29 of 30, control 20 of 20
   * - gate-level runs
     - pass
     - 0 of 16
     - 16 of 16
   * - IR drop, VDD / VSS
     - 0.33%
     - -
     - 0.31% / 0.31%
   * - power
     - 17.3 mW
     - 17.1 mW
     - 17.1 mW
   * - synthesized cells
     - 23,063
     - 23,038
     - 23,269

The figures of the final column come from the whole sign-off run on commit 5bd77b5. The whole run on
d6588b6, the same layout with the pending row cleared, gives SIGNOFF PASS, and a run with ``--record``
renewed the slice's figures in ``runs/signoff.csv`` (``runs/excerpts/signoff_slice.txt``). The slice's utilization on the final
layout is 49.3% against the 46% start, and 0.77% of its cells are SLVT (``make check-slvt``). The
SRAMs have a typical view only, so SRAM paths are estimates. The slice flow from synthesis to the
views takes about seven minutes on eight threads.
