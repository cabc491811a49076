# Sign-off of release 1.4: the inputs of signoff/foulard_dmm_eco.toml, the
# proof of the ECO netlist against the patched RTL, and the planted faults of
# the metal-only stage and the proof. make signoff runs the sign-off and the
# proof after the ECO layout; the planted faults run from make eco-tests,
# outside CI.
ECO_SIGNOFF := $(ECO_DIR)/signoff_inputs
ECO_SIGNOFF_DESIGN := $(ECO_SIGNOFF)/design.json
ECO_SIGNOFF_OUT := build/signoff_eco
ECO_NETLIST := $(ECO_LAYOUT)/$(DESIGN).v
ECO_CHECKS := $(ECO_DIR)/checks
ECO_RTL_SOURCES_COPY = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SIGNOFF_DESIGN))

.PHONY: eco-signoff-inputs eco-signoff-build eco-equivalence test-eco-equivalence check-celllist-eco eco-tests
eco-signoff-inputs: $(ECO_SIGNOFF_DESIGN)

$(ECO_SIGNOFF_DESIGN): $(ECO_SRC)/patched.sha256 eco/signoff_inputs.py
	python3 eco/signoff_inputs.py --copy $(ECO_SRC) --out $@

# every input of the sign-off run; no line that runs the command also calls
# make
eco-signoff-build: $(ECO_SIGNOFF_DESIGN) $(ECO_LAYOUT_GDS) $(ECO_SYNTH_NETLIST) $(ECO_VIEWS)/$(DESIGN).lef

# off-list instances in the ECO netlist, spares included
check-celllist-eco: $(ALLOWED_LIST)
	@$(call need,$(ECO_NETLIST))
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(ECO_NETLIST) $(MACROS)

# The ECO netlist proved equal to the patched RTL, with test_mode held at 0
# as for the release's final netlist, guided by the stages of the patched
# copy's synthesis with the release settings.
eco-equivalence: $(ECO_SIGNOFF_DESIGN) $(ECO_SYNTH_NETLIST)
	@$(call need,$(ECO_NETLIST) $(ECO_SYNTH)/stages/hints.lec)
	@echo "equivalence: read $(ECO_NETLIST) $(ECO_RTL_SOURCES_COPY)"
	$(call equivalence,$(DESIGN),$(ECO_RTL_SOURCES_COPY),$(ECO_NETLIST),$(ECO_SYNTH)/stages,$(CHECK_LIBS),$(ECO_CHECKS)/equivalence)

eco-equivalence: private EQUIVALENCE_CONSTANTS += test_mode=0

# the proof must fail on release 1.3's final netlist, which has no stopped
# flop and reads ID 0x444D4D02, against the patched RTL
test-eco-equivalence: $(ECO_SIGNOFF_DESIGN) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_CHECKS)/faults
	@$(call need,$(ECO_START_NETLIST))
	$(call expect_failure,$(MAKE) --no-print-directory eco-equivalence ECO_NETLIST=$(ECO_START_NETLIST) \
		ECO_CHECKS=$(ECO_CHECKS)/faults > $(ECO_CHECKS)/faults/equivalence.log 2>&1,$(ECO_CHECKS)/faults/equivalence.log,'Verdict: NOT-EQUIVALENT (exit 1)')

# the planted faults of the patch check, the stage, the layout comparison, the
# proof and the DRC window comparison, each of which must fail
eco-tests: test-eco-patch test-eco-no-spare test-eco-layout-diff test-eco-equivalence test-eco-drc-windows

# The sampled DRC windows of the two sign-off runs of make signoff: which
# cover the ECO's new wires, and no marker of the ECO layout that release
# 1.3's lacks. The script reads the window files with KLayout's Python module.
DRC_WINDOWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_WINDOWS_START ?= $(SIGNOFF_OUT)/drc
DRC_WINDOWS_ECO ?= $(ECO_SIGNOFF_OUT)/drc
DRC_WINDOWS_LOG ?= $(ECO_CHECKS)/drc_windows.log
.PHONY: eco-drc-windows test-eco-drc-windows
eco-drc-windows:
	@mkdir -p $(dir $(DRC_WINDOWS_LOG))
	@$(call need,$(FINAL_DEF) $(ECO_LAYOUT_DEF) $(DRC_WINDOWS_START)/violations.txt $(DRC_WINDOWS_ECO)/violations.txt)
	$(DRC_WINDOWS_PYTHON) scripts/drc_windows.py --start-def $(FINAL_DEF) --eco-def $(ECO_LAYOUT_DEF) \
		--start-drc $(DRC_WINDOWS_START) --eco-drc $(DRC_WINDOWS_ECO) > $(DRC_WINDOWS_LOG) 2>&1; \
	$(call passed,$(DRC_WINDOWS_LOG),^drc_windows:,^drc_windows: PASS$$)

# planted: a marker that the start lacks, and a window left out
DRC_WINDOWS_FAULTS := $(ECO_CHECKS)/faults/drc_windows
test-eco-drc-windows:
	@$(call need,$(DRC_WINDOWS_ECO)/violations.txt)
	rm -rf $(DRC_WINDOWS_FAULTS) && mkdir -p $(DRC_WINDOWS_FAULTS)/marker $(DRC_WINDOWS_FAULTS)/window
	for file in $(abspath $(wildcard $(DRC_WINDOWS_ECO)/window*.gds)); do ln -s $$file $(DRC_WINDOWS_FAULTS)/marker/; done
	cp $(DRC_WINDOWS_ECO)/violations.txt $(DRC_WINDOWS_FAULTS)/marker/violations.txt
	echo "M2.S.1 118.000 13.000 118.018 13.018" >> $(DRC_WINDOWS_FAULTS)/marker/violations.txt
	for file in $(abspath $(filter-out %/window0.gds,$(wildcard $(DRC_WINDOWS_ECO)/window*.gds))); do ln -s $$file $(DRC_WINDOWS_FAULTS)/window/; done
	cp $(DRC_WINDOWS_ECO)/violations.txt $(DRC_WINDOWS_FAULTS)/window/violations.txt
	$(call expect_failure,$(MAKE) --no-print-directory eco-drc-windows DRC_WINDOWS_ECO=$(DRC_WINDOWS_FAULTS)/marker \
		DRC_WINDOWS_LOG=$(DRC_WINDOWS_FAULTS)/marker.log > $(DRC_WINDOWS_FAULTS)/marker_make.log 2>&1,$(DRC_WINDOWS_FAULTS)/marker.log,\
		'against 64772: 1 new' 'new marker M2.S.1 118.000 13.000 118.018 13.018' 'drc_windows: FAIL')
	$(call expect_failure,$(MAKE) --no-print-directory eco-drc-windows DRC_WINDOWS_ECO=$(DRC_WINDOWS_FAULTS)/window \
		DRC_WINDOWS_LOG=$(DRC_WINDOWS_FAULTS)/window.log > $(DRC_WINDOWS_FAULTS)/window_make.log 2>&1,$(DRC_WINDOWS_FAULTS)/window.log,\
		'55 windows in' 'the two runs sampled other windows' 'drc_windows: FAIL')
