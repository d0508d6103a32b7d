# Revision C's equivalence proofs by the equivalence checker, with the recipe of tools/eco.mk.
# Included by flow/revc.mk, which names the folders.

# Revision C: the metal-only ECO netlist against the patched RTL's netlist and the patched RTL, as
# for revision B
.PHONY: revc-slice-equiv
revc-slice-equiv: $(REVC_SLICE)/final.v $(REVC_SLICE)/synth.v
	@$(call eco_equiv_script,scu_slice,flow/scu_slice/setup.tcl,$(REVC_SLICE)/synth.v,$(REVC_SLICE)/final.v,$(ECO_EQUIV_LIBS),geo_clk,$(REVC_SLICE)/equiv,BUILD_DIR=$(REVC_SLICE) VTS="$(SLICE_VTS)",$(REVC_SLICE_RTL_FILES),,$(REVC_SLICE)/stages)
