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
