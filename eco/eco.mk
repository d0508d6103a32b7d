# Revision B: the ECO patches applied to copies of rtl/ and tb/, and the checks run on the copy

REVB = $(BUILD)/revb
REVB_PATCHES = eco/eco_a.patch eco/eco_b.patch
REVB_TB_PATCH = $(wildcard eco/eco_tb.patch)
REVB_SOURCES = $(sort $(shell find rtl tb -type f))

# Every patch holds paths from the top of the checkout (rtl/..., tb/...) and is applied with -p0
# to the copy, in the order of REVB_PATCHES and then the testbench patch.
.PHONY: revb-rtl revb-rtl-bad
revb-rtl: $(REVB)/patched.done

$(REVB)/sources.hash: content-always
	$(call content_stamp,$@,$(REVB_SOURCES) $(REVB_PATCHES) $(REVB_TB_PATCH) eco/apply_patch.sh,patch -p0 --fuzz=0)

$(REVB)/patched.done: $(REVB)/sources.hash
	rm -rf $(REVB)/rtl $(REVB)/tb $(REVB)/patch_logs
	mkdir -p $(REVB)/patch_logs
	cp -r rtl tb $(REVB)/
	for patch_file in $(REVB_PATCHES) $(REVB_TB_PATCH); do \
	    sh eco/apply_patch.sh $(REVB) $$patch_file $(REVB)/patch_logs/$$(basename $$patch_file .patch).log || exit 1; \
	done
	touch $@

# The rule must refuse a hunk that lands at an offset and one that needs fuzz, both of which
# patch itself accepts.
revb-rtl-bad:
	@for patch_file in tests/cases/eco_offset_bad.patch tests/cases/eco_fuzz_bad.patch; do \
	    rm -rf $(REVB)/bad && mkdir -p $(REVB)/bad && cp -r rtl $(REVB)/bad/ || exit 1; \
	    if sh eco/apply_patch.sh $(REVB)/bad $$patch_file $(REVB)/bad/patch.log > /dev/null; then \
	        echo "apply_patch took $$patch_file"; exit 1; fi; \
	    echo "apply_patch refuses $$patch_file as expected"; \
	done; \
	rm -rf $(REVB)/bad

# Files of the patched copy, in the order of their revision A lists
REVB_RTL_FILES = $(patsubst rtl/%,$(REVB)/rtl/%,$(RTL_FILES))
REVB_SLICE_RTL_FILES = $(patsubst rtl/%,$(REVB)/rtl/%,$(SLICE_RTL_FILES))

# Lint
# Only the kit's cell models (clock gate) have specify blocks and a timescale of their own.
VERILATOR ?= verilator
REVB_LINT = $(VERILATOR) --lint-only --timescale 1ns/1ps -Wno-SPECIFYIGN
REVB_LINT_MODELS = $(REVB)/tb/fakeram_256x64.sv $(BENCH_CELLS)

.PHONY: revb-lint
revb-lint: $(REVB)/patched.done
	@mkdir -p $(REVB)/lint
	$(REVB_LINT) --top-module scu_slice $(REVB_LINT_MODELS) $(REVB_SLICE_RTL_FILES) > $(REVB)/lint/scu_slice.log 2>&1 \
	    || { cat $(REVB)/lint/scu_slice.log; exit 1; }
	$(REVB_LINT) --top-module scu_top $(REVB_LINT_MODELS) $(REVB_RTL_FILES) > $(REVB)/lint/scu_top.log 2>&1 \
	    || { cat $(REVB)/lint/scu_top.log; exit 1; }
	@! grep -h '%Warning\|%Error' $(REVB)/lint/scu_slice.log $(REVB)/lint/scu_top.log
	@echo "revb-lint: scu_slice and scu_top of revision B lint without a warning"

# Revision A's testbench on the patched RTL
# The bench stays as it is, so it still expects revision A where revision B differs. Only workload
# passes. The other seven fail on w_ready rising before the end-of-batch transfer (every one),
# STATUS while both banks are held (credit_starvation) and CONTROL[1] reading back 1 (registers).
.PHONY: revb-bench-reva-tests
revb-bench-reva-tests: $(REVB)/patched.done
	$(MAKE) --no-print-directory bench BUILD=$(REVB)/reva_tests RTL_FILES="$(REVB_RTL_FILES)"

