# Hand-off views of both levels of revisions A and B, of the 1.20 GHz grade, of its base with spare
# cells, of revision C and of revisions F, D and E, collected under build/handoff

HANDOFF = $(BUILD)/handoff
VIEW_CORNERS = ss tt ff

# The views come out the same on any thread count, so their stamps leave it out and a run on fewer
# threads does not redo them.
VIEW_SETTINGS = $(filter-out -threads $(THREADS),$(PNR_RUN))

# Slice parasitics per corner
# $(call slice_spef_rules,BUILD_DIR)
define slice_spef_rules
$(1)/spef.hash: $(1)/final.odb content-always
	$$(call content_stamp,$$@,$(1)/final.odb $(SLICE_SETUP) flow/scu_slice/spef.tcl,$(VIEW_SETTINGS) $(SLICE_VTS))

$(foreach corner,$(VIEW_CORNERS),$(1)/scu_slice_$(corner).spef) &: $(1)/spef.hash
	for corner in SS TT FF; do \
	    BUILD_DIR=$(1) VTS="$(SLICE_VTS)" CORNER=$$$$corner \
	        $(PNR_RUN) flow/scu_slice/spef.tcl > $(1)/logs/spef_$$$$corner.log 2>&1 \
	        || { tail -20 $(1)/logs/spef_$$$$corner.log; exit 1; }; \
	    $(CHECK_LOG) $(PNR_LOG_FAULTS) $(1)/logs/spef_$$$$corner.log || exit 1; \
	done
endef

# Top views, each corner with the slice views of the same corner and revision
# $(call top_view_rules,BUILD_DIR,SLICE_DIR[,SDC])
define top_view_rules
$(1)/views.sdc: $(or $(3),$(TOP_SDC))
	grep -v '^set_driving_cell' $$< > $$@

$(1)/abstract.hash: $(1)/final.odb $(1)/views.sdc content-always
	$$(call content_stamp,$$@,$(1)/final.odb $(1)/views.sdc $(2)/scu_slice.lef \
	    $(foreach corner,$(VIEW_CORNERS),$(2)/scu_slice_$(corner).lib) $(FLOW_COMMON) flow/scu_top/setup.tcl \
	    flow/scu_top/corners.tcl flow/scu_top/abstract.tcl flow/scu_top/pin_slots.tcl,$(VIEW_SETTINGS) $(TOP_VTS))

