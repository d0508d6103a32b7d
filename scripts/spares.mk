# Spare cell mix and reach in the grade's base with spares

.PHONY: check-spare-reach check-spare-reach-bad
SPARE_REACH_SLICE_DEF ?= $(BUILD)/spares/scu_slice/final.def
SPARE_REACH_TOP_DEF ?= $(BUILD)/spares/scu_top/final.def
SPARE_REACH_SETTINGS ?= scripts/spare_reach.toml
SPARE_REACH = python3 scripts/check_spare_reach.py --settings $(SPARE_REACH_SETTINGS)

check-spare-reach:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(SPARE_REACH) --level scu_slice --def $(SPARE_REACH_SLICE_DEF) > $(CHECKS)/spare_reach_slice.log 2>&1 || status=1; \
	$(SPARE_REACH) --level scu_top --def $(SPARE_REACH_TOP_DEF) > $(CHECKS)/spare_reach_top.log 2>&1 || status=1; \
	for log in $(CHECKS)/spare_reach_slice.log $(CHECKS)/spare_reach_top.log; do \
	    cat $$log; grep -qE '^(PASS|FAIL) ' $$log || { echo "no verdict in $$log"; status=1; }; done; \
	exit $$status

# The slice with its XOR2 spares, the kind with the widest bar, moved into the die's lower left
# corner: the check must fail on that kind's reach and on nothing that the slice as built passes.
check-spare-reach-bad:
	@mkdir -p $(CHECKS)
	@python3 tests/cases/spare_reach_bad.py --kind xor2 $(SPARE_REACH_SLICE_DEF) $(CHECKS)/spare_reach_bad.def \
	    > $(CHECKS)/spare_reach_bad.log 2>&1 || { cat $(CHECKS)/spare_reach_bad.log; exit 1; }
	@$(SPARE_REACH) --level scu_slice --def $(SPARE_REACH_SLICE_DEF) > $(CHECKS)/spare_reach_built.log 2>&1; \
	    grep -q '^INFO spare_reach scu_slice' $(CHECKS)/spare_reach_built.log \
	    || { echo "check_spare_reach cannot read the slice as built:"; tail -n 20 $(CHECKS)/spare_reach_built.log; exit 1; }
	@if $(SPARE_REACH) --level scu_slice --def $(CHECKS)/spare_reach_bad.def >> $(CHECKS)/spare_reach_bad.log 2>&1; then \
	    echo "check_spare_reach passed a slice with its XOR2 spares in one corner"; exit 1; fi
	@rm -f $(CHECKS)/spare_reach_bad.def
	@grep -q '^FAIL spare_reach scu_slice: xor2 reaches [0-9.]* um, over its bar' $(CHECKS)/spare_reach_bad.log \
	    || { echo "check_spare_reach failed for another reason:"; tail -n 20 $(CHECKS)/spare_reach_bad.log; exit 1; }
	@if grep '^FAIL' $(CHECKS)/spare_reach_bad.log | grep -v ': xor2 reaches ' \
	    | grep -vxF -f <(grep '^FAIL' $(CHECKS)/spare_reach_built.log); then \
	    echo "check_spare_reach failed on more than the moved kind"; exit 1; fi
	@grep '^FAIL' $(CHECKS)/spare_reach_bad.log
	@echo "check_spare_reach rejects the slice as expected"
