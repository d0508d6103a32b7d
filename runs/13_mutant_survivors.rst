Run 13: the surviving mutants of revision A
===========================================

The last whole sign-off runs (runs 09 to 11) left one survivor of the slice's mutant check and four
of the top's, all within the check's bars. We went through each of them against the specification
and the RTL, looking for an input sequence that makes the mutant visible at the ports. None of the
five has one: each changes the design only in states that the inputs allowed by the specification
never reach. So no new testbench run was added, and we tried to decide each one with a proof of our
own instead (``formal/``, ``make proof-mutants``).

The survivors
-------------

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - why no allowed input shows it
   * - slice 23
     - word 166's compare ``166 <= last_word`` reads ``134 <= last_word``
     - The mutant reads word 166 as well when the start's last word lies in 134 to 165. The map of
       a bank is cleared by the first beat of its batch and marks only words that the batch has
       reached, and the sequencer starts a replay with that batch's own last word. A word above
       the last word is therefore never marked.
   * - top 4
     - bit 3 of slice 6's captured ``rp_last_word`` stuck at 1
     - The last word is read only at a start, where it bounds the marked words and the start word
       from above. Raising it adds only words above the batch's last word, which are never marked.
   * - top 27
     - slice 5, word 47's compare ``47 > start_word`` loses bit 7 of the start word
     - The mutant differs only for a start word of 128 or more with word 47 marked. The start word
       is the bank's first marked word, so word 47 is then never marked.
   * - top 106
     - bit 1 of the close queue's ``queue_count - 1'b1`` stuck at 0
     - The decrement differs only from a count of 0 or 3. The queue holds at most the two closed
       banks, and a pop reaches batch control only for a batch that has closed, so neither occurs.
   * - top 111
     - the sequencer's ``full_arrived`` loses its reset
     - During a reset the mutant copies ``full_event`` instead of clearing. Batch control clears
       ``full_event`` at the first reset edge, so the copy is wrong for one cycle inside the reset,
       when every register that reads it is being reset too, and only a reset of a single cycle
       would carry it out. The specification asks for at least 16 cycles.

The sign-off command's own proof starts from zeros with every input free. That includes resets of
one cycle and, at the slice level, any ``rp_last_word``, under which survivors 111 and 23 do change
the outputs, and it stopped undecided on all five. Our proofs keep to the specification's rules:
resets of at least 16 cycles, beats with at least one lane, and replay transfers only from a slice
that has ``rp_go``.

Note that the start survivors rest on the lane rule. A first beat with ``w_tri_en`` 00 is not a beat
for the slices, so their maps of that bank would keep the previous batch's words, and a mutant like
survivor 23 would then replay a stale word. The interface states the rule only in passing (the
assembler sends 01 or 11), and the testbench never sends 00.

Proofs
------

None of the five proofs decided. Each was run with ``PROOF_SECONDS=1500`` (25 minutes of ABC's
``pdr``) on one thread, and each ended undecided with no counterexample in the frames it reached.

.. code-block:: text

   UNDECIDED slice_23: Property UNDECIDED.  Time =  1500.13 sec
   UNDECIDED top_4: Property UNDECIDED.  Time =  1500.07 sec
   UNDECIDED top_27: Property UNDECIDED.  Time =  1500.05 sec
   UNDECIDED top_106: Property UNDECIDED.  Time =  1500.06 sec
   UNDECIDED top_111: Property UNDECIDED.  Time =  1500.05 sec

.. list-table::
   :header-rows: 1

   * - proof
     - registers after reduction
     - last frame reached
   * - slice 23
     - 383
     - 144
   * - top 4
     - 885
     - 36
   * - top 27
     - 385
     - 25
   * - top 106
     - 157 (after signal correspondence)
     - 31
   * - top 111
     - 237 (after signal correspondence)
     - 40

