# Sign-off of release 1.2: the inputs of signoff/foulard_dmm_eco.toml, the
# project checks on the ECO layout and the ECO netlist's proof. The layout
# targets, the patch and the synthesis of the patched copy come from the other
# release 1.2 includes; the names below default to theirs.
ECO_FINAL_LAYOUT ?= build/eco/final
ECO_FINAL_VIEWS ?= build/eco/views
ECO_SYNTH_FOLDER ?= build/eco/synth
ECO_LAYOUT_TARGETS ?= eco-layout eco-gds eco-views
ECO_NETLIST := $(ECO_FINAL_LAYOUT)/$(DESIGN).v
ECO_SIGNOFF := build/eco/signoff
ECO_SIGNOFF_OUT := build/signoff_eco
ECO_CHECKS := build/checks_eco

# sign-off takes a design.json's paths from the project's root, so the copy's
# own file would name release 1.1's sources
ECO_SIGNOFF_DESIGN := $(ECO_SIGNOFF)/design.json
ECO_FROZEN_EXCEPT := $(ECO_SIGNOFF)/frozen_except.toml
eco_patch_json = $(or $(ECO_PATCH_JSON),build/eco/patch/patch.json)

.PHONY: eco-signoff-design eco-signoff-inputs update-eco-except update-eco-views
eco-signoff-design: $(ECO_SIGNOFF_DESIGN)

eco-signoff-inputs: $(ECO_SIGNOFF_DESIGN) $(ECO_FROZEN_EXCEPT)

$(ECO_SIGNOFF_DESIGN): $(ECO_SRC)/patched.sha256 eco/signoff_inputs.py
	@mkdir -p $(@D)
	python3 eco/signoff_inputs.py design --copy $(ECO_SRC) --out $@

$(ECO_FROZEN_EXCEPT): $(eco_patch_json) eco/signoff_inputs.py
	@mkdir -p $(@D)
	python3 eco/signoff_inputs.py frozen --patch $< --out $@
	cmp -s $@ eco/frozen_except.toml || echo "eco-signoff-inputs: $@ differs from eco/frozen_except.toml (make update-eco-except)"

# the committed exception list and views, renewed from the ECO's build
update-eco-except: $(ECO_FROZEN_EXCEPT)
	cp $< eco/frozen_except.toml

update-eco-views: $(ECO_FINAL_VIEWS)/$(DESIGN).lef
	cp $(addprefix $(ECO_FINAL_VIEWS)/,$(COMMITTED_VIEWS)) views/

# The project checks on the ECO layout, with the patched copy's RTL and top
# bench where a check simulates them. The recipes are those of make checks,
# given the ECO's files by their variables; logs go to build/checks_eco. The
# views' models are checked as built by the ECO stage, which make must not
# build again from release 1.1's database (-o).
ECO_RTL_SOURCES_COPY = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SIGNOFF_DESIGN))
ECO_BENCH_SOURCES_COPY = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_SIGNOFF_DESIGN))
ECO_CHECK_TARGETS := check-views check-slvt check-gating check-clocks check-power check-idle-clocks check-gate-watch check-scan check-reset-x
eco_check_variables = CHECKS=$(ECO_CHECKS) VIEWS=$(ECO_FINAL_VIEWS) \
	CHECK_NETLIST=$(ECO_NETLIST) SCAN_NETLIST=$(ECO_NETLIST) RESET_X_NETLIST=$(ECO_NETLIST) \
	CLOCK_DB=$(ECO_FINAL_LAYOUT)/$(DESIGN).odb CLOCK_SPEF=$(ECO_FINAL_VIEWS)/$(DESIGN).spef \
	POWER_NETLIST=$(ECO_NETLIST) POWER_SPEF=$(ECO_FINAL_VIEWS)/$(DESIGN).spef \
	RTL_SOURCES="$(ECO_RTL_SOURCES_COPY)" BENCH_SOURCES="$(ECO_BENCH_SOURCES_COPY)"

