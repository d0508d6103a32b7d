# Revision C: the empty-beat fix wired from the base's spare cells on its routed slice, in metal
# only, and the base's top timed and merged with revision C's slices. Included after flow/spares.mk
# and eco/revc.mk.

REVC_SLICE ?= $(REVC)/scu_slice
REVC_TOP ?= $(REVC)/scu_top

# scu_slice
REVC_SLICE_ENV = BUILD_DIR=$(REVC_SLICE) VTS="$(SLICE_VTS)" GRADE_SETUP=$(FAST_SLICE_GRADE)
REVC_SLICE_VIEWS = $(REVC_SLICE)/scu_slice.lef $(REVC_SLICE)/scu_slice_ss.lib $(REVC_SLICE)/scu_slice_tt.lib \
    $(REVC_SLICE)/scu_slice_ff.lib

.PHONY: revc-slice-synth revc-slice-eco revc-slice-final revc-top-final
revc-slice-synth: $(REVC_SLICE)/synth.v
revc-slice-eco: $(REVC_SLICE)/eco.odb
revc-slice-final: $(REVC_SLICE)/final.odb $(REVC_SLICE)/final.gds $(REVC_SLICE_VIEWS)
revc-top-final: $(REVC_TOP)/final.odb $(REVC_TOP)/final.gds

# The patched RTL synthesized as the grade's slice was, for the equivalence proofs and sign-off
$(REVC_SLICE)/synth.hash: $(REVC)/patched.done content-always
	$(call content_stamp,$@,$(REVC_SLICE_RTL_FILES) $(FAST_SLICE_SDC) tools/synth.tcl,$(SYNTH_RUN) $(SLICE_VTS))

