# The project's own physical checks, on the final layouts and the sign-off reports
# The checks read what the flow left and never rebuild it, so their inputs are no prerequisites.

CHECKS = $(BUILD)/checks

# Verdict lines of each log, or the end of a log that has none
# $(call show_verdicts,LOGS), inside a recipe that keeps its result in $$status
show_verdicts = for log in $(1); do \
    grep -E '^(PASS|FAIL|INFO) ' $$log || { echo "no verdict in $$log:"; tail -n 15 $$log; status=1; }; done

# SLVT share at each level
.PHONY: check-slvt check-slvt-bad
SLVT_SLICE_DB ?= $(SLICE)/final.odb
SLVT_TOP_DB ?= $(TOP)/final.odb

check-slvt:
	@mkdir -p $(CHECKS)
	@status=0; \
	LEVEL=scu_slice DB=$(SLVT_SLICE_DB) $(PNR_RUN) scripts/check_slvt.tcl > $(CHECKS)/slvt_slice.log 2>&1 || status=1; \
	LEVEL=scu_top DB=$(SLVT_TOP_DB) $(PNR_RUN) scripts/check_slvt.tcl > $(CHECKS)/slvt_top.log 2>&1 || status=1; \
	$(call show_verdicts,$(CHECKS)/slvt_slice.log $(CHECKS)/slvt_top.log); \
	exit $$status

# A netlist with three of its six logic cells in SLVT
check-slvt-bad:
	@mkdir -p $(CHECKS)
	@if LEVEL=slvt_case NETLIST=tests/cases/slvt_bad.v DESIGN=slvt_case \
	    $(PNR_RUN) scripts/check_slvt.tcl > $(CHECKS)/slvt_bad.log 2>&1; then \
	    echo "check_slvt passed a netlist with half its cells in SLVT"; exit 1; fi
	@grep -q '^FAIL slvt slvt_case: 3 of 6 standard cells are SLVT' $(CHECKS)/slvt_bad.log \
	    || { echo "check_slvt failed for another reason:"; tail -n 15 $(CHECKS)/slvt_bad.log; exit 1; }
	@grep '^FAIL' $(CHECKS)/slvt_bad.log
	@echo "check_slvt rejects the netlist as expected"

# Slice utilization, top aspect ratio, rows and gaps
.PHONY: check-outline check-outline-bad
OUTLINE_SLICE_DB ?= $(SLICE)/final.odb
OUTLINE_SLICE_DEF ?= $(SLICE)/final.def
OUTLINE_TOP_DB ?= $(TOP)/final.odb

check-outline:
	@mkdir -p $(CHECKS)
	@status=0; \
	LEVEL=scu_slice SLICE_DB=$(OUTLINE_SLICE_DB) $(PNR_RUN) scripts/check_outline.tcl \
	    > $(CHECKS)/outline_slice.log 2>&1 || status=1; \
	LEVEL=scu_top TOP_DB=$(OUTLINE_TOP_DB) SLICE_DEF=$(OUTLINE_SLICE_DEF) $(PNR_RUN) scripts/check_outline.tcl \
	    > $(CHECKS)/outline_top.log 2>&1 || status=1; \
	$(call show_verdicts,$(CHECKS)/outline_slice.log $(CHECKS)/outline_top.log); \
	exit $$status

# The final top with a taller die and one slice moved east
check-outline-bad:
	@mkdir -p $(CHECKS)
	@GOOD_DB=$(OUTLINE_TOP_DB) BAD_DB=$(CHECKS)/outline_bad.odb \
	    $(PNR_RUN) tests/cases/check_outline_bad.tcl > $(CHECKS)/outline_bad.log 2>&1 \
	    || { tail -n 15 $(CHECKS)/outline_bad.log; exit 1; }
	@if LEVEL=scu_top TOP_DB=$(CHECKS)/outline_bad.odb SLICE_DEF=$(OUTLINE_SLICE_DEF) \
	    $(PNR_RUN) scripts/check_outline.tcl >> $(CHECKS)/outline_bad.log 2>&1; then \
	    echo "check_outline passed a spoiled top"; exit 1; fi
	@for fault in 'aspect ratio 2.34:1' 'channel 15.66 um'; do \
	    grep -q "^FAIL outline scu_top: .*$$fault" $(CHECKS)/outline_bad.log \
	        || { echo "check_outline missed: $$fault"; exit 1; }; done
	@grep '^FAIL' $(CHECKS)/outline_bad.log
	@echo "check_outline rejects the spoiled top as expected"

# IR drop of both levels added per rail
.PHONY: check-ir-sum check-ir-sum-bad
IR_SLICE_REPORT ?= $(BUILD)/signoff/scu_slice/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/scu_top/report.json

check-ir-sum:
	@mkdir -p $(CHECKS)
	@status=0; \
	python3 scripts/check_ir_sum.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT) \
	    > $(CHECKS)/ir_sum.log 2>&1 || status=1; \
	$(call show_verdicts,$(CHECKS)/ir_sum.log); \
	exit $$status

