# Revision B: ECO A on revision A's routed slice, ECO B on revision A's routed top, their GDS and
# the slice's views. The patched RTL and its synthesis come from eco/eco.mk.

REVB ?= $(BUILD)/revb
REVB_SLICE ?= $(REVB)/scu_slice
REVB_TOP ?= $(REVB)/scu_top

include tools/eco.mk

# ECO A
REVB_SLICE_VIEW_FILES = $(REVB_SLICE)/scu_slice.lef $(REVB_SLICE)/scu_slice_ss.lib $(REVB_SLICE)/scu_slice_tt.lib \
    $(REVB_SLICE)/scu_slice_ff.lib

.PHONY: revb-slice-eco revb-slice-gds revb-slice-views revb-slice-final
revb-slice-eco: $(REVB_SLICE)/final.odb
revb-slice-gds: $(REVB_SLICE)/final.gds
revb-slice-views: $(REVB_SLICE_VIEW_FILES)
revb-slice-final: $(REVB_SLICE)/final.odb $(REVB_SLICE)/final.gds revb-slice-views

$(REVB_SLICE)/eco.hash: $(SLICE)/final.odb $(REVB_SLICE)/synth.v $(REVB_SLICE)/eco_points.txt content-always
	$(call content_stamp,$@,$(SLICE)/final.odb $(REVB_SLICE)/synth.v $(REVB_SLICE)/eco_points.txt $(SLICE_SDC) \
	    $(SLICE_SETUP) flow/eco/eco.tcl flow/scu_slice/eco_a.tcl $(ECO_HOOKS),$(PNR_RUN) $(SLICE_VTS))

$(REVB_SLICE)/final.odb $(REVB_SLICE)/final.def $(REVB_SLICE)/final.v $(REVB_SLICE)/final.spef &: $(REVB_SLICE)/eco.hash
	@mkdir -p $(REVB_SLICE)/logs
	BUILD_DIR=$(REVB_SLICE) VTS="$(SLICE_VTS)" START_DB=$(SLICE)/final.odb NEW_NETLIST=$(REVB_SLICE)/synth.v \
	    ECO_POINTS=$(REVB_SLICE)/eco_points.txt $(PNR_RUN) flow/scu_slice/eco_a.tcl > $(REVB_SLICE)/logs/eco.log 2>&1 \
	    || { tail -20 $(REVB_SLICE)/logs/eco.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(REVB_SLICE)/logs/eco.log

$(REVB_SLICE)/final.gds: $(REVB_SLICE)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design=$(REVB_SLICE)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs=$(subst $(space),$(comma),$(strip $(ASAP7_LEFS))) \
	    -rd cells=$(subst $(space),$(comma),$(strip $(ASAP7_CELL_GDS))) \
	    -rd out=$@ -rd empty=fakeram_256x64 > $(REVB_SLICE)/logs/gds.log 2>&1 \
	    || { cat $(REVB_SLICE)/logs/gds.log; rm -f $@; exit 1; }

# Views of the ECO slice for the top, one corner a session as for revision A
$(REVB_SLICE)/views.sdc: $(SLICE_SDC)
	@mkdir -p $(REVB_SLICE)
	grep -v '^set_driving_cell' $< > $@

$(REVB_SLICE)/abstract.hash: $(REVB_SLICE)/final.odb $(REVB_SLICE)/views.sdc content-always
	$(call content_stamp,$@,$(REVB_SLICE)/final.odb $(REVB_SLICE)/views.sdc $(SLICE_SETUP) flow/scu_slice/abstract.tcl \
	    flow/scu_slice/pin_slots.tcl,$(PNR_RUN) $(SLICE_VTS))

$(REVB_SLICE_VIEW_FILES) &: $(REVB_SLICE)/abstract.hash
	for corner in SS TT FF; do \
	    BUILD_DIR=$(REVB_SLICE) VTS="$(SLICE_VTS)" VIEW_SDC=$(REVB_SLICE)/views.sdc CORNER=$$corner \
	        $(PNR_RUN) flow/scu_slice/abstract.tcl > $(REVB_SLICE)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(REVB_SLICE)/logs/abstract_$$corner.log; exit 1; }; \
	    $(CHECK_LOG) $(PNR_LOG_FAULTS) $(REVB_SLICE)/logs/abstract_$$corner.log || exit 1; \
	done

