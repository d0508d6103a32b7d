# Revision C: the empty-beat fix on the grade's RTL, and its test and model changes, applied to a
# copy of the grade's patched tree

REVC ?= $(BUILD)/revc
REVC_PATCHES = eco/revc.patch
REVC_TB_PATCH = $(wildcard eco/revc_tb.patch)

.PHONY: revc-rtl
revc-rtl: $(REVC)/patched.done

$(REVC)/sources.hash: $(FAST)/patched.done content-always
	$(call content_stamp,$@,$(FAST_RTL_FILES) $(patsubst tb/%,$(FAST)/tb/%,$(BENCH_FILES)) $(REVC_PATCHES) $(REVC_TB_PATCH) eco/apply_patch.sh,patch -p0 --fuzz=0)

$(REVC)/patched.done: $(REVC)/sources.hash
	rm -rf $(REVC)/rtl $(REVC)/tb $(REVC)/patch_logs
	mkdir -p $(REVC)/patch_logs
	cp -r $(FAST)/rtl $(FAST)/tb $(REVC)/
	for patch_file in $(REVC_PATCHES) $(REVC_TB_PATCH); do \
	    sh eco/apply_patch.sh $(REVC) $$patch_file $(REVC)/patch_logs/$$(basename $$patch_file .patch).log || exit 1; \
	done
	touch $@

REVC_RTL_FILES = $(patsubst rtl/%,$(REVC)/rtl/%,$(RTL_FILES))
REVC_SLICE_RTL_FILES = $(patsubst rtl/%,$(REVC)/rtl/%,$(SLICE_RTL_FILES))
