# planted faults of the stage, on a test change in a folder of its own
ECO_FAULT_CHANGE := tests/cases/eco_change/end_sent.patch
ECO_FAULT_DIR := build/eco_faults
ECO_FAULT_TESTS := test-eco-patch test-eco-no-spare test-eco-layout-diff
# the register that the change's XOR2 feeds
ECO_PATCH_FAULT_ENDPOINT := u_result.end_sent$$_SDFF_PP0_

.PHONY: eco-faults
eco-faults:
	@mkdir -p $(ECO_FAULT_DIR)
	@echo "eco-faults: base $(ECO_BASE), change $(ECO_FAULT_CHANGE), folder $(ECO_FAULT_DIR)"
	$(MAKE) --no-print-directory eco-layout ECO_DIR=$(ECO_FAULT_DIR) ECO_CHANGE=$(ECO_FAULT_CHANGE) ECO_MODE=metal_only \
		> $(ECO_FAULT_DIR)/eco_layout.log 2>&1; \
	$(call passed,$(ECO_FAULT_DIR)/eco_layout.log,^(eco_patch: (endpoint|cells)|eco: spares used|layout_diff: (PASS|FAIL)|metal_check: touched|eco timing: ),^layout_diff: PASS)
	status=0; for test in $(ECO_FAULT_TESTS); do \
		$(MAKE) --no-print-directory $$test ECO_DIR=$(ECO_FAULT_DIR) ECO_CHANGE=$(ECO_FAULT_CHANGE) ECO_MODE=metal_only \
			> $(ECO_FAULT_DIR)/$$test.log 2>&1 || status=1; \
		grep -E "^$$test: (PASS|FAIL)" $(ECO_FAULT_DIR)/$$test.log || { tail -n 20 $(ECO_FAULT_DIR)/$$test.log; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-faults: FAIL, a planted fault was not caught"; exit 1; fi; \
	echo "eco-faults: PASS, every planted fault failed its check"