# A top report with 2.75% on VDD, and one without a VSS figure
check-ir-sum-bad:
	@mkdir -p $(CHECKS)
	@for case in ir_sum_bad_top:'^FAIL ir_sum VDD: .* = 3.054%' ir_sum_no_vss:'^FAIL ir_sum: .* has no item drop/VSS'; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if python3 scripts/check_ir_sum.py --slice $(IR_SLICE_REPORT) --top tests/cases/$$name.json \
	        > $(CHECKS)/$$name.log 2>&1; then echo "check_ir_sum passed tests/cases/$$name.json"; exit 1; fi; \
	    grep -q "$$expected" $(CHECKS)/$$name.log \
	        || { echo "check_ir_sum failed tests/cases/$$name.json for another reason:"; cat $(CHECKS)/$$name.log; exit 1; }; \
	    grep '^FAIL' $(CHECKS)/$$name.log; done
	@echo "check_ir_sum rejects both reports as expected"

# Flat timing across the hierarchy, one session for each mode and corner
# It runs in OpenSTA, because the router's timer does not find the slice copies by their
# generate-block names (gen_slice[0].u_slice) for read_spef -path. ASAP7 has one set of
# extraction rules, so one SPEF of each level serves both corners.
.PHONY: check-flat-timing check-flat-timing-bad
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_SLICE_SPEF ?= $(SLICE)/final.spef
FLAT_PATHS ?= 5
FLAT_SDC_STEM ?= constraints/scu_top
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF
FLAT_RUN = sta -no_splash -threads $(THREADS) -exit
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
    SLICE_SPEF=$(FLAT_SLICE_SPEF) PATHS=$(FLAT_PATHS)

