# Flow stages of scu_slice and scu_top, included by the top Makefile after tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
export PLATFORM_DIR THREADS

RTL_PACKAGE = rtl/scu_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv)))
FLOW_COMMON = $(wildcard flow/common/*.tcl)
CHECK_LOG = tclsh flow/common/check_log.tcl

# A stage is redone when the content of its inputs changes, not their dates. Each stage depends on a
# hash file that is rewritten only when the hash of its input files and settings differs.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.DELETE_ON_ERROR:
.PHONY: content-always
content-always:

# scu_slice
SLICE = $(BUILD)/scu_slice
SLICE_VTS = RVT LVT SLVT
SLICE_SDC = constraints/scu_slice.func.sdc
SLICE_RTL_FILES = $(addprefix rtl/,scu_pkg.sv scu_clock_gate.sv scu_sram_256x64.sv scu_range_test.sv scu_texel_mul.sv \
    scu_sample_test.sv scu_slice_cull.sv scu_slice_regs.sv scu_bitmask_writer.sv scu_replay_reader.sv scu_slice.sv)
SLICE_SETUP = $(FLOW_COMMON) flow/scu_slice/setup.tcl
SLICE_SCRIPTS = $(SLICE_SETUP) flow/scu_slice/floorplan.tcl flow/scu_slice/pdn.tcl flow/scu_slice/pins.tcl \
    flow/scu_slice/place.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-gds slice-final
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-place: $(SLICE)/placed.odb
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/routed.odb
slice-gds: $(SLICE)/final.gds
slice-final: $(SLICE)/final.odb $(SLICE)/final.gds slice-views

$(SLICE)/synth.hash: content-always
	$(call content_stamp,$@,$(SLICE_RTL_FILES) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_RUN) $(SLICE_VTS))

$(SLICE)/synth.v: $(SLICE)/synth.hash
	@mkdir -p $(SLICE)/logs
	$(SYNTH_RUN) -top scu_slice -out $(SLICE) -sdc $(SLICE_SDC) -vt "$(SLICE_VTS)" $(SLICE_RTL_FILES) \
	    > $(SLICE)/logs/synth.log 2>&1 || { tail -20 $(SLICE)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(SYNTH_LOG_FAULTS) $(SLICE)/logs/synth.log

$(SLICE)/floorplan.hash: $(SLICE)/synth.v content-always
	$(call content_stamp,$@,$(SLICE)/synth.v $(SLICE_SDC) $(SLICE_SCRIPTS),$(PNR_RUN) $(SLICE_VTS))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.hash
	@mkdir -p $(SLICE)/logs
	BUILD_DIR=$(SLICE) NETLIST=$(SLICE)/synth.v VTS="$(SLICE_VTS)" \
	    $(PNR_RUN) flow/scu_slice/floorplan.tcl > $(SLICE)/logs/floorplan.log 2>&1 \
	    || { tail -20 $(SLICE)/logs/floorplan.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(SLICE)/logs/floorplan.log

$(SLICE)/placed.hash: $(SLICE)/floorplan.odb content-always
	$(call content_stamp,$@,$(SLICE)/floorplan.odb $(SLICE_SDC) $(SLICE_SCRIPTS),$(PNR_RUN) $(SLICE_VTS))

$(SLICE)/placed.odb: $(SLICE)/placed.hash
	BUILD_DIR=$(SLICE) VTS="$(SLICE_VTS)" \
	    $(PNR_RUN) flow/scu_slice/place.tcl > $(SLICE)/logs/place.log 2>&1 \
	    || { tail -20 $(SLICE)/logs/place.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(SLICE)/logs/place.log

$(SLICE)/cts.hash: $(SLICE)/placed.odb content-always
	$(call content_stamp,$@,$(SLICE)/placed.odb $(SLICE_SDC) $(SLICE_SETUP) flow/scu_slice/cts.tcl,$(PNR_RUN) $(SLICE_VTS))

$(SLICE)/cts.odb: $(SLICE)/cts.hash
	BUILD_DIR=$(SLICE) VTS="$(SLICE_VTS)" \
	    $(PNR_RUN) flow/scu_slice/cts.tcl > $(SLICE)/logs/cts.log 2>&1 \
	    || { tail -20 $(SLICE)/logs/cts.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(SLICE)/logs/cts.log

$(SLICE)/routed.hash: $(SLICE)/cts.odb content-always
	$(call content_stamp,$@,$(SLICE)/cts.odb $(SLICE_SDC) $(SLICE_SETUP) flow/scu_slice/route.tcl $(PNR_HOOKS),$(PNR_RUN) $(SLICE_VTS))

$(SLICE)/routed.odb: $(SLICE)/routed.hash
	BUILD_DIR=$(SLICE) VTS="$(SLICE_VTS)" \
	    $(PNR_RUN) flow/scu_slice/route.tcl > $(SLICE)/logs/route.log 2>&1 \
	    || { tail -20 $(SLICE)/logs/route.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(SLICE)/logs/route.log

# Final database, netlist and parasitics, with the routed timing report in the log
$(SLICE)/final.hash: $(SLICE)/routed.odb content-always
	$(call content_stamp,$@,$(SLICE)/routed.odb $(SLICE_SDC) $(SLICE_SETUP) flow/scu_slice/finish.tcl,$(PNR_RUN) $(SLICE_VTS))

$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef &: $(SLICE)/final.hash
	BUILD_DIR=$(SLICE) VTS="$(SLICE_VTS)" \
	    $(PNR_RUN) flow/scu_slice/finish.tcl > $(SLICE)/logs/finish.log 2>&1 \
	    || { tail -20 $(SLICE)/logs/finish.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(SLICE)/logs/finish.log

# GDS: the platform's layer map, the cells' layouts as instances, and the SRAM as an empty cell,
# since the platform ships no layout of it.
ASAP7_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
ASAP7_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
comma := ,
empty :=
space := $(empty) $(empty)

$(SLICE)/final.gds: $(SLICE)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design=$(SLICE)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs=$(subst $(space),$(comma),$(strip $(ASAP7_LEFS))) \
	    -rd cells=$(subst $(space),$(comma),$(strip $(ASAP7_CELL_GDS))) \
	    -rd out=$@ -rd empty=fakeram_256x64 > $(SLICE)/logs/gds.log 2>&1 \
	    || { cat $(SLICE)/logs/gds.log; rm -f $@; exit 1; }

# Floorplan and scan targets of the slice
.PHONY: slice-check-floorplan check-floorplan-bad
slice-check-floorplan: $(SLICE)/floorplan.odb $(SLICE)/placed.odb
	BLOCK=scu_slice STAGE=floorplan DB=$(SLICE)/floorplan.odb \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(SLICE)/logs/check_floorplan.log 2>&1 \
	    || { cat $(SLICE)/logs/check_floorplan.log; exit 1; }
	BLOCK=scu_slice STAGE=placed DB=$(SLICE)/placed.odb \
	    $(PNR_RUN) scripts/check_floorplan.tcl >> $(SLICE)/logs/check_floorplan.log 2>&1 \
	    || { cat $(SLICE)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(ok|FAIL|check_floorplan)" $(SLICE)/logs/check_floorplan.log

# The check must reject a placed slice with a turned SRAM, a pin off its edge and a cut chain.
check-floorplan-bad: $(SLICE)/placed.odb
	GOOD_DB=$(SLICE)/placed.odb BAD_DB=$(SLICE)/check_bad.odb \
	    $(PNR_RUN) tests/cases/check_floorplan_bad.tcl > $(SLICE)/logs/check_floorplan_bad.log 2>&1
	if BLOCK=scu_slice STAGE=placed DB=$(SLICE)/check_bad.odb \
	    $(PNR_RUN) scripts/check_floorplan.tcl >> $(SLICE)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a spoiled floorplan"; exit 1; fi
	@for fault in 'in R90' 'pin bx_valid\[0\] on M4' 'chain 2 from scan_in\[2\] ends'; do \
	    grep -q "FAIL: .*$$fault" $(SLICE)/logs/check_floorplan_bad.log \
	        || { echo "check_floorplan missed: $$fault"; exit 1; }; done
	@echo "check_floorplan rejects the spoiled slice as expected"

# Views of the final slice for the top
$(SLICE)/views.sdc: $(SLICE_SDC)
	grep -v '^set_driving_cell' $< > $@

$(SLICE)/abstract.hash: $(SLICE)/final.odb $(SLICE)/views.sdc content-always
	$(call content_stamp,$@,$(SLICE)/final.odb $(SLICE)/views.sdc $(SLICE_SETUP) flow/scu_slice/abstract.tcl flow/scu_slice/pin_slots.tcl,$(PNR_RUN) $(SLICE_VTS))

$(SLICE)/scu_slice.lef $(SLICE)/scu_slice_ss.lib $(SLICE)/scu_slice_tt.lib $(SLICE)/scu_slice_ff.lib &: $(SLICE)/abstract.hash
	for corner in SS TT FF; do \
	    BUILD_DIR=$(SLICE) VTS="$(SLICE_VTS)" VIEW_SDC=$(SLICE)/views.sdc CORNER=$$corner \
	        $(PNR_RUN) flow/scu_slice/abstract.tcl > $(SLICE)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(SLICE)/logs/abstract_$$corner.log; exit 1; }; \
	    $(CHECK_LOG) $(PNR_LOG_FAULTS) $(SLICE)/logs/abstract_$$corner.log || exit 1; \
	done

.PHONY: slice-views
slice-views: $(SLICE)/scu_slice.lef $(SLICE)/scu_slice_ss.lib $(SLICE)/scu_slice_tt.lib $(SLICE)/scu_slice_ff.lib

# scu_top, with the slice as a hardened block from its placed views
TOP = $(BUILD)/scu_top
TOP_VTS = RVT LVT SLVT
TOP_SDC = constraints/scu_top.func.sdc
TOP_SCRIPTS = $(FLOW_COMMON) $(addprefix flow/scu_top/,corridor.tcl floorplan.tcl groute.tcl pdn.tcl pins.tcl \
    place.tcl regions.tcl reset_tree.tcl setup.tcl zones.tcl) $(PNR_HOOKS)
TOP_BUILT_SETUP = $(FLOW_COMMON) $(addprefix flow/scu_top/,setup.tcl corners.tcl zones.tcl port_clocks.tcl) $(PNR_HOOKS)
SLICE_VIEWS = $(SLICE)/scu_slice.lef $(SLICE)/scu_slice_ss.lib $(SLICE)/scu_slice_tt.lib $(SLICE)/scu_slice_ff.lib
TOP_ENV = BUILD_DIR=$(TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(SLICE)/scu_slice.lef SLICE_LIB=$(SLICE)/scu_slice_ss.lib \
    SLICE_VIEWS=$(SLICE)

.PHONY: top-synth top-floorplan top-place top-groute top-cts top-route top-eco top-gds top-final
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/placed.odb
top-groute: $(TOP)/groute.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/routed.odb
top-eco: $(TOP)/eco.odb
top-gds: $(TOP)/final.gds
top-final: $(TOP)/final.odb $(TOP)/final.gds

$(TOP)/synth.hash: $(SLICE_VIEWS) content-always
	$(call content_stamp,$@,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl $(SLICE)/scu_slice_ss.lib,$(SYNTH_RUN) $(TOP_VTS))

$(TOP)/synth.v: $(TOP)/synth.hash
	@mkdir -p $(TOP)/logs
	$(SYNTH_RUN) -top scu_top -out $(TOP) -sdc $(TOP_SDC) -vt "$(TOP_VTS)" \
	    -blackbox scu_slice -lib $(SLICE)/scu_slice_ss.lib $(RTL_FILES) \
	    > $(TOP)/logs/synth.log 2>&1 || { tail -20 $(TOP)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(SYNTH_LOG_FAULTS) $(TOP)/logs/synth.log

$(TOP)/floorplan.hash: $(TOP)/synth.v content-always
	$(call content_stamp,$@,$(TOP)/synth.v $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS),$(PNR_RUN) $(TOP_VTS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(TOP_ENV) NETLIST=$(TOP)/synth.v $(PNR_RUN) flow/scu_top/floorplan.tcl > $(TOP)/logs/floorplan.log 2>&1 \
	    || { tail -20 $(TOP)/logs/floorplan.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(TOP)/logs/floorplan.log

$(TOP)/placed.hash: $(TOP)/floorplan.odb content-always
	$(call content_stamp,$@,$(TOP)/floorplan.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS),$(PNR_RUN) $(TOP_VTS))

$(TOP)/placed.odb: $(TOP)/placed.hash
	$(TOP_ENV) $(PNR_RUN) flow/scu_top/place.tcl > $(TOP)/logs/place.log 2>&1 \
	    || { tail -20 $(TOP)/logs/place.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(TOP)/logs/place.log

$(TOP)/groute.hash: $(TOP)/placed.odb content-always
	$(call content_stamp,$@,$(TOP)/placed.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS),$(PNR_RUN) $(TOP_VTS))

$(TOP)/groute.odb: $(TOP)/groute.hash
	$(TOP_ENV) $(PNR_RUN) flow/scu_top/groute.tcl > $(TOP)/logs/groute.log 2>&1 \
	    || { tail -20 $(TOP)/logs/groute.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(TOP)/logs/groute.log

$(TOP)/cts.hash: $(TOP)/placed.odb content-always
	$(call content_stamp,$@,$(TOP)/placed.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_BUILT_SETUP) flow/scu_top/cts.tcl,$(PNR_RUN) $(TOP_VTS))

$(TOP)/cts.odb: $(TOP)/cts.hash
	$(TOP_ENV) $(PNR_RUN) flow/scu_top/cts.tcl > $(TOP)/logs/cts.log 2>&1 \
	    || { tail -20 $(TOP)/logs/cts.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(TOP)/logs/cts.log

$(TOP)/routed.hash: $(TOP)/cts.odb content-always
	$(call content_stamp,$@,$(TOP)/cts.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_BUILT_SETUP) flow/scu_top/margins.tcl flow/scu_top/route.tcl,$(PNR_RUN) $(TOP_VTS))

$(TOP)/routed.odb: $(TOP)/routed.hash
	$(TOP_ENV) $(PNR_RUN) flow/scu_top/route.tcl > $(TOP)/logs/route.log 2>&1 \
	    || { tail -20 $(TOP)/logs/route.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(TOP)/logs/route.log

# Timing ECO on the routed database, timed with extracted wires
$(TOP)/eco.hash: $(TOP)/routed.odb content-always
	$(call content_stamp,$@,$(TOP)/routed.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_BUILT_SETUP) flow/scu_top/margins.tcl flow/scu_top/eco.tcl,$(PNR_RUN) $(TOP_VTS))

$(TOP)/eco.odb: $(TOP)/eco.hash
	$(TOP_ENV) $(PNR_RUN) flow/scu_top/eco.tcl > $(TOP)/logs/eco.log 2>&1 \
	    || { tail -20 $(TOP)/logs/eco.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(TOP)/logs/eco.log

$(TOP)/final.hash: $(TOP)/eco.odb content-always
	$(call content_stamp,$@,$(TOP)/eco.odb $(SLICE_VIEWS) $(TOP_SDC) $(TOP_BUILT_SETUP) flow/scu_top/finish.tcl flow/final/parasitics.tcl flow/spares/check_setup.tcl,$(PNR_RUN) $(TOP_VTS))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.hash
	$(TOP_ENV) $(PNR_RUN) flow/scu_top/finish.tcl > $(TOP)/logs/finish.log 2>&1 \
	    || { tail -20 $(TOP)/logs/finish.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(TOP)/logs/finish.log

# The slices come in as their own routed GDS, so the top's GDS holds every layer of the die.
$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds $(SLICE)/scu_slice.lef scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design=$(TOP)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs=$(subst $(space),$(comma),$(strip $(ASAP7_LEFS) $(SLICE)/scu_slice.lef)) \
	    -rd cells=$(subst $(space),$(comma),$(strip $(ASAP7_CELL_GDS) $(SLICE)/final.gds)) \
	    -rd out=$@ -rd empty=fakeram_256x64 > $(TOP)/logs/gds.log 2>&1 \
	    || { cat $(TOP)/logs/gds.log; rm -f $@; exit 1; }

.PHONY: top-check-floorplan
top-check-floorplan: $(TOP)/floorplan.odb $(TOP)/placed.odb
	BLOCK=scu_top STAGE=floorplan DB=$(TOP)/floorplan.odb \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(TOP)/logs/check_floorplan.log 2>&1 \
	    || { cat $(TOP)/logs/check_floorplan.log; exit 1; }
	BLOCK=scu_top STAGE=placed DB=$(TOP)/placed.odb SLICE_CHAINS=$(SLICE)/scan_chains.txt \
	    $(PNR_RUN) scripts/check_floorplan.tcl >> $(TOP)/logs/check_floorplan.log 2>&1 \
	    || { cat $(TOP)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(ok|FAIL|check_floorplan)" $(TOP)/logs/check_floorplan.log
