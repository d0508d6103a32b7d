# Revision B by the equivalence checker: the points that the patches change, for the ECO scripts,
# and the proof that each ECO netlist equals its patched synthesized netlist. Included by
# flow/revb.mk, which names the folders.

ECO_HOOKS = tools/eco_hooks.tcl
export ECO_HOOKS

ECO_EQUIV_LIBS = $(SLICE_EQUIV_LIBS)
ECO_POINTS_RUN = python3 tools/eco_points.py

# $(call eco_job,TOP,GOLDEN,CANDIDATE,LIBS,CLOCKS,MORE) prints a job file. Registers pair by name
# and are compared from the first frame.
define eco_job
{ echo "input_paths: ['$(2)', '$(3)']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(4),'$(realpath $(lib))'))]"; \
  echo "mode: strict"; \
  echo "registers: paired"; \
  echo "clock: [$(subst $() ,$(comma) ,$(foreach clock,$(5),'$(clock)'))]"; \
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
  echo "budget_wall_s: 900"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
  for line in $(6); do echo "$$line"; done; }
endef

# Changed points: the old synthesized netlist against the new one. Exit 0 or 1 is an answer, and
# every other exit fails the rule. Both netlists tie their scan outputs alike, so those stay.
# $(call eco_points_rule,LEVEL,OLD,NEW,LIBS,CLOCKS,OUT,MORE)
define eco_points_recipe
	@set -e; work=$$(realpath -m $(dir $(6)))/points; rm -rf $$work; mkdir -p $$work/in; \
	cp $(2) $$work/in/old.v; cp $(3) $$work/in/new.v; \
	$(call eco_job,$(1),in/old.v,in/new.v,$(4),$(5),'max_reported_differences: 100000' $(7)) > $$work/job.yaml; \
	status=0; (cd $$work && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	if [ $$status -gt 1 ]; then tail -5 $$work/run.log; echo "change points: the checker gave no answer (exit $$status)"; exit 1; fi; \
	grep -o "Verdict: .*(exit [01])" $$work/run.log; \
	$(ECO_POINTS_RUN) $$work/report.json $(2) $(3) $(6)
endef

# Equivalence of an ECO netlist, twice. First against the patched synthesized netlist, register by
# register from the first frame. The guard against new pulses on clocks and resets is off in this
# proof, because the layout's scan flops read registers that feed clock gates and the plain netlist
# has no such readers, which the guard refuses even with scan held off. Then against the patched RTL
# as slice-equiv does, with the guard on and registers free. Both sides leave out scan_out, and only
# exit 0 passes.
# $(call eco_equiv_script,LEVEL,SETUP,GOLDEN,CANDIDATE,LIBS,CLOCKS,WORK,ENV,RTL,REF_OPTIONS,STAGES,MORE)
define eco_equiv_script
set -e; work=$$(realpath -m $(7)); rm -rf $$work; mkdir -p $$work/netlist/in $$work/rtl/in; \
	for side in golden:$(3) candidate:$(4); do \
	    $(8) LEVEL_SETUP=$(2) NETLIST_IN=$${side#*:} NETLIST_OUT=$$work/netlist/in/$${side%%:*}.v \
	        $(PNR_RUN) flow/eco/equiv_netlist.tcl > $$work/$${side%%:*}_netlist.log 2>&1 \
	        || { tail -5 $$work/$${side%%:*}_netlist.log; exit 1; }; \
	done; \
	$(call eco_job,$(1),in/golden.v,in/candidate.v,$(5),$(6),'constants: {scan_en: 0}' 'control_rule: off') \
	    > $$work/netlist/job.yaml; \
	(cd $$work/netlist && eqcheck --config job.yaml > run.log 2>&1) || { tail -5 $$work/netlist/run.log; exit 1; }; \
	grep -o "Verdict: .*(exit 0)" $$work/netlist/run.log; \
	gatesyn ref --top $(1) $(addprefix --lib ,$(5)) $(10) -o $$work/rtl/in/ref.v --findings $$work/rtl/ref.findings \
	    --remove-port scan_out $(9) > $$work/rtl/ref.log 2>&1 || { tail -5 $$work/rtl/ref.log; exit 1; }; \
	cp $$work/netlist/in/candidate.v $$work/rtl/in/candidate.v; cp -r $(11) $$work/rtl/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(5),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  for line in $(12); do echo "$$line"; done; } > $$work/rtl/job.yaml; \
	(cd $$work/rtl && eqcheck --config job.yaml > run.log 2>&1) || { tail -5 $$work/rtl/run.log; exit 1; }; \
	grep -o "Verdict: .*(exit 0)" $$work/rtl/run.log
endef

$(REVB_SLICE)/eco_points.txt: $(SLICE)/synth.v $(REVB_SLICE)/synth.v tools/eco_points.py
	$(call eco_points_recipe,scu_slice,$(SLICE)/synth.v,$(REVB_SLICE)/synth.v,$(ECO_EQUIV_LIBS),geo_clk,$@)

# The top has two clocks, so the checker's guard against new pulses on clocks and crossings is off
# there. Crossings are judged by sign-off.
$(REVB_TOP)/eco_points.txt: $(TOP)/synth.v $(REVB_TOP)/synth.v $(SLICE)/scu_slice_ss.lib tools/eco_points.py
	$(call eco_points_recipe,scu_top,$(TOP)/synth.v,$(REVB_TOP)/synth.v,$(ECO_EQUIV_LIBS) $(SLICE)/scu_slice_ss.lib,geo_clk fab_clk,$@,'control_rule: off')

.PHONY: revb-slice-equiv revb-top-equiv
revb-slice-equiv: $(REVB_SLICE)/final.v $(REVB_SLICE)/synth.v
	@$(call eco_equiv_script,scu_slice,flow/scu_slice/setup.tcl,$(REVB_SLICE)/synth.v,$(REVB_SLICE)/final.v,$(ECO_EQUIV_LIBS),geo_clk,$(REVB_SLICE)/equiv,BUILD_DIR=$(REVB_SLICE) VTS="$(SLICE_VTS)",$(REVB_SLICE_RTL_FILES),,$(REVB_SLICE)/stages)

revb-top-equiv: $(REVB_TOP)/final.v $(REVB_TOP)/synth.v $(REVB_SLICE)/scu_slice.lef $(REVB_SLICE)/scu_slice_ss.lib
	@$(call eco_equiv_script,scu_top,flow/scu_top/setup.tcl,$(REVB_TOP)/synth.v,$(REVB_TOP)/final.v,$(ECO_EQUIV_LIBS) $(REVB_SLICE)/scu_slice_ss.lib,geo_clk fab_clk,$(REVB_TOP)/equiv,BUILD_DIR=$(REVB_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(REVB_SLICE)/scu_slice.lef SLICE_LIB=$(REVB_SLICE)/scu_slice_ss.lib,$(REVB_RTL_FILES),--blackbox scu_slice,$(REVB_TOP)/stages,'control_rule: off')

# The proofs must fail on an ECO netlist whose new pipeline flop takes its scan input as its data.
.PHONY: revb-equiv-bad
revb-equiv-bad: $(REVB_SLICE)/final.v $(REVB_SLICE)/synth.v
	@rm -rf $(REVB_SLICE)/equiv_bad && mkdir -p $(REVB_SLICE)/equiv_bad
	BUILD_DIR=$(REVB_SLICE) VTS="$(SLICE_VTS)" NETLIST_IN=$(REVB_SLICE)/final.v NETLIST_OUT=$(REVB_SLICE)/equiv_bad/spoiled.v \
	    $(PNR_RUN) tests/cases/eco_equiv_bad.tcl > $(REVB_SLICE)/equiv_bad/spoil.log 2>&1 \
	    || { tail -5 $(REVB_SLICE)/equiv_bad/spoil.log; exit 1; }
	@if ( $(call eco_equiv_script,scu_slice,flow/scu_slice/setup.tcl,$(REVB_SLICE)/synth.v,$(REVB_SLICE)/equiv_bad/spoiled.v,$(ECO_EQUIV_LIBS),geo_clk,$(REVB_SLICE)/equiv_bad/work,BUILD_DIR=$(REVB_SLICE) VTS="$(SLICE_VTS)",$(REVB_SLICE_RTL_FILES),,$(REVB_SLICE)/stages) ) \
	    > $(REVB_SLICE)/equiv_bad/check.log 2>&1; then echo "the equivalence check passed a spoiled ECO netlist"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(REVB_SLICE)/equiv_bad/work/netlist/run.log \
	    || { tail -5 $(REVB_SLICE)/equiv_bad/check.log; echo "the equivalence check failed for another reason"; exit 1; }
	@echo "the equivalence check rejects the spoiled ECO netlist as expected"