$(1)/scu_top.lef $(foreach corner,$(VIEW_CORNERS),$(1)/scu_top_$(corner).lib $(1)/scu_top_$(corner).spef) &: $(1)/abstract.hash
	for corner in SS TT FF; do \
	    BUILD_DIR=$(1) VTS="$(TOP_VTS)" SLICE_LEF=$(2)/scu_slice.lef SLICE_VIEWS=$(2) \
	        VIEW_SDC=$(1)/views.sdc CORNER=$$$$corner \
	        $(PNR_RUN) flow/scu_top/abstract.tcl > $(1)/logs/abstract_$$$$corner.log 2>&1 \
	        || { tail -20 $(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	    $(CHECK_LOG) $(PNR_LOG_FAULTS) $(1)/logs/abstract_$$$$corner.log || exit 1; \
	done
endef

# Self-contained SDC per mode, written from the final database with every port budget against its
# reference register, then read back in a session without a database or the sign-off SDC
# procedures
# $(call handoff_sdc_rules,LEVEL,BUILD_DIR,SDC_STEM,FINAL_LOG,SLICE_DIR,SETTINGS)
# SLICE_DIR holds the slice views for a top and is empty for a slice. SETTINGS names a speed grade's
# settings file, or is empty.
handoff_sdc_rules = $(foreach mode,func shift,$(eval $(call handoff_sdc_mode,$(1),$(2),$(3),$(4),$(5),$(6),$(mode))))

# $(call handoff_sdc_env,BUILD_DIR,SLICE_DIR,SETTINGS) and $(call handoff_sdc_inputs,LEVEL,SLICE_DIR,SETTINGS)
handoff_sdc_env = BUILD_DIR=$(1) VTS="$(if $(2),$(TOP_VTS),$(SLICE_VTS))" \
    $(if $(2),SLICE_LEF=$(2)/scu_slice.lef SLICE_LIB=$(2)/scu_slice_ss.lib SLICE_VIEWS=$(2)) $(if $(3),GRADE_SETUP=$(3) $(FAST_BUDGETS))
handoff_sdc_inputs = $(FLOW_COMMON) flow/$(1)/setup.tcl $(3) \
    $(if $(2),flow/scu_top/corners.tcl $(2)/scu_slice.lef $(2)/scu_slice_ss.lib $(2)/scu_slice_ff.lib)

# The functional read-back is held to the final report. The shift mode has none, so it is held to
# the writing session's report of the mode with the original SDC.
# $(call handoff_sdc_reference,BUILD_DIR,FINAL_LOG,MODE) and $(call handoff_sdc_heading,MODE)
handoff_sdc_reference = $(if $(filter func,$(3)),$(2),$(1)/logs/handoff_sdc_$(3).log)
handoff_sdc_heading = $(if $(filter func,$(1)),final,handoff $(1))

# $(call handoff_sdc_mode,LEVEL,BUILD_DIR,SDC_STEM,FINAL_LOG,SLICE_DIR,SETTINGS,MODE)
define handoff_sdc_mode
$(2)/sdc_$(7).hash: $(2)/final.odb $(2)/final.spef content-always
	$$(call content_stamp,$$@,$(2)/final.odb $(2)/final.spef $(3).$(7).sdc \
	    $(call handoff_sdc_inputs,$(1),$(5),$(6)) flow/handoff/sdc.tcl flow/handoff/signoff_traces.tcl flow/final/parasitics.tcl,$(VIEW_SETTINGS) $(if $(6),$(FAST_BUDGETS)))

$(2)/$(1).$(7).sdc: $(2)/sdc_$(7).hash
	@mkdir -p $(2)/logs
	$(call handoff_sdc_env,$(2),$(5),$(6)) LEVEL=$(1) MODE=$(7) SDC=$(3).$(7).sdc OUT_SDC=$$@ \
	    $(PNR_RUN) flow/handoff/sdc.tcl > $(2)/logs/handoff_sdc_$(7).log 2>&1 \
	    || { tail -20 $(2)/logs/handoff_sdc_$(7).log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(2)/logs/handoff_sdc_$(7).log

$(2)/readback_$(7).hash: $(2)/$(1).$(7).sdc $(2)/final.v $(2)/final.spef content-always
	$$(call content_stamp,$$@,$(2)/$(1).$(7).sdc $(2)/final.v $(2)/final.spef \
	    $(call handoff_sdc_reference,$(2),$(4),$(7)) $(call handoff_sdc_inputs,$(1),$(5),$(6)) \
	    scripts/check_handoff_sdc.tcl flow/handoff/signoff_traces.tcl,$(VIEW_SETTINGS) $(if $(6),$(FAST_BUDGETS)))

$(2)/$(1).$(7).readback: $(2)/readback_$(7).hash
	@$(call handoff_sdc_env,$(2),$(5),$(6)) LEVEL=$(1) MODE=$(7) NETLIST=$(2)/final.v SPEF=$(2)/final.spef \
	    SDC=$(2)/$(1).$(7).sdc REFERENCE=$(call handoff_sdc_reference,$(2),$(4),$(7)) \
	    HEADING="$(call handoff_sdc_heading,$(7))" $(PNR_RUN) scripts/check_handoff_sdc.tcl \
	    > $(2)/logs/readback_sdc_$(7).log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL) ' $(2)/logs/readback_sdc_$(7).log \
	    || { echo "no verdict in $(2)/logs/readback_sdc_$(7).log:"; tail -n 15 $(2)/logs/readback_sdc_$(7).log; exit 1; }; \
	[ $$$$status = 0 ] && $(CHECK_LOG) $(PNR_LOG_FAULTS) $(2)/logs/readback_sdc_$(7).log \
	    && grep '^PASS ' $(2)/logs/readback_sdc_$(7).log > $$@

HANDOFF_SDC_READBACKS += $(2)/$(1).$(7).readback
endef

HANDOFF_SDC_READBACKS =
$(call handoff_sdc_rules,scu_slice,$(SLICE),constraints/scu_slice,$(SLICE)/logs/finish.log)
$(call handoff_sdc_rules,scu_top,$(TOP),constraints/scu_top,$(TOP)/logs/finish.log,$(SLICE))
$(call handoff_sdc_rules,scu_slice,$(REVB_SLICE),constraints/scu_slice,$(REVB_SLICE)/logs/eco.log)
$(call handoff_sdc_rules,scu_top,$(REVB_TOP),constraints/scu_top,$(REVB_TOP)/logs/eco.log,$(REVB_SLICE))
$(call handoff_sdc_rules,scu_slice,$(FAST_SLICE),constraints/scu_slice_fast,$(FAST_SLICE)/logs/finish.log,,$(FAST_SLICE_GRADE))
$(call handoff_sdc_rules,scu_top,$(FAST_TOP),constraints/scu_top_fast,$(FAST_TOP)/logs/finish.log,$(FAST_SLICE),$(FAST_TOP_GRADE))
$(call handoff_sdc_rules,scu_slice,$(SPARES_SLICE),constraints/scu_slice_fast,$(SPARES_SLICE)/logs/finish.log,,$(FAST_SLICE_GRADE))
$(call handoff_sdc_rules,scu_top,$(SPARES_TOP),constraints/scu_top_fast,$(SPARES_TOP)/logs/finish.log,$(SPARES_SLICE),$(FAST_TOP_GRADE))
$(call handoff_sdc_rules,scu_slice,$(REVC_SLICE),constraints/scu_slice_fast,$(REVC_SLICE)/logs/finish.log,,$(FAST_SLICE_GRADE))
$(call handoff_sdc_rules,scu_top,$(REVC_TOP),constraints/scu_top_fast,$(REVC_TOP)/logs/finish.log,$(REVC_SLICE),$(FAST_TOP_GRADE))
$(call handoff_sdc_rules,scu_top,$(REVF_TOP),constraints/scu_top,$(REVF_TOP)/logs/finish.log,$(SLICE))
$(call handoff_sdc_rules,scu_top,$(REVD_TOP),constraints/scu_top,$(REVD_TOP)/logs/finish.log,$(REVB_SLICE))
$(call handoff_sdc_rules,scu_top,$(REVE_TOP),constraints/scu_top_fast,$(REVE_TOP)/logs/finish.log,$(REVC_SLICE),$(FAST_TOP_GRADE))

$(eval $(call slice_spef_rules,$(SLICE)))
$(eval $(call slice_spef_rules,$(REVB_SLICE)))
$(eval $(call top_view_rules,$(TOP),$(SLICE)))
$(eval $(call top_view_rules,$(REVB_TOP),$(REVB_SLICE)))
$(eval $(call slice_spef_rules,$(FAST_SLICE)))
$(eval $(call top_view_rules,$(FAST_TOP),$(FAST_SLICE),$(FAST_TOP_SDC)))
$(eval $(call slice_spef_rules,$(SPARES_SLICE)))
$(eval $(call top_view_rules,$(SPARES_TOP),$(SPARES_SLICE),$(FAST_TOP_SDC)))
$(eval $(call slice_spef_rules,$(REVC_SLICE)))
$(eval $(call top_view_rules,$(REVC_TOP),$(REVC_SLICE),$(FAST_TOP_SDC)))
$(eval $(call top_view_rules,$(REVF_TOP),$(SLICE)))
$(eval $(call top_view_rules,$(REVD_TOP),$(REVB_SLICE)))
$(eval $(call top_view_rules,$(REVE_TOP),$(REVC_SLICE),$(FAST_TOP_SDC)))

# Copies into the hand-off folder, one rule a file
# $(call handoff_copy,DESTINATION,SOURCE)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(1)
endef

# $(call handoff_level,REVISION,LEVEL,BUILD_DIR)
handoff_file = $(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$(3),$(4)))
handoff_level = \
    $(foreach view,gds odb def v,$(call handoff_file,$(1),$(2),$(2).$(view),$(3)/final.$(view))) \
    $(call handoff_file,$(1),$(2),$(2).lef,$(3)/$(2).lef) \
    $(foreach corner,$(VIEW_CORNERS),$(call handoff_file,$(1),$(2),$(2)_$(corner).lib,$(3)/$(2)_$(corner).lib) \
        $(call handoff_file,$(1),$(2),$(2)_$(corner).spef,$(3)/$(2)_$(corner).spef)) \
    $(foreach mode,func shift,$(call handoff_file,$(1),$(2),$(2).$(mode).sdc,$(3)/$(2).$(mode).sdc) \
        $(eval $(HANDOFF)/$(1)/$(2)/$(2).$(mode).sdc: $(3)/$(2).$(mode).readback))

HANDOFF_FILES =
$(call handoff_level,reva,scu_slice,$(SLICE))
$(call handoff_level,reva,scu_top,$(TOP))
$(call handoff_level,revb,scu_slice,$(REVB_SLICE))
$(call handoff_level,revb,scu_top,$(REVB_TOP))
$(call handoff_level,fast,scu_slice,$(FAST_SLICE))
$(call handoff_level,fast,scu_top,$(FAST_TOP))
$(call handoff_level,spares,scu_slice,$(SPARES_SLICE))
$(call handoff_level,spares,scu_top,$(SPARES_TOP))
$(call handoff_level,revc,scu_slice,$(REVC_SLICE))
$(call handoff_level,revc,scu_top,$(REVC_TOP))
$(call handoff_level,revf,scu_slice,$(SLICE))
$(call handoff_level,revf,scu_top,$(REVF_TOP))
$(call handoff_level,revd,scu_slice,$(REVB_SLICE))
$(call handoff_level,revd,scu_top,$(REVD_TOP))
$(call handoff_level,reve,scu_slice,$(REVC_SLICE))
$(call handoff_level,reve,scu_top,$(REVE_TOP))

# Every view present and not empty, then the manifest
HANDOFF_CHECK = tclsh flow/handoff/manifest.tcl

.PHONY: handoff handoff-check-bad handoff-sdc
handoff: slice-final top-final revb-slice-final revb-top-final fast-slice-final fast-top-final \
    spares-slice-final spares-top-final revc-slice-final revc-top-final revf-top-final revd-top-final reve-top-final \
    $(HANDOFF_FILES)
	$(HANDOFF_CHECK) $(HANDOFF)

handoff-sdc: $(HANDOFF_SDC_READBACKS)

# The check must reject a hand-off folder with one view taken out, and name that view.
HANDOFF_BAD = $(BUILD)/handoff_bad
HANDOFF_BAD_VIEW = revb/scu_top/scu_top_ff.lib

handoff-check-bad: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_BAD)
	cp -al $(HANDOFF) $(HANDOFF_BAD)
	rm -f $(HANDOFF_BAD)/MANIFEST.txt $(HANDOFF_BAD)/$(HANDOFF_BAD_VIEW)
	if $(HANDOFF_CHECK) $(HANDOFF_BAD) > $(HANDOFF_BAD).log 2>&1; then \
	    echo "the hand-off check passed a folder without $(HANDOFF_BAD_VIEW)"; exit 1; fi
	@grep -q "^FAIL: missing $(HANDOFF_BAD_VIEW)$$" $(HANDOFF_BAD).log \
	    || { cat $(HANDOFF_BAD).log; echo "the hand-off check did not name $(HANDOFF_BAD_VIEW)"; exit 1; }
	@echo "the hand-off check rejects the folder without $(HANDOFF_BAD_VIEW) as expected"

