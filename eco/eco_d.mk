# ECO D: whole slice-register writes against a pending load, and w_ready in the first edge of a
# reset. Revision D is revision B with it, revision E is revision C with it, each a copy of that
# revision's patched tree with eco/eco_d.patch on top. Included after eco/revc.mk.

REVD ?= $(BUILD)/revd
REVE ?= $(BUILD)/reve
ECO_D_PATCHES = eco/eco_d.patch eco/eco_d_tb.patch

.PHONY: revd-rtl reve-rtl
revd-rtl: $(REVD)/patched.done
reve-rtl: $(REVE)/patched.done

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

REVD_RTL_FILES = $(patsubst rtl/%,$(REVD)/rtl/%,$(RTL_FILES))
REVE_RTL_FILES = $(patsubst rtl/%,$(REVE)/rtl/%,$(RTL_FILES))
