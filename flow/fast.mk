# The 1.20 GHz grade: revision B's patched RTL implemented again from synthesis at both levels, in
# revision B's outline, with the level's own stage scripts and the grade's settings read after the
# level's (GRADE_SETUP). Included after flow/revb.mk, which gives the patched copy.

FAST ?= $(BUILD)/fast
FAST_SLICE ?= $(FAST)/scu_slice
FAST_TOP ?= $(FAST)/scu_top

# The final reports and hand-off SDCs of the grade read the port budgets on extracted wires, as
# sign-off does (flow/final/parasitics.tcl).
FAST_BUDGETS = BUDGETS_ON_WIRES=1

# The grade's RTL
# Revision B's patched copy with the grade's own patch on top, which forms the credit counter's
# sums ahead of the e_rep_credit pins (runs 23 and 24). The slice's files are not touched by it.
FAST_PATCHES = eco/grade_credit.patch
FAST_RTL_FILES = $(patsubst rtl/%,$(FAST)/rtl/%,$(RTL_FILES))

.PHONY: fast-rtl fast-bench
fast-rtl: $(FAST)/patched.done

$(FAST)/sources.hash: $(REVB)/patched.done content-always
	$(call content_stamp,$@,$(REVB_RTL_FILES) $(REVB_BENCH_FILES) $(FAST_PATCHES) eco/apply_patch.sh,patch -p0 --fuzz=0)

$(FAST)/patched.done: $(FAST)/sources.hash
	rm -rf $(FAST)/rtl $(FAST)/tb $(FAST)/patch_logs
	mkdir -p $(FAST)/patch_logs
	cp -r $(REVB)/rtl $(REVB)/tb $(FAST)/
	for patch_file in $(FAST_PATCHES); do \
	    sh eco/apply_patch.sh $(FAST) $$patch_file $(FAST)/patch_logs/$$(basename $$patch_file .patch).log || exit 1; \
	done
	touch $@

# The locked testbench on the grade's RTL at the grade's geo_clk, one run per test as for revision B
$(FAST)/bench/obj/V$(BENCH_TOP): $(FAST)/patched.done tb/revb.mk
	$(call revb_bench_build,$(FAST)/bench,$(FAST_RTL_FILES))

fast-bench: BENCH_PERIOD := 0.833
fast-bench: $(FAST)/bench/obj/V$(BENCH_TOP)
	@$(call revb_bench_run,$(FAST)/bench,$(REVB_BENCH_TESTS)); \
	test ! -s $(FAST)/bench/failed

# scu_slice
FAST_SLICE_SDC = constraints/scu_slice_fast.func.sdc
FAST_SLICE_GRADE = flow/scu_slice_fast/settings.tcl
FAST_SLICE_SETUP = $(SLICE_SETUP) $(FAST_SLICE_GRADE)
FAST_SLICE_SCRIPTS = $(filter-out flow/scu_slice/floorplan.tcl,$(SLICE_SCRIPTS)) flow/scu_slice_fast/floorplan.tcl $(FAST_SLICE_GRADE)
FAST_SLICE_ENV = BUILD_DIR=$(FAST_SLICE) VTS="$(SLICE_VTS)" GRADE_SETUP=$(FAST_SLICE_GRADE)
FAST_SLICE_VIEWS = $(FAST_SLICE)/scu_slice.lef $(FAST_SLICE)/scu_slice_ss.lib $(FAST_SLICE)/scu_slice_tt.lib \
    $(FAST_SLICE)/scu_slice_ff.lib

.PHONY: fast-slice-synth fast-slice-place fast-slice-cts fast-slice-route fast-slice-eco fast-slice-final fast-slice-views
fast-slice-synth: $(FAST_SLICE)/synth.v
fast-slice-place: $(FAST_SLICE)/placed.odb
fast-slice-cts: $(FAST_SLICE)/cts.odb
fast-slice-route: $(FAST_SLICE)/routed.odb
fast-slice-eco: $(FAST_SLICE)/eco.odb
fast-slice-views: $(FAST_SLICE_VIEWS)
fast-slice-final: $(FAST_SLICE)/final.odb $(FAST_SLICE)/final.gds fast-slice-views

$(FAST_SLICE)/synth.hash: $(REVB)/patched.done content-always
	$(call content_stamp,$@,$(REVB_SLICE_RTL_FILES) $(FAST_SLICE_SDC) tools/synth.tcl,$(SYNTH_RUN) $(SLICE_VTS))