# The read-back must reject the slice's functional SDC with the budget of one output raised by
# 100 ps, on that output's path group alone, and the slice's own constraints, which source the
# sign-off SDC procedures.
HANDOFF_SDC_BAD = $(SLICE)/handoff_sdc_bad
HANDOFF_SDC_BAD_RUN = $(call handoff_sdc_env,$(SLICE)) LEVEL=scu_slice MODE=func NETLIST=$(SLICE)/final.v \
    SPEF=$(SLICE)/final.spef REFERENCE=$(SLICE)/logs/finish.log HEADING=final

.PHONY: check-handoff-sdc-bad
check-handoff-sdc-bad: $(SLICE)/scu_slice.func.readback
	@mkdir -p $(HANDOFF_SDC_BAD)
	@sed -f tests/cases/handoff_sdc_bad.sed $(SLICE)/scu_slice.func.sdc > $(HANDOFF_SDC_BAD)/scu_slice.func.sdc
	@changed=$$(diff $(SLICE)/scu_slice.func.sdc $(HANDOFF_SDC_BAD)/scu_slice.func.sdc | grep -c '^>'); \
	    [ "$$changed" = 1 ] || { echo "tests/cases/handoff_sdc_bad.sed changed $$changed lines, not one"; exit 1; }
	@if $(HANDOFF_SDC_BAD_RUN) SDC=$(HANDOFF_SDC_BAD)/scu_slice.func.sdc \
	    $(PNR_RUN) scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_BAD)/budget.log 2>&1; then \
	    echo "the read-back passed an SDC with a changed output budget"; exit 1; fi
	@grep -q '^FAIL handoff_sdc $(SLICE) func: reg2out setup ' $(HANDOFF_SDC_BAD)/budget.log \
	    && grep -q '^FAIL handoff_sdc $(SLICE) func: 1 of ' $(HANDOFF_SDC_BAD)/budget.log \
	    || { echo "the read-back failed for another reason:"; tail -n 15 $(HANDOFF_SDC_BAD)/budget.log; exit 1; }
	@grep '^FAIL' $(HANDOFF_SDC_BAD)/budget.log
	@echo "the read-back rejects the changed output budget as expected"
	@if $(HANDOFF_SDC_BAD_RUN) SDC=$(SLICE_SDC) \
	    $(PNR_RUN) scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_BAD)/procedures.log 2>&1; then \
	    echo "the read-back passed $(SLICE_SDC), which sources the sign-off SDC procedures"; exit 1; fi
	@grep -q '^FAIL handoff_sdc $(SLICE) func: $(SLICE_SDC) needs the sign-off SDC procedures: source ' $(HANDOFF_SDC_BAD)/procedures.log \
	    || { echo "the read-back failed for another reason:"; tail -n 15 $(HANDOFF_SDC_BAD)/procedures.log; exit 1; }
	@grep '^FAIL' $(HANDOFF_SDC_BAD)/procedures.log
	@echo "the read-back rejects $(SLICE_SDC) as expected"

