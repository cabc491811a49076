# base database of the change
ECO_BASE ?= $(FINAL)
ECO_START_DB := $(ECO_BASE)/$(DESIGN).odb
ECO_START_DEF := $(ECO_BASE)/$(DESIGN).def
ECO_START_NETLIST := $(ECO_BASE)/$(DESIGN).v

# logic difference
ECO_MODE ?= metal_only
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_JSON := $(ECO_PATCH_DIR)/patch.json
ECO_NEW_NETLIST := $(if $(filter metal_only,$(ECO_MODE)),$(ECO_SPARE_SYNTH_NETLIST),$(ECO_SYNTH_NETLIST))
ECO_PATCH_MODE_ARGS := $(if $(filter metal_only,$(ECO_MODE)),--spare-masters $(ECO_SPARE_MASTERS))
ECO_LIBS = $(CHECK_LIBS)
ECO_COMPARE = --new $(ECO_NEW_NETLIST) --lib $(ECO_LIBS) $(addprefix --removed-port ,$(EQUIVALENCE_REMOVED))

.PHONY: eco-patch test-eco-patch
eco-patch: $(ECO_PATCH_JSON)

$(ECO_PATCH_DIR)/inputs.sha256: $(ECO_START_DB) $(ECO_NEW_NETLIST) $(ALLOWED_LIST) FORCE
	$(call input_hashes,$(ECO_START_NETLIST) $(ECO_NEW_NETLIST) $(ALLOWED_LIST) eco/eco_patch.py,$(shell stat -c '%n %s' $(ECO_LIBS) | sha256sum) $(EQUIVALENCE_REMOVED) $(ECO_MODE))

$(ECO_PATCH_JSON): $(ECO_PATCH_DIR)/inputs.sha256
	python3 eco/eco_patch.py generate $(ECO_COMPARE) --final $(ECO_START_NETLIST) --allowed $(ALLOWED_LIST) $(ECO_PATCH_MODE_ARGS) \
		--out $@.new --report $(ECO_PATCH_DIR)/report.txt > $(ECO_PATCH_DIR)/generate.log 2>&1 || { tail -n 20 $(ECO_PATCH_DIR)/generate.log; exit 1; }
	grep -E '^eco_patch: (endpoint|exhaustive|cells|reuse|every|metal-only|new register|difference|time)' $(ECO_PATCH_DIR)/generate.log
	python3 eco/eco_patch.py apply --final $(ECO_START_NETLIST) --patch $@.new --out $(ECO_PATCH_DIR)/applied.v
	python3 eco/eco_patch.py check $(ECO_COMPARE) --patched $(ECO_PATCH_DIR)/applied.v --patch $@.new \
		> $(ECO_PATCH_DIR)/check.log 2>&1; $(call passed,$(ECO_PATCH_DIR)/check.log,^eco_patch check: (exhaustive|[0-9]+ of the|read|PASS|FAIL),^eco_patch check: PASS)
	mv $@.new $@

# wrong gate, dropped gate
ECO_PATCH_FAULTS := $(ECO_PATCH_DIR)/faults
test-eco-patch: $(ECO_PATCH_JSON)
	@mkdir -p $(ECO_PATCH_FAULTS)
	for fault in gate_changed gate_dropped; do \
		sed -f tests/cases/eco_patch/$$fault.sed $(ECO_PATCH_JSON) > $(ECO_PATCH_FAULTS)/$$fault.json; \
		! cmp -s $(ECO_PATCH_JSON) $(ECO_PATCH_FAULTS)/$$fault.json || { echo "$@: FAIL, fault $$fault was not planted"; exit 1; }; \
		python3 eco/eco_patch.py apply --final $(ECO_START_NETLIST) --patch $(ECO_PATCH_FAULTS)/$$fault.json \
			--out $(ECO_PATCH_FAULTS)/$$fault.v || exit 1; \
	done
	$(call expect_failure,python3 eco/eco_patch.py check $(ECO_COMPARE) --patched $(ECO_PATCH_FAULTS)/gate_changed.v \
		--patch $(ECO_PATCH_FAULTS)/gate_changed.json > $(ECO_PATCH_FAULTS)/gate_changed.log 2>&1,$(ECO_PATCH_FAULTS)/gate_changed.log,\
		'endpoint $(ECO_PATCH_FAULT_ENDPOINT) differs' 'eco_patch check: FAIL')
	$(call expect_failure,python3 eco/eco_patch.py check $(ECO_COMPARE) --patched $(ECO_PATCH_FAULTS)/gate_dropped.v \
		--patch $(ECO_PATCH_FAULTS)/gate_dropped.json > $(ECO_PATCH_FAULTS)/gate_dropped.log 2>&1,$(ECO_PATCH_FAULTS)/gate_dropped.log,\
		'endpoint $(ECO_PATCH_FAULT_ENDPOINT) reads the undriven net' 'eco_patch check: FAIL')
