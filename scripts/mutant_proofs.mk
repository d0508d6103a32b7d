# Proofs that surviving mutants change no output under the inputs that the specification allows

PROOFS        ?= $(BUILD)/proofs
PROOF_SECONDS ?= 1800
YOSYS         ?= yosys
YOSYS_ABC     ?= yosys-abc

# Bit-level model of a proof's top module from the sources after -D options: undriven bits are free
# inputs, and every register starts at zero as in the sign-off command's own proofs.
# $(call proof_model,FOLDER,TOP,OPTIONS AND FILES)
define proof_model
	@mkdir -p $(1)
	$(YOSYS) -q -l $(1)/model.log -p 'read_slang -D SYNTHESIS $(3) --top $(2); \
	  hierarchy -top $(2); setundef -undriven -anyseq; prep -top $(2); flatten; \
	  memory -nomap; memory_map -formal; opt_clean; setundef -zero -init; setundef -undriven -anyseq; \
	  async2sync; delete -output; opt -full; techmap; opt -fast; formalff -clk2ff; simplemap; \
	  dffunmap; aigmap; opt_clean; stat; write_aiger -I -B -zinit -no-startoffset $(1)/model.aig' \
	  > /dev/null 2>&1 || { tail -n 20 $(1)/model.log; exit 1; }
endef

# Verdict of a run of the model checker: proved, a counterexample, or undecided
# $(call proof_verdict,FOLDER,NAME)
define proof_verdict
if grep -q 'Property proved' $(1)/check.log; then echo "PROVED $(2)"; \
elif grep -Eq 'was asserted in frame|Property FAILED|Output [0-9]+ of miter .* was asserted' $(1)/check.log; then \
  echo "COUNTEREXAMPLE $(2): $$(grep -Eo 'asserted in frame [0-9]+' $(1)/check.log | head -n 1)"; \
else echo "UNDECIDED $(2): $$(grep -E 'timeout|UNDECIDED' $(1)/check.log | tail -n 1)"; fi
endef

# Control mutants: the pair of batch control and sequencer against a copy with the mutant, whose
# registers the checker's signal correspondence first matches up over three cycles.
CONTROL_RTL    = rtl/scu_pkg.sv rtl/scu_batch_ctrl.sv rtl/scu_replay_seq.sv formal/control_pair.sv
CONTROL_RENAME = s/\b(scu_batch_ctrl|scu_replay_seq|control_pair)\b/$$1_mutant/g

# $(call control_proof,NAME,PERL SUBSTITUTION OR FILE FOR BATCH CONTROL,... FOR THE SEQUENCER,PARAMETERS)
define control_proof
	@mkdir -p $(PROOFS)/$(1)
	perl -0pe '$(CONTROL_RENAME)' formal/control_pair.sv > $(PROOFS)/$(1)/control_pair_mutant.sv
	perl -0pe '$(CONTROL_RENAME)' rtl/scu_batch_ctrl.sv | perl -0p $(2) > $(PROOFS)/$(1)/batch_ctrl_mutant.sv
	perl -0pe '$(CONTROL_RENAME)' rtl/scu_replay_seq.sv | perl -0p $(3) > $(PROOFS)/$(1)/replay_seq_mutant.sv
	$(call proof_model,$(PROOFS)/$(1),control_proof,$(4) $(CONTROL_RTL) $(addprefix $(PROOFS)/$(1)/,batch_ctrl_mutant.sv replay_seq_mutant.sv control_pair_mutant.sv) formal/control_proof.sv)
	-timeout $$(($(PROOF_SECONDS) + 120)) $(YOSYS_ABC) -c 'read_aiger $(PROOFS)/$(1)/model.aig; strash; \
	  scorr -c -F 3; fold; strash; print_stats; pdr -T $(PROOF_SECONDS)' > $(PROOFS)/$(1)/check.log 2>&1
	@$(call proof_verdict,$(PROOFS)/$(1),$(1)) | tee $(PROOFS)/$(1)/verdict.txt
endef

# Replay start mutants: the top with the cull datapath, readers, SRAMs, converters, assembler and
# register path cut free, and the start terms of one slice checked at every start
START_RTL = rtl/scu_pkg.sv formal/stubs.sv rtl/scu_bitmask_writer.sv rtl/scu_slice.sv rtl/scu_sync.sv \
            rtl/scu_front.sv rtl/scu_spine.sv rtl/scu_batch_ctrl.sv rtl/scu_replay_seq.sv \
            rtl/scu_top_regs.sv rtl/scu_reset_pipe.sv rtl/scu_top.sv

# $(call start_proof,NAME,DEFINE,CHECKER)
define start_proof
	$(call proof_model,$(PROOFS)/$(1),replay_start_proof,-D $(2) $(START_RTL) $(3) formal/replay_start_proof.sv)
	-timeout $$(($(PROOF_SECONDS) + 120)) $(YOSYS_ABC) -c 'read_aiger $(PROOFS)/$(1)/model.aig; fold; strash; \
	  print_stats; pdr -T $(PROOF_SECONDS)' > $(PROOFS)/$(1)/check.log 2>&1
	@$(call proof_verdict,$(PROOFS)/$(1),$(1)) | tee $(PROOFS)/$(1)/verdict.txt
endef

PROOF_UNCHANGED = -e 1

.PHONY: proof-mutants proof-slice-23 proof-top-4 proof-top-27 proof-top-106 proof-top-111 proof-mutants-bad

proof-mutants: proof-slice-23 proof-top-4 proof-top-27 proof-top-106 proof-top-111
	@cat $(PROOFS)/*/verdict.txt | grep -v '_bad' ; ! cat $(foreach name,slice_23 top_4 top_27 top_106 top_111,$(PROOFS)/$(name)/verdict.txt) | grep -qv '^PROVED'

proof-slice-23:
	$(call start_proof,slice_23,CHECK_23,formal/replay_start_check.sv)

proof-top-4:
	$(call start_proof,top_4,CHECK_4,formal/replay_start_check.sv)

proof-top-27:
	$(call start_proof,top_27,CHECK_27,formal/replay_start_check.sv)

# Bit 1 of the close queue's decrement stuck at 0
proof-top-106:
	$(call control_proof,top_106,-e "s/queue_count <= queue_count - 1'b1;/queue_count <= (queue_count - 1'b1) \& 2'b01;/ or die",$(PROOF_UNCHANGED))

# The sequencer's full_arrived loses its reset
proof-top-111:
	$(call control_proof,top_111,$(PROOF_UNCHANGED),-e "s/if \(!rst_n\) begin(\s*)full_arrived <= 1'b0;/if (1'b0) begin\$$1full_arrived <= 1'b0;/ or die")

# Each proof must find the counterexample of a mutant that does change the outputs
proof-mutants-bad:
	$(call control_proof,control_bad,tests/cases/queue_count_bad.pl,$(PROOF_UNCHANGED))
	$(call start_proof,start_bad,CHECK_23,tests/cases/replay_start_bad_check.sv)
	@grep -q '^COUNTEREXAMPLE' $(PROOFS)/control_bad/verdict.txt && grep -q '^COUNTEREXAMPLE' $(PROOFS)/start_bad/verdict.txt \
	  && echo "both proofs reject a mutant that changes the outputs, as expected"