# ECO B, with the ECO slice's views in place of revision A's
REVB_TOP_ENV = BUILD_DIR=$(REVB_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(REVB_SLICE)/scu_slice.lef \
    SLICE_LIB=$(REVB_SLICE)/scu_slice_ss.lib SLICE_VIEWS=$(REVB_SLICE)

.PHONY: revb-top-eco revb-top-gds revb-top-final
revb-top-eco: $(REVB_TOP)/final.odb
revb-top-gds: $(REVB_TOP)/final.gds
revb-top-final: $(REVB_TOP)/final.odb $(REVB_TOP)/final.gds

$(REVB_TOP)/eco.hash: $(TOP)/final.odb $(REVB_TOP)/synth.v $(REVB_TOP)/eco_points.txt $(REVB_SLICE_VIEW_FILES) content-always
	$(call content_stamp,$@,$(TOP)/final.odb $(REVB_TOP)/synth.v $(REVB_TOP)/eco_points.txt $(REVB_SLICE_VIEW_FILES) \
	    $(TOP_SDC) $(TOP_BUILT_SETUP) flow/eco/eco.tcl flow/scu_top/eco_b.tcl $(ECO_HOOKS),$(PNR_RUN) $(TOP_VTS))

$(REVB_TOP)/final.odb $(REVB_TOP)/final.def $(REVB_TOP)/final.v $(REVB_TOP)/final.spef &: $(REVB_TOP)/eco.hash
	@mkdir -p $(REVB_TOP)/logs
	$(REVB_TOP_ENV) START_DB=$(TOP)/final.odb NEW_NETLIST=$(REVB_TOP)/synth.v ECO_POINTS=$(REVB_TOP)/eco_points.txt \
	    $(PNR_RUN) flow/scu_top/eco_b.tcl > $(REVB_TOP)/logs/eco.log 2>&1 \
	    || { tail -20 $(REVB_TOP)/logs/eco.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(REVB_TOP)/logs/eco.log

$(REVB_TOP)/final.gds: $(REVB_TOP)/final.def $(REVB_SLICE)/final.gds $(REVB_SLICE)/scu_slice.lef scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design=$(REVB_TOP)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs=$(subst $(space),$(comma),$(strip $(ASAP7_LEFS) $(REVB_SLICE)/scu_slice.lef)) \
	    -rd cells=$(subst $(space),$(comma),$(strip $(ASAP7_CELL_GDS) $(REVB_SLICE)/final.gds)) \
	    -rd out=$@ -rd empty=fakeram_256x64 > $(REVB_TOP)/logs/gds.log 2>&1 \
	    || { cat $(REVB_TOP)/logs/gds.log; rm -f $@; exit 1; }

# The ECO stage's own checks must reject a cut chain, a moved clock buffer, a lost strap of the
# grid and 251 added cells.
.PHONY: revb-eco-checks-bad
revb-eco-checks-bad: $(REVB_SLICE)/final.odb
	@for fault in chain:"scan chains broken" clock:"clock tree cells or grid nets changed" \
	    grid:"clock tree cells or grid nets changed" limit:"adds or moves 251 cells"; do \
	    log=$(REVB_SLICE)/logs/eco_checks_bad_$${fault%%:*}.log; \
	    if BUILD_DIR=$(REVB_SLICE) VTS="$(SLICE_VTS)" FAULT=$${fault%%:*} \
	        $(PNR_RUN) tests/cases/eco_checks_bad.tcl > $$log 2>&1; then \
	        echo "the ECO checks passed a slice spoiled by $${fault%%:*}"; exit 1; fi; \
	    grep -q "FLOW FAIL: .*$${fault#*:}" $$log || { tail -3 $$log; echo "the ECO checks missed $${fault%%:*}"; exit 1; }; \
	    echo "the ECO checks reject $${fault%%:*} as expected"; \
	done

# Scan chain lists of the ECO databases for the scan shift check, traced from the scan ports
$(REVB_SLICE)/scan_chains.txt: $(REVB_SLICE)/final.odb flow/eco/chain_list.tcl
	DB=$< CHAIN_LIST=$@ $(PNR_RUN) flow/eco/chain_list.tcl > $(REVB_SLICE)/logs/chain_list.log 2>&1 \
	    || { rm -f $@; tail -20 $(REVB_SLICE)/logs/chain_list.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(REVB_SLICE)/logs/chain_list.log

$(REVB_TOP)/scan_chains.txt: $(REVB_TOP)/final.odb flow/eco/chain_list.tcl
	DB=$< CHAIN_LIST=$@ $(PNR_RUN) flow/eco/chain_list.tcl > $(REVB_TOP)/logs/chain_list.log 2>&1 \
	    || { rm -f $@; tail -20 $(REVB_TOP)/logs/chain_list.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(REVB_TOP)/logs/chain_list.log
