# The grade's base with spare cells: release 1.1's routed databases of both levels with spares and
# their tie cells added in a stage of their own, so that the grade's own stages and final layouts
# stay as released. Included after flow/fast.mk.

SPARES ?= $(BUILD)/spares
SPARES_SLICE ?= $(SPARES)/scu_slice
SPARES_TOP ?= $(SPARES)/scu_top
SPARES_SCRIPTS = flow/spares/spares.tcl

# $(call merge_gds,DEF,OUT,LOG,EXTRA LEFS,EXTRA GDS)
define merge_gds
klayout -zz -r scripts/merge_gds.py -rd design=$(1) -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
    -rd lefs=$(subst $(space),$(comma),$(strip $(ASAP7_LEFS) $(4))) \
    -rd cells=$(subst $(space),$(comma),$(strip $(ASAP7_CELL_GDS) $(5))) \
    -rd out=$(2) -rd empty=fakeram_256x64 > $(3) 2>&1 \
    || { cat $(3); rm -f $(2); exit 1; }
endef

# scu_slice
SPARES_SLICE_ENV = BUILD_DIR=$(SPARES_SLICE) VTS="$(SLICE_VTS)" GRADE_SETUP=$(FAST_SLICE_GRADE)
SPARES_SLICE_VIEWS = $(SPARES_SLICE)/scu_slice.lef $(SPARES_SLICE)/scu_slice_ss.lib $(SPARES_SLICE)/scu_slice_tt.lib \
    $(SPARES_SLICE)/scu_slice_ff.lib

.PHONY: spares-slice spares-slice-final spares-top spares-top-final
spares-slice: $(SPARES_SLICE)/spares.odb
spares-slice-final: $(SPARES_SLICE)/final.odb $(SPARES_SLICE)/final.gds $(SPARES_SLICE_VIEWS)

$(SPARES_SLICE)/spares.hash: $(FAST_SLICE)/final.odb content-always
	$(call content_stamp,$@,$(FAST_SLICE)/final.odb $(FAST_SLICE_SETUP) $(SPARES_SCRIPTS) flow/spares/scu_slice.tcl,$(PNR_RUN) $(SLICE_VTS))

$(SPARES_SLICE)/spares.odb: $(SPARES_SLICE)/spares.hash
	@mkdir -p $(SPARES_SLICE)/logs
	$(SPARES_SLICE_ENV) LEVEL=scu_slice START_DB=$(FAST_SLICE)/final.odb $(PNR_RUN) flow/spares/spares.tcl \
	    > $(SPARES_SLICE)/logs/spares.log 2>&1 || { tail -20 $(SPARES_SLICE)/logs/spares.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(SPARES_SLICE)/logs/spares.log

$(SPARES_SLICE)/final.hash: $(SPARES_SLICE)/spares.odb content-always
	$(call content_stamp,$@,$(SPARES_SLICE)/spares.odb $(FAST_SLICE_SDC) $(FAST_SLICE_SETUP) flow/scu_slice_fast/finish.tcl flow/final/parasitics.tcl flow/spares/check_setup.tcl,$(PNR_RUN) $(SLICE_VTS) $(FAST_BUDGETS))

$(SPARES_SLICE)/final.odb $(SPARES_SLICE)/final.def $(SPARES_SLICE)/final.v $(SPARES_SLICE)/final.spef &: $(SPARES_SLICE)/final.hash
	$(SPARES_SLICE_ENV) FINISH_FROM=spares $(FAST_BUDGETS) $(PNR_RUN) flow/scu_slice_fast/finish.tcl > $(SPARES_SLICE)/logs/finish.log 2>&1 \
	    || { tail -20 $(SPARES_SLICE)/logs/finish.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(SPARES_SLICE)/logs/finish.log

$(SPARES_SLICE)/final.gds: $(SPARES_SLICE)/final.def scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(SPARES_SLICE)/logs/gds.log)

$(SPARES_SLICE)/views.sdc: $(FAST_SLICE_SDC)
	@mkdir -p $(SPARES_SLICE)
	grep -v '^set_driving_cell' $< > $@

$(SPARES_SLICE)/abstract.hash: $(SPARES_SLICE)/final.odb $(SPARES_SLICE)/views.sdc content-always
	$(call content_stamp,$@,$(SPARES_SLICE)/final.odb $(SPARES_SLICE)/views.sdc $(FAST_SLICE_SETUP) flow/scu_slice/abstract.tcl \
	    flow/scu_slice/pin_slots.tcl,$(PNR_RUN) $(SLICE_VTS))

$(SPARES_SLICE_VIEWS) &: $(SPARES_SLICE)/abstract.hash
	for corner in SS TT FF; do \
	    $(SPARES_SLICE_ENV) VIEW_SDC=$(SPARES_SLICE)/views.sdc CORNER=$$corner \
	        $(PNR_RUN) flow/scu_slice/abstract.tcl > $(SPARES_SLICE)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(SPARES_SLICE)/logs/abstract_$$corner.log; exit 1; }; \
	    $(CHECK_LOG) $(PNR_LOG_FAULTS) $(SPARES_SLICE)/logs/abstract_$$corner.log || exit 1; \
	done

