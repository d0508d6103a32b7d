# ECO D at the top of revisions B and C: synthesis of the patched tops, the ECO on each routed top,
# their final databases, GDS and chain lists. The slices keep their layouts and views. Included
# after eco/eco_d.mk.

REVD_TOP ?= $(REVD)/scu_top
REVE_TOP ?= $(REVE)/scu_top

.PHONY: revd-top-synth reve-top-synth revd-top-final reve-top-final
revd-top-synth: $(REVD_TOP)/synth.v
reve-top-synth: $(REVE_TOP)/synth.v
revd-top-final: $(REVD_TOP)/final.odb $(REVD_TOP)/final.gds
reve-top-final: $(REVE_TOP)/final.odb $(REVE_TOP)/final.gds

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

# ECO and final database
# Revision D's top is timed with revision B's slices, and revision E's with revision C's at the
# grade's settings. Revision E's final reports read the port budgets on extracted wires, as the
# grade's do.
REVD_TOP_ENV = BUILD_DIR=$(REVD_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(REVB_SLICE)/scu_slice.lef \
    SLICE_LIB=$(REVB_SLICE)/scu_slice_ss.lib SLICE_VIEWS=$(REVB_SLICE)
REVE_TOP_ENV = BUILD_DIR=$(REVE_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(REVC_SLICE)/scu_slice.lef \
    SLICE_LIB=$(REVC_SLICE)/scu_slice_ss.lib SLICE_VIEWS=$(REVC_SLICE) GRADE_SETUP=$(FAST_TOP_GRADE)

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
$(eval $(call eco_d_top,$(REVE_TOP),$(REVC_TOP)/final.odb,$(REVC_SLICE_VIEWS),$(FAST_TOP_SDC),$(FAST_TOP_BUILT_SETUP),$(REVE_TOP_ENV) GRADE_SLVT=1,$(FAST_BUDGETS)))

$(REVD_TOP)/final.gds: $(REVD_TOP)/final.def $(REVB_SLICE)/final.gds $(REVB_SLICE)/scu_slice.lef scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(REVD_TOP)/logs/gds.log,$(REVB_SLICE)/scu_slice.lef,$(REVB_SLICE)/final.gds)

$(REVE_TOP)/final.gds: $(REVE_TOP)/final.def $(REVC_SLICE)/final.gds $(REVC_SLICE)/scu_slice.lef scripts/merge_gds.py
	$(call merge_gds,$<,$@,$(REVE_TOP)/logs/gds.log,$(REVC_SLICE)/scu_slice.lef,$(REVC_SLICE)/final.gds)

$(foreach dir,$(REVD_TOP) $(REVE_TOP),$(eval $(call chain_list_rule,$(dir))))

include tools/eco_d_equiv.mk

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