$(FAST_SLICE)/synth.v: $(FAST_SLICE)/synth.hash
	@mkdir -p $(FAST_SLICE)/logs
	$(SYNTH_RUN) -top scu_slice -out $(FAST_SLICE) -sdc $(FAST_SLICE_SDC) -vt "$(SLICE_VTS)" $(REVB_SLICE_RTL_FILES) \
	    > $(FAST_SLICE)/logs/synth.log 2>&1 || { tail -20 $(FAST_SLICE)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(SYNTH_LOG_FAULTS) $(FAST_SLICE)/logs/synth.log

$(FAST_SLICE)/floorplan.hash: $(FAST_SLICE)/synth.v content-always
	$(call content_stamp,$@,$(FAST_SLICE)/synth.v $(FAST_SLICE_SDC) $(FAST_SLICE_SCRIPTS),$(PNR_RUN) $(SLICE_VTS))

$(FAST_SLICE)/floorplan.odb: $(FAST_SLICE)/floorplan.hash
	$(FAST_SLICE_ENV) NETLIST=$(FAST_SLICE)/synth.v $(PNR_RUN) flow/scu_slice_fast/floorplan.tcl \
	    > $(FAST_SLICE)/logs/floorplan.log 2>&1 || { tail -20 $(FAST_SLICE)/logs/floorplan.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_SLICE)/logs/floorplan.log

$(FAST_SLICE)/placed.hash: $(FAST_SLICE)/floorplan.odb content-always
	$(call content_stamp,$@,$(FAST_SLICE)/floorplan.odb $(FAST_SLICE_SDC) $(FAST_SLICE_SCRIPTS),$(PNR_RUN) $(SLICE_VTS))

$(FAST_SLICE)/placed.odb: $(FAST_SLICE)/placed.hash
	$(FAST_SLICE_ENV) $(PNR_RUN) flow/scu_slice/place.tcl > $(FAST_SLICE)/logs/place.log 2>&1 \
	    || { tail -20 $(FAST_SLICE)/logs/place.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_SLICE)/logs/place.log

$(FAST_SLICE)/cts.hash: $(FAST_SLICE)/placed.odb content-always
	$(call content_stamp,$@,$(FAST_SLICE)/placed.odb $(FAST_SLICE_SDC) $(FAST_SLICE_SETUP) flow/scu_slice_fast/cts.tcl $(PNR_HOOKS),$(PNR_RUN) $(SLICE_VTS))

$(FAST_SLICE)/cts.odb: $(FAST_SLICE)/cts.hash
	$(FAST_SLICE_ENV) $(PNR_RUN) flow/scu_slice_fast/cts.tcl > $(FAST_SLICE)/logs/cts.log 2>&1 \
	    || { tail -20 $(FAST_SLICE)/logs/cts.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_SLICE)/logs/cts.log

$(FAST_SLICE)/routed.hash: $(FAST_SLICE)/cts.odb content-always
	$(call content_stamp,$@,$(FAST_SLICE)/cts.odb $(FAST_SLICE_SDC) $(FAST_SLICE_SETUP) flow/scu_slice/route.tcl $(PNR_HOOKS),$(PNR_RUN) $(SLICE_VTS) GRADE_SLVT)

$(FAST_SLICE)/routed.odb: $(FAST_SLICE)/routed.hash
	$(FAST_SLICE_ENV) GRADE_SLVT=1 $(PNR_RUN) flow/scu_slice/route.tcl > $(FAST_SLICE)/logs/route.log 2>&1 \
	    || { tail -20 $(FAST_SLICE)/logs/route.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_SLICE)/logs/route.log

# Timing ECO on the routed slice, timed with extracted wires
$(FAST_SLICE)/eco.hash: $(FAST_SLICE)/routed.odb content-always
	$(call content_stamp,$@,$(FAST_SLICE)/routed.odb $(FAST_SLICE_SDC) $(FAST_SLICE_SETUP) flow/scu_slice_fast/eco.tcl $(PNR_HOOKS),$(PNR_RUN) $(SLICE_VTS) GRADE_SLVT)

$(FAST_SLICE)/eco.odb: $(FAST_SLICE)/eco.hash
	$(FAST_SLICE_ENV) GRADE_SLVT=1 $(PNR_RUN) flow/scu_slice_fast/eco.tcl > $(FAST_SLICE)/logs/eco.log 2>&1 \
	    || { tail -20 $(FAST_SLICE)/logs/eco.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_SLICE)/logs/eco.log

$(FAST_SLICE)/final.hash: $(FAST_SLICE)/eco.odb content-always
	$(call content_stamp,$@,$(FAST_SLICE)/eco.odb $(FAST_SLICE_SDC) $(FAST_SLICE_SETUP) flow/scu_slice_fast/finish.tcl flow/final/parasitics.tcl flow/spares/check_setup.tcl,$(PNR_RUN) $(SLICE_VTS) $(FAST_BUDGETS))

$(FAST_SLICE)/final.odb $(FAST_SLICE)/final.def $(FAST_SLICE)/final.v $(FAST_SLICE)/final.spef &: $(FAST_SLICE)/final.hash
	$(FAST_SLICE_ENV) $(FAST_BUDGETS) $(PNR_RUN) flow/scu_slice_fast/finish.tcl > $(FAST_SLICE)/logs/finish.log 2>&1 \
	    || { tail -20 $(FAST_SLICE)/logs/finish.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_SLICE)/logs/finish.log

$(FAST_SLICE)/final.gds: $(FAST_SLICE)/final.def scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design=$(FAST_SLICE)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs=$(subst $(space),$(comma),$(strip $(ASAP7_LEFS))) \
	    -rd cells=$(subst $(space),$(comma),$(strip $(ASAP7_CELL_GDS))) \
	    -rd out=$@ -rd empty=fakeram_256x64 > $(FAST_SLICE)/logs/gds.log 2>&1 \
	    || { cat $(FAST_SLICE)/logs/gds.log; rm -f $@; exit 1; }

# Views of the grade's slice for the grade's top, one corner a session
$(FAST_SLICE)/views.sdc: $(FAST_SLICE_SDC)
	@mkdir -p $(FAST_SLICE)
	grep -v '^set_driving_cell' $< > $@

$(FAST_SLICE)/abstract.hash: $(FAST_SLICE)/final.odb $(FAST_SLICE)/views.sdc content-always
	$(call content_stamp,$@,$(FAST_SLICE)/final.odb $(FAST_SLICE)/views.sdc $(FAST_SLICE_SETUP) flow/scu_slice/abstract.tcl \
	    flow/scu_slice/pin_slots.tcl,$(PNR_RUN) $(SLICE_VTS))

$(FAST_SLICE_VIEWS) &: $(FAST_SLICE)/abstract.hash
	for corner in SS TT FF; do \
	    $(FAST_SLICE_ENV) VIEW_SDC=$(FAST_SLICE)/views.sdc CORNER=$$corner \
	        $(PNR_RUN) flow/scu_slice/abstract.tcl > $(FAST_SLICE)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(FAST_SLICE)/logs/abstract_$$corner.log; exit 1; }; \
	    $(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_SLICE)/logs/abstract_$$corner.log || exit 1; \
	done

