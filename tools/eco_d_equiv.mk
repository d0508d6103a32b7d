# ECO D by the equivalence checker, with the recipes of tools/eco.mk: the points that the patch
# changes at the top of revisions A, B and C, and the proofs of each ECO netlist. Included by
# flow/eco_d.mk, which names the folders.

$(REVD_TOP)/eco_points.txt: $(REVB_TOP)/synth.v $(REVD_TOP)/synth.v $(REVB_SLICE_VIEWS)/scu_slice_ss.lib tools/eco_points.py
	$(call eco_points_recipe,scu_top,$(REVB_TOP)/synth.v,$(REVD_TOP)/synth.v,$(ECO_EQUIV_LIBS) $(REVB_SLICE_VIEWS)/scu_slice_ss.lib,geo_clk fab_clk,$@,'control_rule: off')

$(REVE_TOP)/eco_points.txt: $(FAST_TOP)/synth.v $(REVE_TOP)/synth.v $(FAST_SLICE)/scu_slice_ss.lib tools/eco_points.py
	$(call eco_points_recipe,scu_top,$(FAST_TOP)/synth.v,$(REVE_TOP)/synth.v,$(ECO_EQUIV_LIBS) $(FAST_SLICE)/scu_slice_ss.lib,geo_clk fab_clk,$@,'control_rule: off')

$(REVF_TOP)/eco_points.txt: $(TOP)/synth.v $(REVF_TOP)/synth.v $(SLICE)/scu_slice_ss.lib tools/eco_points.py
	$(call eco_points_recipe,scu_top,$(TOP)/synth.v,$(REVF_TOP)/synth.v,$(ECO_EQUIV_LIBS) $(SLICE)/scu_slice_ss.lib,geo_clk fab_clk,$@,'control_rule: off')

.PHONY: revd-top-equiv reve-top-equiv revf-top-equiv
revd-top-equiv: $(REVD_TOP)/final.v $(REVD_TOP)/synth.v $(REVB_SLICE)/scu_slice.lef $(REVB_SLICE)/scu_slice_ss.lib
	@$(call eco_equiv_script,scu_top,flow/scu_top/setup.tcl,$(REVD_TOP)/synth.v,$(REVD_TOP)/final.v,$(ECO_EQUIV_LIBS) $(REVB_SLICE)/scu_slice_ss.lib,geo_clk fab_clk,$(REVD_TOP)/equiv,BUILD_DIR=$(REVD_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(REVB_SLICE)/scu_slice.lef SLICE_LIB=$(REVB_SLICE)/scu_slice_ss.lib,$(REVD_RTL_FILES),--blackbox scu_slice,$(REVD_TOP)/stages,'control_rule: off')

reve-top-equiv: $(REVE_TOP)/final.v $(REVE_TOP)/synth.v $(REVC_SLICE)/scu_slice.lef $(REVC_SLICE)/scu_slice_ss.lib
	@$(call eco_equiv_script,scu_top,flow/scu_top/setup.tcl,$(REVE_TOP)/synth.v,$(REVE_TOP)/final.v,$(ECO_EQUIV_LIBS) $(REVC_SLICE)/scu_slice_ss.lib,geo_clk fab_clk,$(REVE_TOP)/equiv,BUILD_DIR=$(REVE_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(REVC_SLICE)/scu_slice.lef SLICE_LIB=$(REVC_SLICE)/scu_slice_ss.lib GRADE_SETUP=$(FAST_TOP_GRADE),$(REVE_RTL_FILES),--blackbox scu_slice,$(REVE_TOP)/stages,'control_rule: off')

revf-top-equiv: $(REVF_TOP)/final.v $(REVF_TOP)/synth.v $(SLICE)/scu_slice.lef $(SLICE)/scu_slice_ss.lib
	@$(call eco_equiv_script,scu_top,flow/scu_top/setup.tcl,$(REVF_TOP)/synth.v,$(REVF_TOP)/final.v,$(ECO_EQUIV_LIBS) $(SLICE)/scu_slice_ss.lib,geo_clk fab_clk,$(REVF_TOP)/equiv,BUILD_DIR=$(REVF_TOP) VTS="$(TOP_VTS)" SLICE_LEF=$(SLICE)/scu_slice.lef SLICE_LIB=$(SLICE)/scu_slice_ss.lib,$(REVF_RTL_FILES),--blackbox scu_slice,$(REVF_TOP)/stages,'control_rule: off')