# Each session keeps its exit status, so that every mode and corner is reported before the check fails.
.PHONY: $(addprefix flat-timing-,$(FLAT_SESSIONS))
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	@mkdir -p $(CHECKS)/flat_timing
	@rm -f $(CHECKS)/flat_timing/$*.rpt $(CHECKS)/flat_timing/$*.status
	@session=$*; MODE=$${session%_*} CORNER=$${session#*_} SDC=$(FLAT_SDC_STEM).$${session%_*}.sdc \
	    REPORT=$(CHECKS)/flat_timing/$*.rpt $(FLAT_ENV) $(FLAT_RUN) scripts/flat_timing.tcl \
	    > $(CHECKS)/flat_timing/$*.log 2>&1; echo $$? > $(CHECKS)/flat_timing/$*.status

check-flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	    [ "$$(cat $(CHECKS)/flat_timing/$$session.status)" = 0 ] || status=1; \
	    $(call show_verdicts,$(CHECKS)/flat_timing/$$session.log); \
	done; \
	cat $(addprefix $(CHECKS)/flat_timing/,$(addsuffix .rpt,$(FLAT_SESSIONS))) > $(CHECKS)/flat_timing.rpt 2>/dev/null; \
	echo "report: $(CHECKS)/flat_timing.rpt"; \
	exit $$status

# The functional constraints with 400 ps more setup uncertainty. Setup at SS must then read -300 ps
# or worse, so that the failure shows the tightened clock and not only the layout's own misses.
# Then the functional constraints with every path through a slice's functional pins false, which
# must fail on all four empty lists of boundary paths.
check-flat-timing-bad:
	@mkdir -p $(CHECKS)/flat_timing
	@if MODE=func CORNER=SS SDC=tests/cases/flat_timing_bad.sdc REPORT=$(CHECKS)/flat_timing/bad.rpt $(FLAT_ENV) \
	    $(FLAT_RUN) scripts/flat_timing.tcl > $(CHECKS)/flat_timing/bad.log 2>&1; then \
	    echo "flat_timing passed 400 ps of extra setup uncertainty"; exit 1; fi
	@slack=$$(sed -n 's/^FAIL flat_timing func SS: setup \(-[0-9.]*\) ps.*/\1/p' $(CHECKS)/flat_timing/bad.log); \
	    grep '^FAIL' $(CHECKS)/flat_timing/bad.log; \
	    awk -v slack="$$slack" 'BEGIN { exit !(slack != "" && slack <= -300) }' \
	    || { echo "flat_timing failed for another reason:"; tail -n 15 $(CHECKS)/flat_timing/bad.log; exit 1; }
	@echo "flat_timing rejects the tightened constraints as expected"
	@if MODE=func CORNER=SS SDC=tests/cases/flat_timing_no_crossing.sdc REPORT=$(CHECKS)/flat_timing/no_crossing.rpt \
	    $(FLAT_ENV) $(FLAT_RUN) scripts/flat_timing.tcl > $(CHECKS)/flat_timing/no_crossing.log 2>&1; then \
	    echo "flat_timing passed with no functional path across the slice boundary"; exit 1; fi
	@for list in 'setup path into' 'setup path out of' 'hold path into' 'hold path out of'; do \
	    grep -q "^FAIL flat_timing func SS: no $$list the slices" $(CHECKS)/flat_timing/no_crossing.log \
	        || { echo "flat_timing missed the empty list: $$list"; tail -n 15 $(CHECKS)/flat_timing/no_crossing.log; exit 1; }; done
	@grep '^FAIL' $(CHECKS)/flat_timing/no_crossing.log
	@echo "flat_timing rejects the empty boundary lists as expected"

# Every check on the current layouts, and their verdicts copied for the run records
.PHONY: checks check-excerpts
checks: check-slvt check-outline check-ir-sum check-flat-timing

check-excerpts:
	@mkdir -p runs/excerpts
	@for check in slvt:'slvt_slice slvt_top' outline:'outline_slice outline_top' ir_sum:ir_sum; do \
	    name=$${check%%:*}; \
	    { echo "Verdict lines of make check-$${name//_/-}, copied by make check-excerpts"; echo; \
	      for log in $${check#*:}; do grep -E '^(PASS|FAIL|INFO) ' $(CHECKS)/$$log.log; done; } \
	    > runs/excerpts/$$name.txt; done
	@{ echo "Reports of the last make check-flat-timing, with the inputs that each lists, copied by make check-excerpts"; echo; \
	   cat $(CHECKS)/flat_timing.rpt; } > runs/excerpts/flat_timing.txt

# Clock arrival across the hierarchy, one session for each corner
# It reads the same netlists and parasitics as the flat timing, and takes the same overrides.
.PHONY: check-clock-tree check-clock-tree-bad
CLOCK_TREE_CORNERS = SS FF
CLOCK_TREE_ENV = SDC=$(FLAT_SDC_STEM).func.sdc $(FLAT_ENV)

.PHONY: $(addprefix clock-tree-,$(CLOCK_TREE_CORNERS))
$(addprefix clock-tree-,$(CLOCK_TREE_CORNERS)): clock-tree-%:
	@mkdir -p $(CHECKS)/clock_tree
	@rm -f $(CHECKS)/clock_tree/$*.rpt $(CHECKS)/clock_tree/$*.status
	@CORNER=$* REPORT=$(CHECKS)/clock_tree/$*.rpt $(CLOCK_TREE_ENV) $(FLAT_RUN) scripts/clock_tree.tcl \
	    > $(CHECKS)/clock_tree/$*.log 2>&1; echo $$? > $(CHECKS)/clock_tree/$*.status

check-clock-tree: $(addprefix clock-tree-,$(CLOCK_TREE_CORNERS))
	@status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
	    [ "$$(cat $(CHECKS)/clock_tree/$$corner.status)" = 0 ] || status=1; \
	    $(call show_verdicts,$(CHECKS)/clock_tree/$$corner.log); \
	done; \
	cat $(addprefix $(CHECKS)/clock_tree/,$(addsuffix .rpt,$(CLOCK_TREE_CORNERS))) > $(CHECKS)/clock_tree.rpt 2>/dev/null; \
	echo "report: $(CHECKS)/clock_tree.rpt"; \
	exit $$status

# The functional constraints with slice 5's clock cells nearly twice as slow. The spread must then
# reach 150 ps and be widest in slice 5, so that the failure shows the slowed slice and not only
# the layout's own skew.
check-clock-tree-bad:
	@mkdir -p $(CHECKS)/clock_tree
	@if CORNER=SS SDC=tests/cases/clock_tree_bad.sdc REPORT=$(CHECKS)/clock_tree/bad.rpt $(FLAT_ENV) \
	    $(FLAT_RUN) scripts/clock_tree.tcl > $(CHECKS)/clock_tree/bad.log 2>&1; then \
	    echo "clock_tree passed a slice with a slowed clock"; exit 1; fi
	@spread=$$(sed -n 's/^FAIL clock_tree SS: slices and top ports spread \([0-9.]*\) ps .*widest at gen_slice\[5\]\..*/\1/p' \
	    $(CHECKS)/clock_tree/bad.log); \
	    grep '^FAIL' $(CHECKS)/clock_tree/bad.log; \
	    awk -v spread="$$spread" 'BEGIN { exit !(spread != "" && spread >= 150) }' \
	    || { echo "clock_tree failed for another reason:"; tail -n 15 $(CHECKS)/clock_tree/bad.log; exit 1; }
	@echo "clock_tree rejects the slowed slice as expected"

# With the other checks and their excerpts
.PHONY: clock-tree-excerpt
checks: check-clock-tree
check-excerpts: clock-tree-excerpt

clock-tree-excerpt:
	@test -s $(CHECKS)/clock_tree.rpt || { echo "no report in $(CHECKS)/clock_tree.rpt"; exit 1; }
	@{ echo "Generated by make check-excerpts from the reports of the last make check-clock-tree (scripts/clock_tree.tcl)"; \
	   echo; cat $(CHECKS)/clock_tree.rpt; } > runs/excerpts/clock_tree.txt