# Synthesis of the patched slice
REVB_SLICE = $(REVB)/scu_slice

.PHONY: revb-slice-synth revb-top-synth
revb-slice-synth: $(REVB_SLICE)/synth.v

$(REVB_SLICE)/synth.hash: $(REVB)/patched.done content-always
	$(call content_stamp,$@,$(REVB_SLICE_RTL_FILES) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_RUN) $(SLICE_VTS))

$(REVB_SLICE)/synth.v: $(REVB_SLICE)/synth.hash
	@mkdir -p $(REVB_SLICE)/logs
	$(SYNTH_RUN) -top scu_slice -out $(REVB_SLICE) -sdc $(SLICE_SDC) -vt "$(SLICE_VTS)" $(REVB_SLICE_RTL_FILES) \
	    > $(REVB_SLICE)/logs/synth.log 2>&1 || { tail -20 $(REVB_SLICE)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(SYNTH_LOG_FAULTS) $(REVB_SLICE)/logs/synth.log

# Synthesis of the patched top
# The slice keeps its ports in revision B, so the top takes the slice's timing view of revision A
# unless REVB_SLICE_VIEWS names another folder.
REVB_TOP = $(REVB)/scu_top
REVB_SLICE_VIEWS ?= $(SLICE)

revb-top-synth: $(REVB_TOP)/synth.v

$(REVB_TOP)/synth.hash: $(REVB)/patched.done $(REVB_SLICE_VIEWS)/scu_slice_ss.lib content-always
	$(call content_stamp,$@,$(REVB_RTL_FILES) $(TOP_SDC) tools/synth.tcl $(REVB_SLICE_VIEWS)/scu_slice_ss.lib,$(SYNTH_RUN) $(TOP_VTS))

$(REVB_TOP)/synth.v: $(REVB_TOP)/synth.hash
	@mkdir -p $(REVB_TOP)/logs
	$(SYNTH_RUN) -top scu_top -out $(REVB_TOP) -sdc $(TOP_SDC) -vt "$(TOP_VTS)" \
	    -blackbox scu_slice -lib $(REVB_SLICE_VIEWS)/scu_slice_ss.lib $(REVB_RTL_FILES) \
	    > $(REVB_TOP)/logs/synth.log 2>&1 || { tail -20 $(REVB_TOP)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(SYNTH_LOG_FAULTS) $(REVB_TOP)/logs/synth.log

# Cells of the synthesized levels against revision A's netlists
# A netlist line that opens an instance names its cell and the instance, then a parenthesis.
REVA_SLICE_NETLIST ?= $(SLICE)/synth.v
REVA_TOP_NETLIST ?= $(TOP)/synth.v

define netlist_cells
awk 'NF == 3 && $$3 == "(" { cells++; if ($$1 ~ /^(DFF|SDF)/) flops++ } \
     END { if (cells == 0) exit 1; printf "%d %d\n", cells, flops }' $(1)
endef

.PHONY: revb-cells
revb-cells: $(REVB_SLICE)/synth.v $(REVB_TOP)/synth.v
	@printf '%-10s %10s %8s %10s %8s %8s %8s\n' level "A cells" "A flops" "B cells" "B flops" added "flops"
	@for level in slice top; do \
	    if [ $$level = slice ]; then before=$(REVA_SLICE_NETLIST); after=$(REVB_SLICE)/synth.v; \
	    else before=$(REVA_TOP_NETLIST); after=$(REVB_TOP)/synth.v; fi; \
	    a=$$($(call netlist_cells,$$before)) || { echo "no cells read from $$before"; exit 1; }; \
	    b=$$($(call netlist_cells,$$after)) || { echo "no cells read from $$after"; exit 1; }; \
	    set -- $$a $$b; \
	    printf '%-10s %10d %8d %10d %8d %+8d %+8d\n' scu_$$level $$1 $$2 $$3 $$4 $$(($$3 - $$1)) $$(($$4 - $$2)); \
	done