# scu_top, with the grade's slice views
FAST_TOP_SDC = constraints/scu_top_fast.func.sdc
FAST_TOP_SYNTH_SDC = constraints/scu_top_fast.synth.sdc
FAST_TOP_GRADE = flow/scu_top_fast/settings.tcl
FAST_TOP_SCRIPTS = $(filter-out flow/scu_top/place.tcl,$(TOP_SCRIPTS)) flow/scu_top_fast/place.tcl $(FAST_TOP_GRADE)
FAST_TOP_BUILT_SETUP = $(TOP_BUILT_SETUP) $(FAST_TOP_GRADE)
FAST_TOP_ENV = BUILD_DIR=$(FAST_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(FAST_SLICE)/scu_slice.lef \
    SLICE_LIB=$(FAST_SLICE)/scu_slice_ss.lib SLICE_VIEWS=$(FAST_SLICE) GRADE_SETUP=$(FAST_TOP_GRADE)

.PHONY: fast-top-synth fast-top-place fast-top-groute fast-top-cts fast-top-route fast-top-eco fast-top-final
fast-top-synth: $(FAST_TOP)/synth.v
fast-top-place: $(FAST_TOP)/placed.odb
fast-top-groute: $(FAST_TOP)/groute.odb
fast-top-cts: $(FAST_TOP)/cts.odb
fast-top-route: $(FAST_TOP)/routed.odb
fast-top-eco: $(FAST_TOP)/eco.odb
fast-top-final: $(FAST_TOP)/final.odb $(FAST_TOP)/final.gds

$(FAST_TOP)/synth.hash: $(FAST)/patched.done $(FAST_SLICE_VIEWS) content-always
	$(call content_stamp,$@,$(FAST_RTL_FILES) $(FAST_TOP_SDC) $(FAST_TOP_SYNTH_SDC) tools/synth.tcl $(FAST_SLICE)/scu_slice_ss.lib,$(SYNTH_RUN) $(TOP_VTS))

$(FAST_TOP)/synth.v: $(FAST_TOP)/synth.hash
	@mkdir -p $(FAST_TOP)/logs
	$(SYNTH_RUN) -top scu_top -out $(FAST_TOP) -sdc $(FAST_TOP_SYNTH_SDC) -vt "$(TOP_VTS)" \
	    -blackbox scu_slice -lib $(FAST_SLICE)/scu_slice_ss.lib $(FAST_RTL_FILES) \
	    > $(FAST_TOP)/logs/synth.log 2>&1 || { tail -20 $(FAST_TOP)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(SYNTH_LOG_FAULTS) $(FAST_TOP)/logs/synth.log

$(FAST_TOP)/floorplan.hash: $(FAST_TOP)/synth.v content-always
	$(call content_stamp,$@,$(FAST_TOP)/synth.v $(FAST_SLICE_VIEWS) $(FAST_TOP_SDC) $(FAST_TOP_SCRIPTS),$(PNR_RUN) $(TOP_VTS))

$(FAST_TOP)/floorplan.odb: $(FAST_TOP)/floorplan.hash
	$(FAST_TOP_ENV) NETLIST=$(FAST_TOP)/synth.v $(PNR_RUN) flow/scu_top/floorplan.tcl > $(FAST_TOP)/logs/floorplan.log 2>&1 \
	    || { tail -20 $(FAST_TOP)/logs/floorplan.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_TOP)/logs/floorplan.log

$(FAST_TOP)/placed.hash: $(FAST_TOP)/floorplan.odb content-always
	$(call content_stamp,$@,$(FAST_TOP)/floorplan.odb $(FAST_SLICE_VIEWS) $(FAST_TOP_SDC) $(FAST_TOP_SCRIPTS),$(PNR_RUN) $(TOP_VTS))

$(FAST_TOP)/placed.odb: $(FAST_TOP)/placed.hash
	$(FAST_TOP_ENV) $(PNR_RUN) flow/scu_top_fast/place.tcl > $(FAST_TOP)/logs/place.log 2>&1 \
	    || { tail -20 $(FAST_TOP)/logs/place.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_TOP)/logs/place.log

$(FAST_TOP)/groute.hash: $(FAST_TOP)/placed.odb content-always
	$(call content_stamp,$@,$(FAST_TOP)/placed.odb $(FAST_SLICE_VIEWS) $(FAST_TOP_SDC) $(FAST_TOP_SCRIPTS),$(PNR_RUN) $(TOP_VTS))

$(FAST_TOP)/groute.odb: $(FAST_TOP)/groute.hash
	$(FAST_TOP_ENV) $(PNR_RUN) flow/scu_top/groute.tcl > $(FAST_TOP)/logs/groute.log 2>&1 \
	    || { tail -20 $(FAST_TOP)/logs/groute.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_TOP)/logs/groute.log

$(FAST_TOP)/cts.hash: $(FAST_TOP)/placed.odb content-always
	$(call content_stamp,$@,$(FAST_TOP)/placed.odb $(FAST_SLICE_VIEWS) $(FAST_TOP_SDC) $(FAST_TOP_BUILT_SETUP) flow/scu_top_fast/east_clock.tcl flow/scu_top_fast/cts.tcl,$(PNR_RUN) $(TOP_VTS))

$(FAST_TOP)/cts.odb: $(FAST_TOP)/cts.hash
	$(FAST_TOP_ENV) $(PNR_RUN) flow/scu_top_fast/cts.tcl > $(FAST_TOP)/logs/cts.log 2>&1 \
	    || { tail -20 $(FAST_TOP)/logs/cts.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_TOP)/logs/cts.log

$(FAST_TOP)/routed.hash: $(FAST_TOP)/cts.odb content-always
	$(call content_stamp,$@,$(FAST_TOP)/cts.odb $(FAST_SLICE_VIEWS) $(FAST_TOP_SDC) $(FAST_TOP_BUILT_SETUP) flow/scu_top/margins.tcl flow/scu_top_fast/route.tcl,$(PNR_RUN) $(TOP_VTS) GRADE_SLVT)

$(FAST_TOP)/routed.odb: $(FAST_TOP)/routed.hash
	$(FAST_TOP_ENV) GRADE_SLVT=1 $(PNR_RUN) flow/scu_top_fast/route.tcl > $(FAST_TOP)/logs/route.log 2>&1 \
	    || { tail -20 $(FAST_TOP)/logs/route.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_TOP)/logs/route.log

$(FAST_TOP)/eco.hash: $(FAST_TOP)/routed.odb content-always
	$(call content_stamp,$@,$(FAST_TOP)/routed.odb $(FAST_SLICE_VIEWS) $(FAST_TOP_SDC) $(FAST_TOP_BUILT_SETUP) flow/scu_top/margins.tcl flow/scu_top/port_clocks.tcl flow/scu_top_fast/east_clock.tcl flow/scu_top_fast/eco.tcl constraints/scu_top_fast.shift.sdc,$(PNR_RUN) $(TOP_VTS) GRADE_SLVT)

$(FAST_TOP)/eco.odb: $(FAST_TOP)/eco.hash
	$(FAST_TOP_ENV) GRADE_SLVT=1 $(PNR_RUN) flow/scu_top_fast/eco.tcl > $(FAST_TOP)/logs/eco.log 2>&1 \
	    || { tail -20 $(FAST_TOP)/logs/eco.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_TOP)/logs/eco.log

$(FAST_TOP)/final.hash: $(FAST_TOP)/eco.odb content-always
	$(call content_stamp,$@,$(FAST_TOP)/eco.odb $(FAST_SLICE_VIEWS) $(FAST_TOP_SDC) $(FAST_TOP_BUILT_SETUP) flow/scu_top/finish.tcl flow/final/parasitics.tcl flow/spares/check_setup.tcl,$(PNR_RUN) $(TOP_VTS) $(FAST_BUDGETS))

$(FAST_TOP)/final.odb $(FAST_TOP)/final.def $(FAST_TOP)/final.v $(FAST_TOP)/final.spef &: $(FAST_TOP)/final.hash
	$(FAST_TOP_ENV) $(FAST_BUDGETS) $(PNR_RUN) flow/scu_top/finish.tcl > $(FAST_TOP)/logs/finish.log 2>&1 \
	    || { tail -20 $(FAST_TOP)/logs/finish.log; exit 1; }
	$(CHECK_LOG) $(PNR_LOG_FAULTS) $(FAST_TOP)/logs/finish.log

$(FAST_TOP)/final.gds: $(FAST_TOP)/final.def $(FAST_SLICE)/final.gds $(FAST_SLICE)/scu_slice.lef scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design=$(FAST_TOP)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs=$(subst $(space),$(comma),$(strip $(ASAP7_LEFS) $(FAST_SLICE)/scu_slice.lef)) \
	    -rd cells=$(subst $(space),$(comma),$(strip $(ASAP7_CELL_GDS) $(FAST_SLICE)/final.gds)) \
	    -rd out=$@ -rd empty=fakeram_256x64 > $(FAST_TOP)/logs/gds.log 2>&1 \
	    || { cat $(FAST_TOP)/logs/gds.log; rm -f $@; exit 1; }

# Sign-off of the grade
# The grade's frozen tables start from revision B's final databases, so those are built first.
FAST_CHECKS_ENV = CHECKS=$(BUILD)/checks_fast SIM_CHECKS=$(BUILD)/simchecks_fast SIM_CELLS=$(BUILD)/simchecks/cells \
    SLVT_SLICE_DB=$(FAST_SLICE)/final.odb SLVT_TOP_DB=$(FAST_TOP)/final.odb \
    OUTLINE_SLICE_DB=$(FAST_SLICE)/final.odb OUTLINE_SLICE_DEF=$(FAST_SLICE)/final.def OUTLINE_TOP_DB=$(FAST_TOP)/final.odb \
    IR_SLICE_REPORT=$(BUILD)/signoff/scu_slice_fast/report.json IR_TOP_REPORT=$(BUILD)/signoff/scu_top_fast/report.json \
    FLAT_TOP_NETLIST=$(FAST_TOP)/final.v FLAT_SLICE_NETLIST=$(FAST_SLICE)/final.v \
    FLAT_TOP_SPEF=$(FAST_TOP)/final.spef FLAT_SLICE_SPEF=$(FAST_SLICE)/final.spef FLAT_SDC_STEM=constraints/scu_top_fast \
    SLICE_NETLIST=$(FAST_SLICE)/final.v SLICE_CHAIN_LIST=$(FAST_SLICE)/scan_chains.txt \
    TOP_NETLIST=$(FAST_TOP)/final.v TOP_CHAIN_LIST=$(FAST_TOP)/scan_chains.txt \
    SIM_CHECK_RTL="$(FAST_RTL_FILES)"

# The slice's sign-off run comes first: the top's levels check needs the slice's own run to have
# judged its GDS, and the top's power counts each slice with that run's figure (run 31). The grade's
# first run from a clean checkout takes FAST_SIGNOFF=--record, since the record check needs a row
# of the grade's final figures in runs/signoff.csv.
FAST_SIGNOFF ?=

.PHONY: signoff-fast fast-checks
signoff-fast: fast-slice-final fast-top-final revb-slice-final revb-top-final
	signoff run signoff/scu_slice_fast.toml $(FAST_SIGNOFF)
	signoff run signoff/scu_top_fast.toml $(FAST_SIGNOFF)
	$(MAKE) --no-print-directory fast-checks

fast-checks: $(FAST)/patched.done
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(FAST_CHECKS_ENV)

# Final timing of the grade one mode and corner a session, as sign-off times it, against sign-off's figures
FAST_TIMING_SESSIONS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))
FAST_TIMING_LOGS = $(foreach level,$(FAST_SLICE) $(FAST_TOP),$(foreach session,$(FAST_TIMING_SESSIONS),$(level)/logs/final_timing_$(session).log))

