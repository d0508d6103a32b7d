# Hand-off views of both levels of both revisions, collected under build/handoff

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
# $(call top_view_rules,BUILD_DIR,SLICE_DIR)
define top_view_rules
$(1)/views.sdc: $(TOP_SDC)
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

$(eval $(call slice_spef_rules,$(SLICE)))
$(eval $(call slice_spef_rules,$(REVB_SLICE)))
$(eval $(call top_view_rules,$(TOP),$(SLICE)))
$(eval $(call top_view_rules,$(REVB_TOP),$(REVB_SLICE)))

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
    $(foreach mode,func shift,$(call handoff_file,$(1),$(2),$(2).$(mode).sdc,constraints/$(2).$(mode).sdc))

HANDOFF_FILES =
$(call handoff_level,reva,scu_slice,$(SLICE))
$(call handoff_level,reva,scu_top,$(TOP))
$(call handoff_level,revb,scu_slice,$(REVB_SLICE))
$(call handoff_level,revb,scu_top,$(REVB_TOP))

# Every view present and not empty, then the manifest
HANDOFF_CHECK = tclsh flow/handoff/manifest.tcl

.PHONY: handoff handoff-check-bad
handoff: slice-final top-final revb-slice-final revb-top-final $(HANDOFF_FILES)
	$(HANDOFF_CHECK) $(HANDOFF)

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