The control proofs first match the two copies' registers by signal correspondence over three cycles,
which merges all but one copy of the pair. What is left needs invariants that span batch control and
the sequencer (the queue count against the bank states, the full reports and pops in flight, bank
order, and the east FIFO's occupancy against the transfers that ``rp_go`` has allowed), and ``pdr``
did not find them in the time given. The start proofs need the same bank protocol together with the
beat tags along the front, the spine and the slice's own stages. Interpolation (``int``) on the
top 106 model stopped at its 37th bounded frame after 10 minutes. On the way we also saw why the
replay readers' stand-ins must keep the ``rp_go`` rule: with free transfers the sequencer's FIFO
overflows, a stale end-of-batch transfer frees a full bank, and the close queue reaches three
(a counterexample in frame 40 of the first, looser model).

Both kinds of proof were seen to fail on a mutant that does change the outputs
(``make proof-mutants-bad``). Batch control with bit 0 of the same decrement stuck at 0
(``tests/cases/queue_count_bad.pl``) gave a counterexample in frame 36, and a start check that also
takes word 0 when the start word is 0 (``tests/cases/replay_start_bad_check.sv``) one in frame
35.

Scores
------

Both levels were run with ``signoff run ... --only lock,design,bench,mutants -j 2`` on commit
980dffc, with logs in ``build/signoff/slice_mutants_before`` and ``build/signoff/top_mutants_before``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 352 s
           note: survivor 23 (all): rtl/scu_replay_reader.sv:80: bit 5 of a constant inverted in 'WORD_ADDR_W'(word) <= last_word', ...
   PASS  mutants      2 of 2 items passed, 1385 s
           note: survivor 4 (all): rtl/scu_slice.sv:84: gen_slice[6].u_slice.rp_last_word_s0[3] stuck at 1 ...
           note: survivor 27 (all): rtl/scu_replay_reader.sv:79: gen_slice[5].u_slice.u_reader.start_word[7] stuck at 0 ...
           note: survivor 106 (control): rtl/scu_batch_ctrl.sv:197: bit 1 of 'queue_count - 1'b1' stuck at 0 ...
           note: survivor 111 (control): rtl/scu_replay_seq.sv:85: u_reset_pipe.reset_stage1 stuck at 1 in 'full_arrived <= 1'b0;' ...

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - slice
     - 29 of 30 (96.7%, at least 85%)
     - 20 of 20 (100%, at least 70%)
   * - top
     - 28 of 30 (93.3%, at least 85%)
     - 18 of 20 (90.0%, at least 70%)

These are the same as in runs 09 to 11. The testbench, the RTL and the sign-off configurations are
unchanged, and the draw depends only on them, so the scores after this work are these too and no
second run was made.

Coverage
--------

The top's one missed branch stays: the ``else`` of ``if (!request)`` in the register bridge's wait
for a low request (``rtl/scu_reg_bridge.sv`` line 152), which the request synchronizer's reset value
of 0 always ends in the first cycle. An exclusion can name a branch only by the text of its line,
and the same text stands on two reachable lines of the bridge (178 and 184), so it would drop those
branches too. Naming by signal applies only to toggle coverage. The top's branch coverage stays at
331 of 332, as in the last whole run; coverage was not run again here.

Not done
--------

- All five survivors stay, each with the reason in the table above, which rests on reasoning over
  the RTL and the specification. The proofs in ``formal/`` run and fail on their bad inputs, but
  decide none of the five. Giving them the invariants listed under Proofs, written as assertions and
  proved with them, is the next step.
- Slice survivor 23 could be caught at the slice's own ports, where the interface allows a start
  with a last word below the batch's words, by a bench of the slice alone. The sign-off's slice
  configuration runs the top's testbench on ``gen_slice[0]``, and another bench would need an
  ``[[extra_bench]]`` entry there, which counts for the mutant check but not at a release. We did
  not add one.
- The interface gives the lane rule (``w_tri_en`` 01 or 11, and 10 in the testbench) only in
  parentheses, and the RTL relies on it: a beat with no lane is not seen by the slices, so a first
  beat without a lane leaves the survivor maps uncleared and a last beat of a word without a lane
  leaves that SRAM word unwritten.
- The coverage exclusion was not added (see Coverage).
