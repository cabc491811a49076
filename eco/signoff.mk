# Sign-off of the trial: the inputs of signoff/foulard_dmm_trial.toml, its
# run on the checks that judge a metal-only change, and the proof of the
# trial netlist against the trial's RTL. make trial runs them all after the
# layout; none of it is in CI.
ECO_SIGNOFF := $(ECO_DIR)/signoff_inputs
ECO_SIGNOFF_DESIGN := $(ECO_SIGNOFF)/design.json
ECO_SIGNOFF_OUT := $(ECO_DIR)/signoff
ECO_SIGNOFF_CHECKS ?= frozen,structure,equiv,routing,antenna,slack,drc
ECO_NETLIST := $(ECO_LAYOUT)/$(DESIGN).v
ECO_CHECKS := $(ECO_DIR)/checks
ECO_RTL_SOURCES_COPY = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SIGNOFF_DESIGN))

.PHONY: eco-release eco-signoff-inputs eco-signoff eco-equivalence test-eco-equivalence check-celllist-eco
eco-signoff-inputs: $(ECO_SIGNOFF_DESIGN)

$(ECO_SIGNOFF_DESIGN): $(ECO_SRC)/patched.sha256 eco/signoff_inputs.py
	python3 eco/signoff_inputs.py --copy $(ECO_SRC) --out $@

# the sign-off command's own run, in its own folder; no line that runs it
# also calls make
eco-signoff: $(ECO_SIGNOFF_DESIGN) $(ECO_LAYOUT_GDS) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)
	signoff run signoff/$(DESIGN)_eco.toml -j 4 --only $(ECO_SIGNOFF_CHECKS) --out $(ECO_SIGNOFF_OUT) > $(ECO_DIR)/signoff.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(ECO_DIR)/signoff.log || tail -n 20 $(ECO_DIR)/signoff.log; exit $$status

# off-list instances in the trial netlist, spares included
check-celllist-eco: $(ALLOWED_LIST)
	@$(call need,$(ECO_NETLIST))
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(ECO_NETLIST) $(MACROS)

# The trial netlist proved equal to the trial's RTL, with test_mode held at 0
# as for the release's final netlist, guided by the stages of the trial
# copy's synthesis with the release settings.
eco-equivalence: $(ECO_SIGNOFF_DESIGN) $(ECO_SYNTH_NETLIST)
	@$(call need,$(ECO_NETLIST) $(ECO_SYNTH)/stages/hints.lec)
	@echo "equivalence: read $(ECO_NETLIST) $(ECO_RTL_SOURCES_COPY)"
	$(call equivalence,$(DESIGN),$(ECO_RTL_SOURCES_COPY),$(ECO_NETLIST),$(ECO_SYNTH)/stages,$(CHECK_LIBS),$(ECO_CHECKS)/equivalence)

eco-equivalence: private EQUIVALENCE_CONSTANTS += test_mode=0

# the proof must fail on the release's own final netlist, which still reads
# ID 0x444D4D02, against the trial's RTL
test-eco-equivalence: $(ECO_SIGNOFF_DESIGN)
	@mkdir -p $(ECO_CHECKS)/faults
	@$(call need,$(ECO_START_NETLIST))
	$(call expect_failure,$(MAKE) --no-print-directory eco-equivalence ECO_NETLIST=$(ECO_START_NETLIST) \
		ECO_CHECKS=$(ECO_CHECKS)/faults > $(ECO_CHECKS)/faults/equivalence.log 2>&1,$(ECO_CHECKS)/faults/equivalence.log,'Verdict: NOT-EQUIVALENT (exit 1)')

# The trial from the release's routed database: patch, layout, GDS, the
# off-list count, the proof and the sign-off run. Each part runs even where
# one before it failed, and the last line counts the parts that failed.
ECO_PARTS := eco-layout eco-gds check-celllist-eco eco-equivalence eco-signoff eco-tests

# the planted faults of the patch check, the stage, the layout comparison and
# the proof, each of which must fail
.PHONY: eco-tests
eco-tests: test-eco-patch test-eco-no-spare test-eco-layout-diff test-eco-equivalence
eco-release:
	@failed=0; for part in $(ECO_PARTS); do \
		$(MAKE) --no-print-directory $$part; status=$$?; \
		echo "make eco-release: $$part exit $$status"; [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; echo "make eco-release: $$failed of $(words $(ECO_PARTS)) parts failed"; [ $$failed -eq 0 ]