$(FAST_SLICE)/logs/final_timing_%.log: $(FAST_SLICE)/final.odb $(FAST_SLICE)/final.spef flow/final/timing.tcl
	session=$*; $(FAST_SLICE_ENV) LEVEL=scu_slice MODE=$${session%_*} CORNER=$${session#*_} \
	    SDC=constraints/scu_slice_fast.$${session%_*}.sdc $(PNR_RUN) flow/final/timing.tcl > $@.new 2>&1 \
	    || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(FAST_TOP)/logs/final_timing_%.log: $(FAST_TOP)/final.odb $(FAST_TOP)/final.spef $(FAST_SLICE_VIEWS) flow/final/timing.tcl
	session=$*; $(FAST_TOP_ENV) LEVEL=scu_top MODE=$${session%_*} CORNER=$${session#*_} \
	    SDC=constraints/scu_top_fast.$${session%_*}.sdc $(PNR_RUN) flow/final/timing.tcl > $@.new 2>&1 \
	    || { tail -20 $@.new; exit 1; }
	mv $@.new $@

CORRELATION = python3 scripts/correlation_table.py

.PHONY: fast-correlation fast-correlation-bad
fast-correlation: $(FAST_TIMING_LOGS)
	@mkdir -p $(BUILD)/checks_fast
	@status=0; \
	$(CORRELATION) --level scu_slice --logs $(FAST_SLICE)/logs --signoff $(BUILD)/signoff/scu_slice_fast/report.json \
	    > $(BUILD)/checks_fast/correlation_slice.txt || status=1; \
	$(CORRELATION) --level scu_top --logs $(FAST_TOP)/logs --signoff $(BUILD)/signoff/scu_top_fast/report.json \
	    > $(BUILD)/checks_fast/correlation_top.txt || status=1; \
	cat $(BUILD)/checks_fast/correlation_slice.txt $(BUILD)/checks_fast/correlation_top.txt; \
	exit $$status

# Logs with an unparsed and a missing figure and a missing session, and sign-off figures without one hold figure
fast-correlation-bad:
	@mkdir -p $(BUILD)/checks_fast
	@if $(CORRELATION) --level bad --logs tests/cases/correlation_bad --signoff tests/cases/correlation_bad/report.json \
	    > $(BUILD)/checks_fast/correlation_bad.txt 2>&1; then \
	    echo "correlation_table passed logs with missing figures"; exit 1; fi
	@for fault in 'unparsed line in .*final_timing_func_FF.log' 'no worst min slack in .*final_timing_func_FF.log' \
	    'missing .*final_timing_shift_TT.log' 'no figure hold_slack_shift_SS_ns'; do \
	    grep -q "^FAIL correlation bad: $$fault" $(BUILD)/checks_fast/correlation_bad.txt \
	        || { echo "correlation_table missed: $$fault"; cat $(BUILD)/checks_fast/correlation_bad.txt; exit 1; }; done
	@grep '^FAIL' $(BUILD)/checks_fast/correlation_bad.txt
	@echo "correlation_table rejects the spoiled inputs as expected"
