# Revision C's routed slice with its spare cells marked, unused, used by the ECO or new

.PHONY: revc-picture
REVC_PICTURE_DEF ?= $(BUILD)/revc/scu_slice/final.def
REVC_PICTURE_BASE ?= $(BUILD)/spares/scu_slice/final.def
REVC_PICTURE_DIR ?= $(BUILD)/revc/scu_slice

# Drawn from the DEFs as they stand, so that the picture never starts the ECO's stages
revc-picture:
	@for def in $(REVC_PICTURE_DEF) $(REVC_PICTURE_BASE); do \
	    test -s $$def || { echo "no $$def: make revc-slice-final first"; exit 1; }; done
	@mkdir -p $(REVC_PICTURE_DIR)
	python3 scripts/eco_marks.py --base $(REVC_PICTURE_BASE) $(REVC_PICTURE_DEF) $(REVC_PICTURE_DIR)/final_marks.txt
	klayout -zz -r scripts/layout_picture.py -rd design=$(REVC_PICTURE_DEF) \
	    -rd lefs=$(subst $(space),$(comma),$(strip $(ASAP7_LEFS))) -rd marks=$(REVC_PICTURE_DIR)/final_marks.txt \
	    -rd size=1400x1260 -rd out=$(REVC_PICTURE_DIR)/final_marked.png > $(REVC_PICTURE_DIR)/final_marked.log 2>&1 \
	    || { tail -20 $(REVC_PICTURE_DIR)/final_marked.log; exit 1; }
	@grep -q '^wrote ' $(REVC_PICTURE_DIR)/final_marked.log || { cat $(REVC_PICTURE_DIR)/final_marked.log; exit 1; }
