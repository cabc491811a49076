# The functional patch: the cones of the registers and outputs whose logic
# changed, copied from the patched copy's netlist into release 1.1's routed
# netlist. The generator reads the final netlist and never builds a stage
# beyond what make does for it. The patch is laid on a copy of that netlist
# as text and compared again with the new netlist.
ECO_PATCH_DIR := build/eco/patch
ECO_PATCH_JSON := $(ECO_PATCH_DIR)/patch.json
ECO_FINAL_NETLIST := $(FINAL)/$(DESIGN).v
# the checks' liberty (every flavour at the slow corner, and the macros), for
# the cell functions
ECO_LIBS = $(CHECK_LIBS)
ECO_COMPARE = --new $(ECO_SYNTH_NETLIST) --lib $(ECO_LIBS) $(addprefix --removed-port ,$(EQUIVALENCE_REMOVED))

.PHONY: eco-patch test-eco-patch
eco-patch: $(ECO_PATCH_JSON)

$(ECO_PATCH_DIR)/inputs.sha256: $(FINAL_DB) $(ECO_SYNTH_NETLIST) $(ALLOWED_LIST) FORCE
	$(call input_hashes,$(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(ALLOWED_LIST) eco/eco_patch.py,$(shell stat -c '%n %s' $(ECO_LIBS) | sha256sum) $(EQUIVALENCE_REMOVED))

$(ECO_PATCH_JSON): $(ECO_PATCH_DIR)/inputs.sha256
	python3 eco/eco_patch.py generate $(ECO_COMPARE) --final $(ECO_FINAL_NETLIST) --allowed $(ALLOWED_LIST) --out $@.new \
		--report $(ECO_PATCH_DIR)/report.txt > $(ECO_PATCH_DIR)/generate.log 2>&1 || { tail -n 20 $(ECO_PATCH_DIR)/generate.log; exit 1; }
	grep -E '^eco_patch: (endpoint|exhaustive|cells|reuse|every|time)' $(ECO_PATCH_DIR)/generate.log
	python3 eco/eco_patch.py apply --final $(ECO_FINAL_NETLIST) --patch $@.new --out $(ECO_PATCH_DIR)/applied.v
	python3 eco/eco_patch.py check $(ECO_COMPARE) --patched $(ECO_PATCH_DIR)/applied.v --patch $@.new \
		> $(ECO_PATCH_DIR)/check.log 2>&1; $(call passed,$(ECO_PATCH_DIR)/check.log,^eco_patch check: (exhaustive|[0-9]+ of the|read|PASS|FAIL),^eco_patch check: PASS)
	mv $@.new $@

# Two wrong patches: one copied gate changed from OAI21 to AOI21 (the gate
# that drives control_enable's new input), and the new flop left out. The
# check must fail on each and name what is wrong.
ECO_PATCH_FAULTS := $(ECO_PATCH_DIR)/faults
test-eco-patch: $(ECO_PATCH_JSON)
	@mkdir -p $(ECO_PATCH_FAULTS)
	for fault in gate_changed flop_dropped; do \
		sed -f eco/cases/patch_$$fault.sed $(ECO_PATCH_JSON) > $(ECO_PATCH_FAULTS)/$$fault.json; \
		! cmp -s $(ECO_PATCH_JSON) $(ECO_PATCH_FAULTS)/$$fault.json || { echo "$@: FAIL, fault $$fault was not planted"; exit 1; }; \
		python3 eco/eco_patch.py apply --final $(ECO_FINAL_NETLIST) --patch $(ECO_PATCH_FAULTS)/$$fault.json \
			--out $(ECO_PATCH_FAULTS)/$$fault.v || exit 1; \
	done
	$(call expect_failure,python3 eco/eco_patch.py check $(ECO_COMPARE) --patched $(ECO_PATCH_FAULTS)/gate_changed.v \
		--patch $(ECO_PATCH_FAULTS)/gate_changed.json > $(ECO_PATCH_FAULTS)/gate_changed.log 2>&1,$(ECO_PATCH_FAULTS)/gate_changed.log,\
		'endpoint u_seq.control_enable$$_SDFFE_PP1P_ differs' 'eco_patch check: FAIL')
	$(call expect_failure,python3 eco/eco_patch.py check $(ECO_COMPARE) --patched $(ECO_PATCH_FAULTS)/flop_dropped.v \
		--patch $(ECO_PATCH_FAULTS)/flop_dropped.json > $(ECO_PATCH_FAULTS)/flop_dropped.log 2>&1,$(ECO_PATCH_FAULTS)/flop_dropped.log,\
		'register u_seq.control_stop_on_error$$_SDFFE_PP0P_ missing' 'eco_patch check: FAIL')