$(REVC_SLICE)/synth.v: $(REVC_SLICE)/synth.hash
	@mkdir -p $(REVC_SLICE)/logs
	$(SYNTH_RUN) -top scu_slice -out $(REVC_SLICE) -sdc $(FAST_SLICE_SDC) -vt "$(SLICE_VTS)" $(REVC_SLICE_RTL_FILES) \
	    > $(REVC_SLICE)/logs/synth.log 2>&1 || { tail -20 $(REVC_SLICE)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(SYNTH_LOG_FAULTS) $(REVC_SLICE)/logs/synth.log

# Metal-only ECO on the base's routed slice
$(REVC_SLICE)/eco.hash: $(SPARES_SLICE)/final.odb content-always
	$(call content_stamp,$@,$(SPARES_SLICE)/final.odb $(FAST_SLICE_SDC) $(FAST_SLICE_SETUP) flow/revc/eco_slice.tcl,$(PNR_RUN) $(SLICE_VTS))

$(REVC_SLICE)/eco.odb: $(REVC_SLICE)/eco.hash
	@mkdir -p $(REVC_SLICE)/logs
	$(REVC_SLICE_ENV) START_DB=$(SPARES_SLICE)/final.odb $(PNR_RUN) flow/revc/eco_slice.tcl \
	    > $(REVC_SLICE)/logs/eco.log 2>&1 || { tail -20 $(REVC_SLICE)/logs/eco.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(REVC_SLICE)/logs/eco.log

$(REVC_SLICE)/final.hash: $(REVC_SLICE)/eco.odb content-always
	$(call content_stamp,$@,$(REVC_SLICE)/eco.odb $(FAST_SLICE_SDC) $(FAST_SLICE_SETUP) flow/scu_slice_fast/finish.tcl flow/final/parasitics.tcl flow/spares/check_setup.tcl,$(PNR_RUN) $(SLICE_VTS) $(FAST_BUDGETS))

$(REVC_SLICE)/final.odb $(REVC_SLICE)/final.def $(REVC_SLICE)/final.v $(REVC_SLICE)/final.spef &: $(REVC_SLICE)/final.hash
	$(REVC_SLICE_ENV) $(FAST_BUDGETS) $(PNR_RUN) flow/scu_slice_fast/finish.tcl > $(REVC_SLICE)/logs/finish.log 2>&1 \
	    || { tail -20 $(REVC_SLICE)/logs/finish.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(REVC_SLICE)/logs/finish.log

$(REVC_SLICE)/final.gds: $(REVC_SLICE)/final.def scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(REVC_SLICE)/logs/gds.log)

$(REVC_SLICE)/views.sdc: $(FAST_SLICE_SDC)
	@mkdir -p $(REVC_SLICE)
	grep -v '^set_driving_cell' $< > $@

$(REVC_SLICE)/abstract.hash: $(REVC_SLICE)/final.odb $(REVC_SLICE)/views.sdc content-always
	$(call content_stamp,$@,$(REVC_SLICE)/final.odb $(REVC_SLICE)/views.sdc $(FAST_SLICE_SETUP) flow/scu_slice/abstract.tcl \
	    flow/scu_slice/pin_slots.tcl,$(PNR_RUN) $(SLICE_VTS))

$(REVC_SLICE_VIEWS) &: $(REVC_SLICE)/abstract.hash
	for corner in SS TT FF; do \
	    $(REVC_SLICE_ENV) VIEW_SDC=$(REVC_SLICE)/views.sdc CORNER=$$corner \
	        $(PNR_RUN) flow/scu_slice/abstract.tcl > $(REVC_SLICE)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(REVC_SLICE)/logs/abstract_$$corner.log; exit 1; }; \
	    $(CHECK_LOG) $(PNR_LOG_FAULTS) $(REVC_SLICE)/logs/abstract_$$corner.log || exit 1; \
	done

# scu_top: the base's database, timed with revision C's slice views
REVC_TOP_ENV = BUILD_DIR=$(REVC_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(REVC_SLICE)/scu_slice.lef \
    SLICE_LIB=$(REVC_SLICE)/scu_slice_ss.lib SLICE_VIEWS=$(REVC_SLICE) GRADE_SETUP=$(FAST_TOP_GRADE)

$(REVC_TOP)/base.odb: $(SPARES_TOP)/final.odb
	@mkdir -p $(REVC_TOP)/logs
	cp $< $@

$(REVC_TOP)/final.hash: $(REVC_TOP)/base.odb $(REVC_SLICE_VIEWS) content-always
	$(call content_stamp,$@,$(REVC_TOP)/base.odb $(REVC_SLICE_VIEWS) $(FAST_TOP_SDC) $(FAST_TOP_BUILT_SETUP) flow/scu_top/finish.tcl flow/final/parasitics.tcl flow/spares/check_setup.tcl,$(PNR_RUN) $(TOP_VTS) $(FAST_BUDGETS))

$(REVC_TOP)/final.odb $(REVC_TOP)/final.def $(REVC_TOP)/final.v $(REVC_TOP)/final.spef &: $(REVC_TOP)/final.hash
	$(REVC_TOP_ENV) FINISH_FROM=base $(FAST_BUDGETS) $(PNR_RUN) flow/scu_top/finish.tcl > $(REVC_TOP)/logs/finish.log 2>&1 \
	    || { tail -20 $(REVC_TOP)/logs/finish.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(REVC_TOP)/logs/finish.log

$(REVC_TOP)/final.gds: $(REVC_TOP)/final.def $(REVC_SLICE)/final.gds $(REVC_SLICE)/scu_slice.lef scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(REVC_TOP)/logs/gds.log,$(REVC_SLICE)/scu_slice.lef,$(REVC_SLICE)/final.gds)
include tools/revc_equiv.mk

# Scan chain lists of the base and of revision C, traced from the scan ports
# $(call chain_list_rule,BUILD_DIR)
define chain_list_rule
$(1)/scan_chains.txt: $(1)/final.odb flow/eco/chain_list.tcl
	DB=$$< CHAIN_LIST=$$@ $$(PNR_RUN) flow/eco/chain_list.tcl > $(1)/logs/chain_list.log 2>&1 \
	    || { rm -f $$@; tail -20 $(1)/logs/chain_list.log; exit 1; }
	$$(CHECK_LOG) $$(PNR_LOG_FAULTS) $(1)/logs/chain_list.log
endef
$(foreach dir,$(SPARES_SLICE) $(SPARES_TOP) $(REVC_SLICE) $(REVC_TOP),$(eval $(call chain_list_rule,$(dir))))

# The own checks on the base and on revision C, each level with its sign-off run's report
# $(call level_checks_env,NAME,SLICE_DIR,TOP_DIR,RTL)
level_checks_env = CHECKS=$(BUILD)/checks_$(1) SIM_CHECKS=$(BUILD)/simchecks_$(1) SIM_CELLS=$(BUILD)/simchecks/cells \
    SLVT_SLICE_DB=$(2)/final.odb SLVT_TOP_DB=$(3)/final.odb \
    OUTLINE_SLICE_DB=$(2)/final.odb OUTLINE_SLICE_DEF=$(2)/final.def OUTLINE_TOP_DB=$(3)/final.odb \
    IR_SLICE_REPORT=$(BUILD)/signoff/scu_slice_$(1)/report.json IR_TOP_REPORT=$(BUILD)/signoff/scu_top_$(1)/report.json \
    FLAT_TOP_NETLIST=$(3)/final.v FLAT_SLICE_NETLIST=$(2)/final.v \
    FLAT_TOP_SPEF=$(3)/final.spef FLAT_SLICE_SPEF=$(2)/final.spef FLAT_SDC_STEM=constraints/scu_top_fast \
    SLICE_NETLIST=$(2)/final.v SLICE_CHAIN_LIST=$(2)/scan_chains.txt \
    TOP_NETLIST=$(3)/final.v TOP_CHAIN_LIST=$(3)/scan_chains.txt \
    SIM_CHECK_RTL="$(4)"

SPARES_CHECKS_ENV = $(call level_checks_env,spares,$(SPARES_SLICE),$(SPARES_TOP),$(FAST_RTL_FILES))
REVC_CHECKS_ENV = $(call level_checks_env,revc,$(REVC_SLICE),$(REVC_TOP),$(REVC_RTL_FILES))

.PHONY: spares-checks revc-checks
spares-checks: $(FAST)/patched.done $(SPARES_SLICE)/scan_chains.txt $(SPARES_TOP)/scan_chains.txt
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(SPARES_CHECKS_ENV)

revc-checks: $(REVC)/patched.done $(REVC_SLICE)/scan_chains.txt $(REVC_TOP)/scan_chains.txt
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(REVC_CHECKS_ENV)

# The own checks' shared inputs are made first, since two makes side by side would both stamp
# revision B's sources.
# Release 1.2: the grade's base with spare cells and revision C at both levels from a clean checkout,
# the ECO netlist proved equal to the patched RTL's, the four sign-off runs (slices before their
# tops, the base's and revision C's side by side) and the own checks on both. The first run from a
# clean checkout takes REVC_SIGNOFF=--record, since the record check needs a row of each
# configuration's figures in runs/signoff.csv.
REVC_SIGNOFF ?=

.PHONY: signoff-revc
signoff-revc: spares-slice-final spares-top-final revc-slice-final revc-top-final
	$(MAKE) --no-print-directory revc-slice-equiv
	status=0; \
	signoff run signoff/scu_slice_spares.toml $(REVC_SIGNOFF) > $(BUILD)/signoff_scu_slice_spares.log 2>&1 & spares=$$!; \
	signoff run signoff/scu_slice_revc.toml $(REVC_SIGNOFF) > $(BUILD)/signoff_scu_slice_revc.log 2>&1 & revc=$$!; \
	wait $$spares || status=1; wait $$revc || status=1; \
	tail -n 3 $(BUILD)/signoff_scu_slice_spares.log $(BUILD)/signoff_scu_slice_revc.log; \
	signoff run signoff/scu_top_spares.toml $(REVC_SIGNOFF) > $(BUILD)/signoff_scu_top_spares.log 2>&1 & spares=$$!; \
	signoff run signoff/scu_top_revc.toml $(REVC_SIGNOFF) > $(BUILD)/signoff_scu_top_revc.log 2>&1 & revc=$$!; \
	wait $$spares || status=1; wait $$revc || status=1; \
	tail -n 3 $(BUILD)/signoff_scu_top_spares.log $(BUILD)/signoff_scu_top_revc.log; \
	$(MAKE) --no-print-directory $(BUILD)/simchecks/cells/models.stamp $(FAST)/patched.done $(REVC)/patched.done \
	    $(SPARES_SLICE)/scan_chains.txt $(SPARES_TOP)/scan_chains.txt $(REVC_SLICE)/scan_chains.txt $(REVC_TOP)/scan_chains.txt \
	    SIM_CELLS=$(BUILD)/simchecks/cells || status=1; \
	$(MAKE) --no-print-directory -k spares-checks check-spare-reach spares-correlation > $(BUILD)/checks_spares.log 2>&1 & spares=$$!; \
	$(MAKE) --no-print-directory -k revc-checks revc-correlation > $(BUILD)/checks_revc.log 2>&1 & revc=$$!; \
	wait $$spares || status=1; wait $$revc || status=1; \
	grep -h '^\(PASS\|FAIL\) ' $(BUILD)/checks_spares.log $(BUILD)/checks_revc.log; \
	exit $$status

# Final timing of the base and of revision C one mode and corner a session, against sign-off's
# figures, as make fast-correlation does for the grade
# $(call final_timing_rules,BUILD_DIR,ENV,LEVEL,SDC_STEM,MORE_INPUTS)
define final_timing_rules
$(1)/logs/final_timing_%.log: $(1)/final.odb $(1)/final.spef $(5) flow/final/timing.tcl
	session=$$*; $(2) LEVEL=$(3) MODE=$$$${session%_*} CORNER=$$$${session#*_} \
	    SDC=$(4).$$$${session%_*}.sdc $$(PNR_RUN) flow/final/timing.tcl > $$@.new 2>&1 \
	    || { tail -20 $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(eval $(call final_timing_rules,$(SPARES_SLICE),$(SPARES_SLICE_ENV),scu_slice,constraints/scu_slice_fast))
$(eval $(call final_timing_rules,$(SPARES_TOP),$(SPARES_TOP_ENV),scu_top,constraints/scu_top_fast,$(SPARES_SLICE_VIEWS)))
$(eval $(call final_timing_rules,$(REVC_SLICE),$(REVC_SLICE_ENV),scu_slice,constraints/scu_slice_fast))
$(eval $(call final_timing_rules,$(REVC_TOP),$(REVC_TOP_ENV),scu_top,constraints/scu_top_fast,$(REVC_SLICE_VIEWS)))

# $(call correlation_recipe,NAME,SLICE_DIR,TOP_DIR)
define correlation_recipe
	@mkdir -p $(BUILD)/checks_$(1)
	@status=0; \
	$(CORRELATION) --level scu_slice --logs $(2)/logs --signoff $(BUILD)/signoff/scu_slice_$(1)/report.json \
	    > $(BUILD)/checks_$(1)/correlation_slice.txt || status=1; \
	$(CORRELATION) --level scu_top --logs $(3)/logs --signoff $(BUILD)/signoff/scu_top_$(1)/report.json \
	    > $(BUILD)/checks_$(1)/correlation_top.txt || status=1; \
	cat $(BUILD)/checks_$(1)/correlation_slice.txt $(BUILD)/checks_$(1)/correlation_top.txt; \
	exit $$status
endef

.PHONY: spares-correlation revc-correlation
spares-correlation: $(foreach dir,$(SPARES_SLICE) $(SPARES_TOP),$(foreach session,$(FAST_TIMING_SESSIONS),$(dir)/logs/final_timing_$(session).log))
	$(call correlation_recipe,spares,$(SPARES_SLICE),$(SPARES_TOP))

revc-correlation: $(foreach dir,$(REVC_SLICE) $(REVC_TOP),$(foreach session,$(FAST_TIMING_SESSIONS),$(dir)/logs/final_timing_$(session).log))
	$(call correlation_recipe,revc,$(REVC_SLICE),$(REVC_TOP))

# Revision C's top is the base's database: its final DEF, netlist and parasitics must equal the
# base's byte for byte. It stands in for sign-off's frozen check, which refuses a start equal to
# the final layout. The bad input is the grade's top without spares, which must differ.
REVC_TOP_BASE ?= $(SPARES_TOP)

.PHONY: check-revc-top-base check-revc-top-base-bad
check-revc-top-base:
	@status=0; for file in final.def final.v final.spef; do \
	    if [ ! -s $(REVC_TOP)/$$file ] || [ ! -s $(REVC_TOP_BASE)/$$file ]; then echo "FAIL revc_top_base: $$file is missing"; status=1; \
	    elif cmp -s $(REVC_TOP)/$$file $(REVC_TOP_BASE)/$$file; then echo "PASS revc_top_base: $$file equals the base's"; \
	    else echo "FAIL revc_top_base: $$file differs from the base's"; status=1; fi; \
	done; exit $$status

check-revc-top-base-bad:
	@if $(MAKE) --no-print-directory check-revc-top-base REVC_TOP_BASE=$(FAST_TOP) > $(BUILD)/revc_top_base_bad.log 2>&1; then \
	    echo "check-revc-top-base passed the grade's top without spares"; exit 1; fi
	@grep -q '^FAIL revc_top_base: final.def differs' $(BUILD)/revc_top_base_bad.log \
	    || { cat $(BUILD)/revc_top_base_bad.log; echo "check-revc-top-base failed for another reason"; exit 1; }
	@echo "check-revc-top-base rejects the grade's top as expected"