# scu_top, with the base's slices
SPARES_TOP_ENV = BUILD_DIR=$(SPARES_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(SPARES_SLICE)/scu_slice.lef \
    SLICE_LIB=$(SPARES_SLICE)/scu_slice_ss.lib SLICE_VIEWS=$(SPARES_SLICE) GRADE_SETUP=$(FAST_TOP_GRADE)

spares-top: $(SPARES_TOP)/spares.odb
spares-top-final: $(SPARES_TOP)/final.odb $(SPARES_TOP)/final.gds

$(SPARES_TOP)/spares.hash: $(FAST_TOP)/final.odb $(SPARES_SLICE_VIEWS) content-always
	$(call content_stamp,$@,$(FAST_TOP)/final.odb $(SPARES_SLICE)/scu_slice.lef $(FAST_TOP_BUILT_SETUP) $(SPARES_SCRIPTS) flow/spares/scu_top.tcl,$(PNR_RUN) $(TOP_VTS))

$(SPARES_TOP)/spares.odb: $(SPARES_TOP)/spares.hash
	@mkdir -p $(SPARES_TOP)/logs
	$(SPARES_TOP_ENV) LEVEL=scu_top START_DB=$(FAST_TOP)/final.odb $(PNR_RUN) flow/spares/spares.tcl \
	    > $(SPARES_TOP)/logs/spares.log 2>&1 || { tail -20 $(SPARES_TOP)/logs/spares.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(SPARES_TOP)/logs/spares.log

$(SPARES_TOP)/final.hash: $(SPARES_TOP)/spares.odb content-always
	$(call content_stamp,$@,$(SPARES_TOP)/spares.odb $(SPARES_SLICE_VIEWS) $(FAST_TOP_SDC) $(FAST_TOP_BUILT_SETUP) flow/scu_top/finish.tcl flow/final/parasitics.tcl flow/spares/check_setup.tcl,$(PNR_RUN) $(TOP_VTS) $(FAST_BUDGETS))

$(SPARES_TOP)/final.odb $(SPARES_TOP)/final.def $(SPARES_TOP)/final.v $(SPARES_TOP)/final.spef &: $(SPARES_TOP)/final.hash
	$(SPARES_TOP_ENV) FINISH_FROM=spares $(FAST_BUDGETS) $(PNR_RUN) flow/scu_top/finish.tcl > $(SPARES_TOP)/logs/finish.log 2>&1 \
	    || { tail -20 $(SPARES_TOP)/logs/finish.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(SPARES_TOP)/logs/finish.log

$(SPARES_TOP)/final.gds: $(SPARES_TOP)/final.def $(SPARES_SLICE)/final.gds $(SPARES_SLICE)/scu_slice.lef scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(SPARES_TOP)/logs/gds.log,$(SPARES_SLICE)/scu_slice.lef,$(SPARES_SLICE)/final.gds)
