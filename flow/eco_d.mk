# ECO D at the top of revisions A, B and C: synthesis of the patched tops, the ECO on each routed
# top, their final databases, GDS and chain lists. Revisions F, D and E are the results. The slices
# keep their layouts and views. Included after eco/eco_d.mk.

REVD_TOP ?= $(REVD)/scu_top
REVE_TOP ?= $(REVE)/scu_top
REVF_TOP ?= $(REVF)/scu_top

.PHONY: revd-top-synth reve-top-synth revf-top-synth revd-top-final reve-top-final revf-top-final
revd-top-synth: $(REVD_TOP)/synth.v
reve-top-synth: $(REVE_TOP)/synth.v
revf-top-synth: $(REVF_TOP)/synth.v
revd-top-final: $(REVD_TOP)/final.odb $(REVD_TOP)/final.gds
reve-top-final: $(REVE_TOP)/final.odb $(REVE_TOP)/final.gds
revf-top-final: $(REVF_TOP)/final.odb $(REVF_TOP)/final.gds

# Synthesis with the inputs of the top that the ECO starts from, so that the netlists differ only
# where the patch does
$(REVD_TOP)/synth.hash: $(REVD)/patched.done $(REVB_SLICE_VIEWS)/scu_slice_ss.lib content-always
	$(call content_stamp,$@,$(REVD_RTL_FILES) $(TOP_SDC) tools/synth.tcl $(REVB_SLICE_VIEWS)/scu_slice_ss.lib,$(SYNTH_RUN) $(TOP_VTS))

