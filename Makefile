# Sanday-SCU: shadow cascade cull unit

SHELL := /bin/bash
BUILD ?= build
# The layouts in the runs record were made on eight threads, so the default keeps that count.
THREADS ?= 8
export BUILD THREADS

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tb/revb.mk
include model/model.mk
include eco/eco.mk

# The project's own checks, one make include each
include $(sort $(wildcard scripts/*.mk))

# Revision B's ECOs on the routed databases
include flow/revb.mk

# The 1.20 GHz grade, from synthesis
include flow/fast.mk

# Revision C: spare cells in the grade's base and the empty-beat fix in metal
include flow/spares.mk
include eco/revc.mk
include tb/revc.mk
include flow/revc.mk

# ECO D on revisions A, B and C: revisions F, D and E
include eco/eco_d.mk
include tb/eco_d.mk
include flow/eco_d.mk

include flow/handoff.mk

.PHONY: help ci ci-checks signoff signoff-early signoff-early-fast signoff-function

help:
	@echo "make bench            testbench runs on the RTL"
	@echo "make bench-4state     the same runs in the four-state simulator"
	@echo "make revb-bench       revision B's testbench on the patched RTL"
	@echo "make model            protocol model checks (outside CI)"
	@echo "make slice-place      slice through global placement"
	@echo "make top-groute       top through global route"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF, SDC and databases of every configuration"
	@echo "make signoff-early    sign-off's constraint checks at both levels"
	@echo "make signoff          both levels to GDS, a whole sign-off run of each, and the own checks"
	@echo "make signoff-fast     the 1.20 GHz grade at both levels, its sign-off runs and the own checks"
	@echo "make signoff-revc     the grade's base with spare cells and revision C, their sign-off runs and own checks"
	@echo "make revc-bench       revision C's testbench on its RTL at 833 ps"
	@echo "make signoff-eco-d    revisions D and E: ECO D on the tops of revisions B and C, and the four sign-off runs"
	@echo "make signoff-revf     revision F: ECO D on revision A's top, and the sign-off runs of its two levels"
	@echo "make revf-bench       revision F's testbench on its RTL, and revf-bench-bad the two ECO D runs on revision A"
	@echo "make ci               what CI runs"

# Sign-off's function and constraint checks
signoff-function:
	signoff run signoff/scu_slice.toml --only lock,design,bench
	signoff run signoff/scu_top.toml --only lock,design,bench

signoff-early: $(SLICE)/placed.def $(TOP)/synth.v
	signoff run signoff/scu_slice.toml --early $(SLICE)/placed.def
	signoff run signoff/scu_top.toml --early $(TOP)/synth.v

# The grade's constraint checks on its placed slice and synthesized top
signoff-early-fast: $(FAST_SLICE)/placed.def $(FAST_TOP)/synth.v
	signoff run signoff/scu_slice_fast.toml --early $(FAST_SLICE)/placed.def
	signoff run signoff/scu_top_fast.toml --early $(FAST_TOP)/synth.v

ci:
	bash .ci/run

ci-checks:
	bash scripts/ci_checks.sh

# Both levels of both revisions from RTL to GDS, ECOs included, each ECO netlist proved equal to
# its patched RTL's netlist, a whole sign-off run of each, slices first, and the project's own
# checks on the final layouts and sign-off reports of both revisions
OWN_CHECKS = check-slvt check-outline check-ir-sum check-flat-timing check-clock-tree check-scan-shift check-xprop

signoff: slice-final top-final revb-slice-final revb-top-final
	$(MAKE) --no-print-directory revb-slice-equiv revb-top-equiv
	signoff run signoff/scu_slice.toml
	signoff run signoff/scu_top.toml
	signoff run signoff/scu_slice_revb.toml
	signoff run signoff/scu_top_revb.toml
	status=0; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory revb-checks || status=1; \
	exit $$status

# The own checks on revision B: its ECO layouts, its sign-off reports and the patched RTL, into
# folders of their own
REVB_CHECKS_ENV = CHECKS=$(BUILD)/checks_revb SIM_CHECKS=$(BUILD)/simchecks_revb SIM_CELLS=$(BUILD)/simchecks/cells \
    SLVT_SLICE_DB=$(REVB_SLICE)/final.odb SLVT_TOP_DB=$(REVB_TOP)/final.odb \
    OUTLINE_SLICE_DB=$(REVB_SLICE)/final.odb OUTLINE_SLICE_DEF=$(REVB_SLICE)/final.def OUTLINE_TOP_DB=$(REVB_TOP)/final.odb \
    IR_SLICE_REPORT=$(BUILD)/signoff/scu_slice_revb/report.json IR_TOP_REPORT=$(BUILD)/signoff/scu_top_revb/report.json \
    FLAT_TOP_NETLIST=$(REVB_TOP)/final.v FLAT_SLICE_NETLIST=$(REVB_SLICE)/final.v \
    FLAT_TOP_SPEF=$(REVB_TOP)/final.spef FLAT_SLICE_SPEF=$(REVB_SLICE)/final.spef \
    SLICE_NETLIST=$(REVB_SLICE)/final.v SLICE_CHAIN_LIST=$(REVB_SLICE)/scan_chains.txt \
    TOP_NETLIST=$(REVB_TOP)/final.v TOP_CHAIN_LIST=$(REVB_TOP)/scan_chains.txt \
    SIM_CHECK_RTL="$(REVB_RTL_FILES)"

.PHONY: revb-checks
revb-checks: $(REVB_SLICE)/scan_chains.txt $(REVB_TOP)/scan_chains.txt $(REVB)/patched.done
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(REVB_CHECKS_ENV)
