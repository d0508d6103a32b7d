# Scan shift and four-state simulations of both levels

SIM_CHECKS       ?= $(BUILD)/simchecks
SIM_CELLS        ?= $(SIM_CHECKS)/cells
SLICE_NETLIST    ?= $(BUILD)/scu_slice/final.v
SLICE_CHAIN_LIST ?= $(BUILD)/scu_slice/scan_chains.txt
TOP_NETLIST      ?= $(BUILD)/scu_top/final.v
TOP_CHAIN_LIST   ?= $(BUILD)/scu_top/scan_chains.txt
FLOW_HOME        ?= /opt/orfs/flow

SIM_CHECK_RTL  = rtl/scu_pkg.sv $(sort $(filter-out rtl/scu_pkg.sv,$(wildcard rtl/*.sv)))
SRAM_MODEL     = tb/fakeram_256x64.sv
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_MODELS     = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
VT_MODELS      = $(foreach vt,L SL,$(patsubst $(CELL_MODEL_DIR)/%.v,$(SIM_CELLS)/%_$(vt).v,$(RVT_MODELS)))
SIM_MODELS    = $(SRAM_MODEL) $(RVT_MODELS) $(VT_MODELS)

# The kit has models of its RVT cells only. LVT and SLVT cells have the same functions, so their
# models are renamed copies, without the UDPs that the RVT files already define.
$(SIM_CELLS)/models.stamp: $(RVT_MODELS) scripts/sim_checks.mk
	@test -n "$(RVT_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@for vt in L SL; do \
	  for model in $(RVT_MODELS); do \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(@D)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	@touch $@
	@echo "LVT and SLVT cell models written to $(@D)"

# $(call sim_verdict,LOG,PASS_LINE): the simulator exited 0, the bench ended on its pass line and
# the log holds no fault
define sim_verdict
[ $$status -eq 0 ] && tail -n 1 $(1) | grep -qx '$(2)' && ! grep -Eq '$(SIM_LOG_FAULTS)' $(1)
endef

define require_files
@for file in $(1); do [ -r $$file ] || { echo "missing $$file"; exit 1; }; done
endef

# Scan shift
# $(call scan_shift,RUN,MODULE,NETLISTS,CHAIN_TABLE_ARGUMENTS,DEFINES)
define scan_shift
	$(call require_files,$(3) $(4))
	@mkdir -p $(SIM_CHECKS)/$(1)
	@tclsh tb/scan/chain_table.tcl $(4) > $(SIM_CHECKS)/$(1)/chains.txt
	@chains=$$(wc -l < $(SIM_CHECKS)/$(1)/chains.txt); \
	start=$$(date +%s.%N); \
	$(call sim_check,scan_shift_tb,SCAN_DUT=$(2) SCAN_CHAINS=$$chains $(5)) $(SIM_GATE_LEVEL) \
	  tb/scan/scan_shift_tb.sv $(SIM_MODELS) $(3) +chains=$(SIM_CHECKS)/$(1)/chains.txt \
	  > $(SIM_CHECKS)/$(1)/sim.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^chain |^SCAN SHIFT' $(SIM_CHECKS)/$(1)/sim.log; \
	printf '%s: %s, %.1f s\n' $(1) "$(3)" $$seconds; \
	if $(call sim_verdict,$(SIM_CHECKS)/$(1)/sim.log,SCAN SHIFT PASS); then exit 0; fi; \
	tail -n 20 $(SIM_CHECKS)/$(1)/sim.log; exit 1
endef

.PHONY: check-scan-shift check-scan-shift-slice check-scan-shift-top check-scan-shift-bad
check-scan-shift: check-scan-shift-slice check-scan-shift-top

check-scan-shift-slice: $(SIM_CELLS)/models.stamp
	$(call scan_shift,scan_slice,scu_slice,$(SLICE_NETLIST),$(SLICE_NETLIST) $(SLICE_CHAIN_LIST))

check-scan-shift-top: $(SIM_CELLS)/models.stamp
	$(call scan_shift,scan_top,scu_top,$(SLICE_NETLIST) $(TOP_NETLIST),$(TOP_NETLIST) $(TOP_CHAIN_LIST) \
	    $(SLICE_NETLIST) $(SLICE_CHAIN_LIST),SCAN_FAB_CLK)

# The check must fail on a slice whose chain 1 is cut before its last flop
check-scan-shift-bad: $(SIM_CELLS)/models.stamp
	$(call require_files,$(SLICE_NETLIST) $(SLICE_CHAIN_LIST))
	@mkdir -p $(SIM_CHECKS)/scan_bad
	tclsh tests/cases/scan_shift_bad.tcl $(SLICE_NETLIST) $(SLICE_CHAIN_LIST) 1 $(SIM_CHECKS)/scan_bad/final.v
	@if $(MAKE) --no-print-directory check-scan-shift-slice SLICE_NETLIST=$(SIM_CHECKS)/scan_bad/final.v \
	    SIM_CHECKS=$(SIM_CHECKS)/scan_bad SIM_CELLS=$(SIM_CELLS) > $(SIM_CHECKS)/scan_bad/make.log 2>&1; then \
	  cat $(SIM_CHECKS)/scan_bad/make.log; echo "scan shift passed a cut chain"; exit 1; fi
	@grep -Eq '^chain 1 .* [1-9][0-9]* mismatches' $(SIM_CHECKS)/scan_bad/scan_slice/sim.log \
	  || { cat $(SIM_CHECKS)/scan_bad/make.log; echo "scan shift failed, but not on chain 1"; exit 1; }
	@grep -E '^chain 1 [a-z_]+ length' $(SIM_CHECKS)/scan_bad/scan_slice/sim.log
	@echo "scan shift rejects the cut chain as expected"

# Four-state reset check
# $(call xcheck,RUN,BENCH,FILES,OPTIONS)
define xcheck
	$(call require_files,$(3))
	@mkdir -p $(SIM_CHECKS)/$(1)
	@start=$$(date +%s.%N); \
	$(call sim_check,$(2)) $(4) tb/xcheck/$(2).sv $(SIM_MODELS) $(3) > $(SIM_CHECKS)/$(1)/sim.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E ' samples, | is |^XCHECK' $(SIM_CHECKS)/$(1)/sim.log; \
	printf '%s: %.1f s\n' $(1) $$seconds; \
	if $(call sim_verdict,$(SIM_CHECKS)/$(1)/sim.log,XCHECK PASS); then exit 0; fi; \
	tail -n 20 $(SIM_CHECKS)/$(1)/sim.log; exit 1
endef

.PHONY: check-xprop check-xprop-rtl check-xprop-slice check-xprop-top check-xprop-bad
check-xprop: check-xprop-rtl check-xprop-slice check-xprop-top

check-xprop-rtl: $(SIM_CELLS)/models.stamp
	$(call xcheck,xprop_rtl_slice,xcheck_slice_tb,$(SIM_CHECK_RTL))
	$(call xcheck,xprop_rtl_top,xcheck_top_tb,$(SIM_CHECK_RTL))

check-xprop-slice: $(SIM_CELLS)/models.stamp
	$(call xcheck,xprop_slice,xcheck_slice_tb,$(SLICE_NETLIST),$(SIM_GATE_LEVEL))

check-xprop-top: $(SIM_CELLS)/models.stamp
	$(call xcheck,xprop_top,xcheck_top_tb,$(SLICE_NETLIST) $(TOP_NETLIST),$(SIM_GATE_LEVEL))

# The check must fail on a slice whose rp_valid[0] register never sees reset
check-xprop-bad: $(SIM_CELLS)/models.stamp
	$(call require_files,$(SLICE_NETLIST))
	@mkdir -p $(SIM_CHECKS)/xprop_bad
	tclsh tests/cases/xprop_bad.tcl $(SLICE_NETLIST) 'rp_valid[0]' $(SIM_CHECKS)/xprop_bad/final.v
	@if $(MAKE) --no-print-directory check-xprop-slice SLICE_NETLIST=$(SIM_CHECKS)/xprop_bad/final.v \
	    SIM_CHECKS=$(SIM_CHECKS)/xprop_bad SIM_CELLS=$(SIM_CELLS) > $(SIM_CHECKS)/xprop_bad/make.log 2>&1; then \
	  cat $(SIM_CHECKS)/xprop_bad/make.log; echo "four-state check passed an unreset rp_valid"; exit 1; fi
	@grep -Eq '^rp_valid: [0-9]+ samples, [1-9][0-9]* unknown' $(SIM_CHECKS)/xprop_bad/xprop_slice/sim.log \
	  || { cat $(SIM_CHECKS)/xprop_bad/make.log; echo "four-state check failed, but not on rp_valid"; exit 1; }
	@grep -E '^rp_valid: ' $(SIM_CHECKS)/xprop_bad/xprop_slice/sim.log
	@echo "four-state check rejects the unreset rp_valid as expected"
