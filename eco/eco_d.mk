# ECO D: whole slice-register writes against a pending load, and w_ready in the first edge of a
# reset. Revision D is revision B with it, revision E is revision C with it, each a copy of that
# revision's patched tree with eco/eco_d.patch on top. Revision F is revision A with it, a copy of
# rtl/ and tb/ with the same changes made against revision A's sources. Included after eco/revc.mk.

REVD ?= $(BUILD)/revd
REVE ?= $(BUILD)/reve
REVF ?= $(BUILD)/revf
ECO_D_PATCHES = eco/eco_d.patch eco/eco_d_tb.patch
ECO_D_REVA_PATCHES = eco/eco_d_reva.patch eco/eco_d_reva_tb.patch

.PHONY: revd-rtl reve-rtl revf-rtl
revd-rtl: $(REVD)/patched.done
reve-rtl: $(REVE)/patched.done
revf-rtl: $(REVF)/patched.done

# $(call eco_d_tree,FOLDER,FROM,FROM FILES)
define eco_d_tree
$(1)/sources.hash: $(2)/patched.done content-always
	$$(call content_stamp,$$@,$(3) $$(ECO_D_PATCHES) eco/apply_patch.sh,patch -p0 --fuzz=0)

$(1)/patched.done: $(1)/sources.hash
	rm -rf $(1)/rtl $(1)/tb $(1)/patch_logs
	mkdir -p $(1)/patch_logs
	cp -r $(2)/rtl $(2)/tb $(1)/
	for patch_file in $$(ECO_D_PATCHES); do \
	    sh eco/apply_patch.sh $(1) $$$$patch_file $(1)/patch_logs/$$$$(basename $$$$patch_file .patch).log || exit 1; \
	done
	touch $$@
endef

$(eval $(call eco_d_tree,$(REVD),$(REVB),$(REVB_RTL_FILES) $(REVB_BENCH_FILES)))
$(eval $(call eco_d_tree,$(REVE),$(REVC),$(REVC_RTL_FILES) $(REVC_BENCH_FILES)))

# Revision F, from revision A's own sources
$(REVF)/sources.hash: content-always
	$(call content_stamp,$@,$(REVB_SOURCES) $(ECO_D_REVA_PATCHES) eco/apply_patch.sh,patch -p0 --fuzz=0)

$(REVF)/patched.done: $(REVF)/sources.hash
	rm -rf $(REVF)/rtl $(REVF)/tb $(REVF)/patch_logs
	mkdir -p $(REVF)/patch_logs
	cp -r rtl tb $(REVF)/
	for patch_file in $(ECO_D_REVA_PATCHES); do \
	    sh eco/apply_patch.sh $(REVF) $$patch_file $(REVF)/patch_logs/$$(basename $$patch_file .patch).log || exit 1; \
	done
	touch $@

REVD_RTL_FILES = $(patsubst rtl/%,$(REVD)/rtl/%,$(RTL_FILES))
REVE_RTL_FILES = $(patsubst rtl/%,$(REVE)/rtl/%,$(RTL_FILES))
REVF_RTL_FILES = $(patsubst rtl/%,$(REVF)/rtl/%,$(RTL_FILES))