$(REVD_TOP)/synth.v: $(REVD_TOP)/synth.hash
	@mkdir -p $(REVD_TOP)/logs
	$(SYNTH_RUN) -top scu_top -out $(REVD_TOP) -sdc $(TOP_SDC) -vt "$(TOP_VTS)" \
	    -blackbox scu_slice -lib $(REVB_SLICE_VIEWS)/scu_slice_ss.lib $(REVD_RTL_FILES) \
	    > $(REVD_TOP)/logs/synth.log 2>&1 || { tail -20 $(REVD_TOP)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(SYNTH_LOG_FAULTS) $(REVD_TOP)/logs/synth.log

$(REVE_TOP)/synth.hash: $(REVE)/patched.done $(FAST_SLICE_VIEWS) content-always
	$(call content_stamp,$@,$(REVE_RTL_FILES) $(FAST_TOP_SDC) $(FAST_TOP_SYNTH_SDC) tools/synth.tcl $(FAST_SLICE)/scu_slice_ss.lib,$(SYNTH_RUN) $(TOP_VTS))

$(REVE_TOP)/synth.v: $(REVE_TOP)/synth.hash
	@mkdir -p $(REVE_TOP)/logs
	$(SYNTH_RUN) -top scu_top -out $(REVE_TOP) -sdc $(FAST_TOP_SYNTH_SDC) -vt "$(TOP_VTS)" \
	    -blackbox scu_slice -lib $(FAST_SLICE)/scu_slice_ss.lib $(REVE_RTL_FILES) \
	    > $(REVE_TOP)/logs/synth.log 2>&1 || { tail -20 $(REVE_TOP)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(SYNTH_LOG_FAULTS) $(REVE_TOP)/logs/synth.log

$(REVF_TOP)/synth.hash: $(REVF)/patched.done $(SLICE_VIEWS) content-always
	$(call content_stamp,$@,$(REVF_RTL_FILES) $(TOP_SDC) tools/synth.tcl $(SLICE)/scu_slice_ss.lib,$(SYNTH_RUN) $(TOP_VTS))

$(REVF_TOP)/synth.v: $(REVF_TOP)/synth.hash
	@mkdir -p $(REVF_TOP)/logs
	$(SYNTH_RUN) -top scu_top -out $(REVF_TOP) -sdc $(TOP_SDC) -vt "$(TOP_VTS)" \
	    -blackbox scu_slice -lib $(SLICE)/scu_slice_ss.lib $(REVF_RTL_FILES) \
	    > $(REVF_TOP)/logs/synth.log 2>&1 || { tail -20 $(REVF_TOP)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(SYNTH_LOG_FAULTS) $(REVF_TOP)/logs/synth.log

# ECO and final database
# Revision D's top is timed with revision B's slices, revision E's with revision C's at the grade's
# settings, and revision F's with revision A's. Revision E's final reports read the port budgets on extracted wires, as the
# grade's do.
REVD_TOP_ENV = BUILD_DIR=$(REVD_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(REVB_SLICE)/scu_slice.lef \
    SLICE_LIB=$(REVB_SLICE)/scu_slice_ss.lib SLICE_VIEWS=$(REVB_SLICE)
REVE_TOP_ENV = BUILD_DIR=$(REVE_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(REVC_SLICE)/scu_slice.lef \
    SLICE_LIB=$(REVC_SLICE)/scu_slice_ss.lib SLICE_VIEWS=$(REVC_SLICE) GRADE_SETUP=$(FAST_TOP_GRADE)
REVF_TOP_ENV = BUILD_DIR=$(REVF_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(SLICE)/scu_slice.lef \
    SLICE_LIB=$(SLICE)/scu_slice_ss.lib SLICE_VIEWS=$(SLICE)

# $(call eco_d_top,FOLDER,START,VIEWS,SDC,SETUP,ENV,FINISH ENV)
define eco_d_top
$(1)/eco.hash: $(2) $(1)/synth.v $(1)/eco_points.txt $(3) content-always
	$$(call content_stamp,$$@,$(2) $(1)/synth.v $(1)/eco_points.txt $(3) $(4) $(5) flow/eco/eco.tcl \
	    flow/eco_d/eco_top.tcl $$(ECO_HOOKS),$$(PNR_RUN) $$(TOP_VTS))

$(1)/eco.odb: $(1)/eco.hash
	@mkdir -p $(1)/logs
	$(6) START_DB=$(2) NEW_NETLIST=$(1)/synth.v ECO_POINTS=$(1)/eco_points.txt \
	    $$(PNR_RUN) flow/eco_d/eco_top.tcl > $(1)/logs/eco.log 2>&1 || { tail -20 $(1)/logs/eco.log; exit 1; }
	$$(CHECK_LOG) $$(PNR_LOG_FAULTS) $(1)/logs/eco.log

$(1)/final.hash: $(1)/eco.odb content-always
	$$(call content_stamp,$$@,$(1)/eco.odb $(3) $(4) $(5) flow/scu_top/finish.tcl flow/final/parasitics.tcl \
	    flow/spares/check_setup.tcl,$$(PNR_RUN) $$(TOP_VTS) $(7))

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(1)/final.hash
	$(6) $(7) $$(PNR_RUN) flow/scu_top/finish.tcl > $(1)/logs/finish.log 2>&1 \
	    || { tail -20 $(1)/logs/finish.log; exit 1; }
	$$(CHECK_LOG) $$(PNR_LOG_FAULTS) $(1)/logs/finish.log
endef

$(eval $(call eco_d_top,$(REVD_TOP),$(REVB_TOP)/final.odb,$(REVB_SLICE_VIEW_FILES),$(TOP_SDC),$(TOP_BUILT_SETUP),$(REVD_TOP_ENV),))
$(eval $(call eco_d_top,$(REVF_TOP),$(TOP)/final.odb,$(SLICE_VIEWS),$(TOP_SDC),$(TOP_BUILT_SETUP),$(REVF_TOP_ENV),))
$(eval $(call eco_d_top,$(REVE_TOP),$(REVC_TOP)/final.odb,$(REVC_SLICE_VIEWS),$(FAST_TOP_SDC),$(FAST_TOP_BUILT_SETUP),$(REVE_TOP_ENV) GRADE_SLVT=1,$(FAST_BUDGETS)))

$(REVD_TOP)/final.gds: $(REVD_TOP)/final.def $(REVB_SLICE)/final.gds $(REVB_SLICE)/scu_slice.lef scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(REVD_TOP)/logs/gds.log,$(REVB_SLICE)/scu_slice.lef,$(REVB_SLICE)/final.gds)

$(REVE_TOP)/final.gds: $(REVE_TOP)/final.def $(REVC_SLICE)/final.gds $(REVC_SLICE)/scu_slice.lef scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(REVE_TOP)/logs/gds.log,$(REVC_SLICE)/scu_slice.lef,$(REVC_SLICE)/final.gds)

$(REVF_TOP)/final.gds: $(REVF_TOP)/final.def $(SLICE)/final.gds $(SLICE)/scu_slice.lef scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(REVF_TOP)/logs/gds.log,$(SLICE)/scu_slice.lef,$(SLICE)/final.gds)

$(foreach dir,$(REVD_TOP) $(REVE_TOP) $(REVF_TOP),$(eval $(call chain_list_rule,$(dir))))

include tools/eco_d_equiv.mk

# The own checks on revisions F, D and E, each level with its sign-off run's report. Revision E is
# timed flat with the grade's constraints.
# $(call eco_d_checks_env,NAME,SLICE_DIR,TOP_DIR,SLICE RUN,TOP RUN,RTL,SDC STEM)
eco_d_checks_env = CHECKS=$(BUILD)/checks_$(1) SIM_CHECKS=$(BUILD)/simchecks_$(1) SIM_CELLS=$(BUILD)/simchecks/cells \
    SLVT_SLICE_DB=$(2)/final.odb SLVT_TOP_DB=$(3)/final.odb \
    OUTLINE_SLICE_DB=$(2)/final.odb OUTLINE_SLICE_DEF=$(2)/final.def OUTLINE_TOP_DB=$(3)/final.odb \
    IR_SLICE_REPORT=$(BUILD)/signoff/$(4)/report.json IR_TOP_REPORT=$(BUILD)/signoff/$(5)/report.json \
    FLAT_TOP_NETLIST=$(3)/final.v FLAT_SLICE_NETLIST=$(2)/final.v \
    FLAT_TOP_SPEF=$(3)/final.spef FLAT_SLICE_SPEF=$(2)/final.spef FLAT_SDC_STEM=$(7) \
    SLICE_NETLIST=$(2)/final.v SLICE_CHAIN_LIST=$(2)/scan_chains.txt \
    TOP_NETLIST=$(3)/final.v TOP_CHAIN_LIST=$(3)/scan_chains.txt \
    SIM_CHECK_RTL="$(6)"

REVF_CHECKS_ENV = $(call eco_d_checks_env,revf,$(SLICE),$(REVF_TOP),scu_slice,scu_top_revf,$(REVF_RTL_FILES),constraints/scu_top)
REVD_CHECKS_ENV = $(call eco_d_checks_env,revd,$(REVB_SLICE),$(REVD_TOP),scu_slice_revb,scu_top_revd,$(REVD_RTL_FILES),constraints/scu_top)
REVE_CHECKS_ENV = $(call eco_d_checks_env,reve,$(REVC_SLICE),$(REVE_TOP),scu_slice_revc,scu_top_reve,$(REVE_RTL_FILES),constraints/scu_top_fast)

.PHONY: revf-checks revd-checks reve-checks
revf-checks: $(REVF)/patched.done $(SLICE)/scan_chains.txt $(REVF_TOP)/scan_chains.txt
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(REVF_CHECKS_ENV)

revd-checks: $(REVD)/patched.done $(REVB_SLICE)/scan_chains.txt $(REVD_TOP)/scan_chains.txt
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(REVD_CHECKS_ENV)

reve-checks: $(REVE)/patched.done $(REVC_SLICE)/scan_chains.txt $(REVE_TOP)/scan_chains.txt
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(REVE_CHECKS_ENV)

# Release 1.3: the released layouts of revisions B and C, ECO D on their tops, both ECO netlists
# proved, and the sign-off runs of the four levels, each slice before its top. The first run from a
# clean checkout takes ECO_D_SIGNOFF=--record, since the record check needs a row of each top's
# figures in runs/signoff.csv.
ECO_D_SIGNOFF ?=

.PHONY: signoff-eco-d
signoff-eco-d: revb-slice-final revc-slice-final revd-top-final reve-top-final
	$(MAKE) --no-print-directory revd-top-equiv reve-top-equiv
	signoff run signoff/scu_slice_revb.toml
	signoff run signoff/scu_slice_revc.toml
	signoff run signoff/scu_top_revd.toml $(ECO_D_SIGNOFF)
	signoff run signoff/scu_top_reve.toml $(ECO_D_SIGNOFF)

# Release 1.4: revision A's released layouts, ECO D on its top, the ECO netlist proved, and the
# sign-off runs of revision A's slice and of revision F's top. The first run from a clean checkout
# takes ECO_D_SIGNOFF=--record, as above.
.PHONY: signoff-revf
signoff-revf: slice-final revf-top-final
	$(MAKE) --no-print-directory revf-top-equiv
	signoff run signoff/scu_slice.toml
	signoff run signoff/scu_top_revf.toml $(ECO_D_SIGNOFF)