# The read-back must also reject the base's slice with one spare flop renamed in its netlist and
# parasitics, whose tied clock pin is then an unclocked register pin outside the spares.
HANDOFF_SPARES_BAD = $(SPARES_SLICE)/handoff_sdc_bad
HANDOFF_SPARES_BAD_FLOP = spare_flop_input_224
HANDOFF_SPARES_BAD_NAME = lone_flop_input_224

.PHONY: check-handoff-sdc-spares-bad
check-handoff-sdc-spares-bad: $(SPARES_SLICE)/scu_slice.func.readback
	@mkdir -p $(HANDOFF_SPARES_BAD)
	@for view in v spef; do \
	    sed 's/\b$(HANDOFF_SPARES_BAD_FLOP)\b/$(HANDOFF_SPARES_BAD_NAME)/g' $(SPARES_SLICE)/final.$$view \
	        > $(HANDOFF_SPARES_BAD)/final.$$view; \
	    grep -q '\b$(HANDOFF_SPARES_BAD_NAME)\b' $(HANDOFF_SPARES_BAD)/final.$$view \
	        || { echo "no $(HANDOFF_SPARES_BAD_FLOP) in $(SPARES_SLICE)/final.$$view"; exit 1; }; \
	done
	@if $(call handoff_sdc_env,$(SPARES_SLICE),,$(FAST_SLICE_GRADE)) LEVEL=scu_slice MODE=func \
	    NETLIST=$(HANDOFF_SPARES_BAD)/final.v SPEF=$(HANDOFF_SPARES_BAD)/final.spef SDC=$(SPARES_SLICE)/scu_slice.func.sdc \
	    REFERENCE=$(SPARES_SLICE)/logs/finish.log HEADING=final \
	    $(PNR_RUN) scripts/check_handoff_sdc.tcl > $(HANDOFF_SPARES_BAD)/renamed.log 2>&1; then \
	    echo "the read-back passed a netlist with $(HANDOFF_SPARES_BAD_NAME) unclocked"; exit 1; fi
	@grep -q '^FAIL handoff_sdc $(SPARES_SLICE) func: check_setup reports 2 lines' $(HANDOFF_SPARES_BAD)/renamed.log \
	    && grep -q '^ *$(HANDOFF_SPARES_BAD_NAME)/CLK$$' $(HANDOFF_SPARES_BAD)/renamed.log \
	    || { echo "the read-back failed for another reason:"; tail -n 15 $(HANDOFF_SPARES_BAD)/renamed.log; exit 1; }
	@grep '^FAIL' $(HANDOFF_SPARES_BAD)/renamed.log
	@echo "the read-back rejects the unclocked $(HANDOFF_SPARES_BAD_NAME) as expected"