.PHONY: checks-eco check-celllist-eco equivalence-eco check-power-against test-check-power-against
checks-eco: $(ECO_SIGNOFF_DESIGN)
	@mkdir -p $(ECO_CHECKS)
	@echo "checks-eco: $(ECO_NETLIST), $(ECO_FINAL_VIEWS), RTL and top bench of $(ECO_SRC)"
	$(MAKE) --no-print-directory -k -o $(ECO_FINAL_VIEWS)/$(DESIGN).lef $(ECO_CHECK_TARGETS) $(eco_check_variables); status=$$?; \
	$(MAKE) --no-print-directory -k check-celllist-eco check-power-against check-against-release equivalence-eco || status=1; \
	exit $$status

# Timing by corner and mode, IR drop by rail and the DRC markers of the ECO's
# whole sign-off run against release 1.1's, both written by make signoff
RELEASE_SIGNOFF_OUT ?= build/signoff_full
.PHONY: check-against-release test-check-against-release
check-against-release:
	python3 eco/against_release.py --base $(RELEASE_SIGNOFF_OUT) --eco $(ECO_SIGNOFF_OUT)

# a copy of route 9's figures with hold 3 ps lower, the VSS drop 0.06 points
# higher and one DRC marker more
test-check-against-release:
	@mkdir -p $(ECO_CHECKS)/faults
	$(call expect_failure,python3 eco/against_release.py --base eco/cases/against_release/base --eco eco/cases/against_release/eco \
		> $(ECO_CHECKS)/faults/against_release.log 2>&1,$(ECO_CHECKS)/faults/against_release.log,'hold func FF: +7.6 -> +4.6 ps (-3.0)' 'IR VSS: 2.2096 -> 2.2696% (+0.0600 points)' 'DRC marker that release 1.1 lacks: V4.M5.AUX.2' 'against_release: FAIL')

# Idle and full-load standard-cell power of the ECO layout within 1% of
# release 1.1's, from the logs of the two power checks
RELEASE_POWER_LOG := $(CHECKS)/power/power.log
ECO_POWER_LOG := $(ECO_CHECKS)/power/power.log
check-power-against:
	@$(call need,$(RELEASE_POWER_LOG) $(ECO_POWER_LOG))
	python3 eco/power_against.py --base $(RELEASE_POWER_LOG) --eco $(ECO_POWER_LOG) --tolerance-pct 1

# route 9's windows against a copy with the idle figure 2% higher
test-check-power-against:
	@mkdir -p $(ECO_CHECKS)/faults
	$(call expect_failure,python3 eco/power_against.py --base eco/cases/power_against/base.log --eco eco/cases/power_against/idle_high.log \
		> $(ECO_CHECKS)/faults/power_against.log 2>&1,$(ECO_CHECKS)/faults/power_against.log,'idle standard cells 0.776 -> 0.792 mW (+2.06%)' 'within 1%: FAIL' 'power_against: FAIL')

# off-list instances in the ECO netlist, hold, tree and ECO cells included
check-celllist-eco: $(ALLOWED_LIST)
	@$(call need,$(ECO_NETLIST))
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(ECO_NETLIST) $(MACROS)

# The ECO netlist proved equal to the patched RTL, with test_mode held at 0
# as for release 1.1's final netlist, guided by the stages of the patched
# copy's synthesis.
equivalence-eco: $(ECO_SIGNOFF_DESIGN)
	@$(call need,$(ECO_NETLIST) $(ECO_SYNTH_FOLDER)/stages/hints.lec)
	@echo "equivalence: read $(ECO_NETLIST) $(ECO_RTL_SOURCES_COPY)"
	$(call equivalence,$(DESIGN),$(ECO_RTL_SOURCES_COPY),$(ECO_NETLIST),$(ECO_SYNTH_FOLDER)/stages,$(CHECK_LIBS),$(ECO_CHECKS)/equivalence)

equivalence-eco: private EQUIVALENCE_CONSTANTS += test_mode=0
