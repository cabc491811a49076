# The functional patch. In metal-only mode (ECO_MODE = metal_only) it is the
# logic difference alone, taken from the synthesis on the spare functions: the
# routed nets that carry a new net's function are reused, only logic that the
# routed netlist lacks becomes new cells, each with a spare's master, and no
# start cell is removed. In all-layer mode the new logic comes from the
# release synthesis and dead gates are swept. The generator reads the start
# netlist and never builds a stage beyond what make does for it. The patch is
# laid on a copy of that netlist as text and compared again with the new
# netlist.
ECO_MODE ?= metal_only
ECO_START_DB ?= $(FINAL_DB)
ECO_START_DEF ?= $(FINAL_DEF)
ECO_START_NETLIST ?= $(FINAL)/$(DESIGN).v
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_JSON := $(ECO_PATCH_DIR)/patch.json
ECO_NEW_NETLIST := $(if $(filter metal_only,$(ECO_MODE)),$(ECO_SPARE_SYNTH_NETLIST),$(ECO_SYNTH_NETLIST))
ECO_PATCH_MODE_ARGS := $(if $(filter metal_only,$(ECO_MODE)),--spare-masters $(ECO_SPARE_MASTERS))
# the checks' liberty (every flavour at the slow corner, and the macros), for
# the cell functions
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

# Two wrong patches: the OAI21 of the stopped flop's next state made an
# AOI21, and the OR2 that joins the stop record into the held read data bit 9
# left out, so that the register reads a net that nothing drives. The check
# must fail on each and name what is wrong.
ECO_PATCH_FAULTS := $(ECO_PATCH_DIR)/faults
ECO_PATCH_CHANGED_ENDPOINT := u_seq.stopped$$_SDFF_PP0_
ECO_PATCH_DROPPED_ENDPOINT := u_cdc.held_read_data[9]$$_DFF_P_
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
		'endpoint $(ECO_PATCH_CHANGED_ENDPOINT) differs' 'eco_patch check: FAIL')
	$(call expect_failure,python3 eco/eco_patch.py check $(ECO_COMPARE) --patched $(ECO_PATCH_FAULTS)/gate_dropped.v \
		--patch $(ECO_PATCH_FAULTS)/gate_dropped.json > $(ECO_PATCH_FAULTS)/gate_dropped.log 2>&1,$(ECO_PATCH_FAULTS)/gate_dropped.log,\
		'endpoint $(ECO_PATCH_DROPPED_ENDPOINT) reads the undriven net eco_net_4' 'eco_patch check: FAIL')
