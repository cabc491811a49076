DESIGN := foulard_dmm
BUILD := build/flow
BLOCK_DIR := flow/$(DESIGN)
export BLOCK_DIR

include tools/tools.mk

RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64

CELLLIST := $(BUILD)/celllist
# the restricted cell list is the statement of work's three rules alone; the
# flow's do-not-use list adds the project's own cells, each with its reason
PROJECT_DONT_USE := $(BLOCK_DIR)/do_not_use.tsv
export DONT_USE_LIST := $(CELLLIST)/dont_use.txt
ALLOWED_LIST := $(CELLLIST)/restricted.txt

SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
GROUTE := $(BUILD)/groute
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
EARLY := $(BUILD)/early

SYNTH_NETLIST := $(SYNTH)/$(DESIGN).v
FLOORPLAN_DB := $(FLOORPLAN)/$(DESIGN).odb
PLACE_DB := $(PLACE)/$(DESIGN).odb
PLACE_DEF := $(PLACE)/$(DESIGN).def
CTS_DB := $(CTS)/$(DESIGN).odb
GROUTE_DB := $(GROUTE)/$(DESIGN).odb
ROUTE_DB := $(ROUTE)/$(DESIGN).odb
ECO_DB := $(ECO)/$(DESIGN).odb
FINAL_DB := $(FINAL)/$(DESIGN).odb
FINAL_DEF := $(FINAL)/$(DESIGN).def
FINAL_GDS := $(FINAL)/$(DESIGN).gds

# views for the GDS: the platform's technology, the three flavours' cells and
# the macros; the kit's macros have no layout
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
EMPTY_MASTERS := fakeram_.*|fakeregfile_.*

# the views' constraints bear on no stage of the flow
CONSTRAINTS := $(filter-out constraints/views.sdc,$(sort $(wildcard constraints/*.sdc)))
BLOCK_SCRIPTS := $(sort $(wildcard $(BLOCK_DIR)/*.tcl))
PLATFORM_VIEWS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/* $(PLATFORM_DIR)/lef/*))

.PHONY: all celllist synth floorplan place cts groute route eco final gds views layout-picture signoff check-celllist check-celllist-final test-check-celllist early pictures clean FORCE
all: place check-celllist

# Each stage depends on a file that holds the hashes of its inputs. The file is
# rewritten only when a hash changes, so a checkout laid anew with build/ kept
# reruns nothing, and a changed input reruns its stage and those after it.
define input_hashes
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# restricted cell list
celllist: $(ALLOWED_LIST)

$(CELLLIST)/inputs.sha256: FORCE
	$(call input_hashes,flow/celllist.py $(PROJECT_DONT_USE),$(PLATFORM_DIR) $(shell stat -c '%n %s' $(PLATFORM_VIEWS) | sha256sum))

$(ALLOWED_LIST) $(DONT_USE_LIST) &: $(CELLLIST)/inputs.sha256
	python3 flow/celllist.py $(PLATFORM_DIR) $(CELLLIST) $(PROJECT_DONT_USE) > $(CELLLIST)/decisions.log
	tail -n 1 $(CELLLIST)/decisions.log

# synthesis at the slow corner on the restricted list
synth: $(SYNTH_NETLIST)

$(SYNTH)/inputs.sha256: $(DONT_USE_LIST) FORCE
	$(call input_hashes,$(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(BLOCK_DIR)/setup.tcl $(DONT_USE_LIST) flow/units.tcl flow/synth_report.tcl,$(SYNTHESIS_VERSION) $(LAYOUT_VERSION) $(RTL_SOURCES))

$(SYNTH_NETLIST): $(SYNTH)/inputs.sha256
	printf '%s\n' $(RTL_SOURCES) > $(SYNTH)/sources.txt
	$(call synthesis,$(SYNTH),$(SYNTH)/sources.txt,constraints/flow.sdc) || { tail -n 30 $(SYNTH)/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH)/synthesis.log
	NETLIST=$@ OUT_DIR=$(SYNTH) $(call layout,flow/synth_report.tcl,$(SYNTH)/report.log)
	cat $(SYNTH)/units.txt

# floorplan: outline, macros, pins, taps, grid and scan flops
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call input_hashes,$(SYNTH_NETLIST) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/bump_power.tcl flow/checks.tcl,$(LAYOUT_VERSION))

$(FLOORPLAN_DB): $(FLOORPLAN)/inputs.sha256
	NETLIST=$(SYNTH_NETLIST) SDC=constraints/flow.sdc OUT_DIR=$(FLOORPLAN) $(call layout,flow/floorplan.tcl,$(FLOORPLAN)/floorplan.log) || { tail -n 30 $(FLOORPLAN)/floorplan.log; exit 1; }
	! $(call layout_faults,$(FLOORPLAN)/floorplan.log)
	grep -E '^(checks|scan):' $(FLOORPLAN)/floorplan.log

# global placement with the chains stitched, and its timing
place: $(PLACE_DB)

$(PLACE)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call input_hashes,$(FLOORPLAN_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/place.tcl flow/libraries.tcl flow/scan_stitch.tcl flow/power_sources.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION))

$(PLACE_DB): $(PLACE)/inputs.sha256
	IN_DB=$(FLOORPLAN_DB) SDC=constraints/flow.sdc OUT_DIR=$(PLACE) $(call layout,flow/place.tcl,$(PLACE)/place.log) || { tail -n 30 $(PLACE)/place.log; exit 1; }
	! $(call layout_faults,$(PLACE)/place.log)
	grep -E '^(checks|scan):' $(PLACE)/place.log
	head -n 2 $(PLACE)/timing.txt
	cat $(PLACE)/units.txt
	sed -n '/^sources\./,/^\]/p' signoff/$(DESIGN).toml | cmp -s - $(PLACE)/power_sources.toml \
		|| { echo "place: the IR feed points in signoff/$(DESIGN).toml differ from $(PLACE)/power_sources.toml"; exit 1; }

# clock tree, hung macros, and timing repair at the slow and fast corners
cts: $(CTS_DB)

$(CTS)/inputs.sha256: $(PLACE_DB) FORCE
	$(call input_hashes,$(PLACE_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/cts.tcl flow/libraries.tcl flow/macro_clock_hang.tcl flow/scan_restitch.tcl flow/clock_report.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION))

$(CTS_DB): $(CTS)/inputs.sha256
	IN_DB=$(PLACE_DB) SDC=constraints/flow.sdc OUT_DIR=$(CTS) $(call layout,flow/cts.tcl,$(CTS)/cts.log) || { tail -n 30 $(CTS)/cts.log; exit 1; }
	! $(call layout_faults,$(CTS)/cts.log)
	grep -E '^(macro clocks|scan restitch|hold|checks):' $(CTS)/cts.log
	cat $(CTS)/clock_tree.txt
	head -n 4 $(CTS)/timing.txt

# global routes, and repair on their parasitics
groute: $(GROUTE_DB)

$(GROUTE)/inputs.sha256: $(CTS_DB) FORCE
	$(call input_hashes,$(CTS_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/groute.tcl flow/libraries.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION))

$(GROUTE_DB): $(GROUTE)/inputs.sha256
	IN_DB=$(CTS_DB) SDC=constraints/flow.sdc OUT_DIR=$(GROUTE) $(call layout,flow/groute.tcl,$(GROUTE)/groute.log) || { tail -n 30 $(GROUTE)/groute.log; exit 1; }
	! $(call layout_faults,$(GROUTE)/groute.log)
	grep -E '^\[INFO GRT-(9011|0018)\]|^Total |^(hold|checks):' $(GROUTE)/groute.log
	cat $(GROUTE)/before_repair.txt
	head -n 4 $(GROUTE)/timing.txt

# detailed routes, antennas and wiring, and timing on extracted parasitics
route: $(ROUTE_DB)

$(ROUTE)/inputs.sha256: $(GROUTE_DB) FORCE
	$(call input_hashes,$(GROUTE_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/route.tcl flow/libraries.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION))

$(ROUTE_DB): $(ROUTE)/inputs.sha256
	IN_DB=$(GROUTE_DB) SDC=constraints/flow.sdc OUT_DIR=$(ROUTE) $(call layout,flow/route.tcl,$(ROUTE)/route.log) || { tail -n 30 $(ROUTE)/route.log; exit 1; }
	! $(call layout_faults,$(ROUTE)/route.log)
	grep -E '^(route|checks):' $(ROUTE)/route.log
	head -n 4 $(ROUTE)/timing.txt

# last repairs on the routed layout
eco: $(ECO_DB)

$(ECO)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call input_hashes,$(ROUTE_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/eco.tcl flow/libraries.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION))

$(ECO_DB): $(ECO)/inputs.sha256
	IN_DB=$(ROUTE_DB) SDC=constraints/flow.sdc OUT_DIR=$(ECO) $(call layout,flow/eco.tcl,$(ECO)/eco.log) || { tail -n 30 $(ECO)/eco.log; exit 1; }
	! $(call layout_faults,$(ECO)/eco.log)
	grep -E '^(eco|hold|checks):' $(ECO)/eco.log
	cat $(ECO)/before_eco.txt
	head -n 4 $(ECO)/timing.txt

# fill, and the final database, DEF and netlist
final: $(FINAL_DB)

$(FINAL)/inputs.sha256: $(ECO_DB) FORCE
	$(call input_hashes,$(ECO_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/final.tcl flow/libraries.tcl flow/clock_report.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION))

$(FINAL_DB) $(FINAL_DEF) &: $(FINAL)/inputs.sha256
	IN_DB=$(ECO_DB) SDC=constraints/flow.sdc OUT_DIR=$(FINAL) $(call layout,flow/final.tcl,$(FINAL)/final.log) || { tail -n 30 $(FINAL)/final.log; exit 1; }
	! $(call layout_faults,$(FINAL)/final.log)
	grep -E '^(final|hold|checks):' $(FINAL)/final.log
	cat $(FINAL)/clock_tree.txt
	head -n 4 $(FINAL)/timing.txt

# GDS with the platform's layer map
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/stream.py
	$(call stream,$(LAYER_MAP),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(CELL_GDS),$(FINAL_DEF),$(DESIGN),$(EMPTY_MASTERS),$@) || { tail -n 20 $@.log; rm -f $@; exit 1; }
	grep '^stream:' $@.log

# hand-off views for the cluster: abstract, timing model at each corner,
# parasitics, constraints, netlist and GDS
VIEW_CORNERS := slow typical fast
views: $(VIEWS)/$(DESIGN).lef

$(VIEWS)/$(DESIGN).lef: $(FINAL_DB) $(FINAL_GDS) flow/views.tcl flow/libraries.tcl constraints/views.sdc $(CONSTRAINTS)
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner IN_DB=$(FINAL_DB) SDC=constraints/views.sdc OUT_DIR=$(VIEWS) $(call layout,flow/views.tcl,$(VIEWS)/views_$$corner.log) \
			|| { tail -n 20 $(VIEWS)/views_$$corner.log; exit 1; }; \
		! $(call layout_faults,$(VIEWS)/views_$$corner.log) || exit 1; \
	done
	cp $(FINAL)/$(DESIGN).v $(FINAL_GDS) $(VIEWS)/
	ls $(VIEWS)

# the layout picture of the run records
layout-picture: runs/layout.png

runs/layout.png: $(FINAL_DEF) flow/picture.tcl
	IMAGE_WIDTH=640 $(call picture,$(FINAL_DEF),$(FINAL)/layout.png)
	cp $(FINAL)/layout.png $@

# off-list instances in every netlist the flow writes
check-celllist: $(ALLOWED_LIST) $(SYNTH_NETLIST) $(PLACE_DB)
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(SYNTH_NETLIST) $(MACROS)
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(PLACE)/$(DESIGN).v $(MACROS)

# Every level from the checkout to the GDS and the views, the project's own
# checks, and one whole sign-off (about 20 minutes and 36 GB: run it alone).
SIGNOFF_OUT := build/signoff_full
signoff: gds views check-celllist-final checks
	signoff run signoff/$(DESIGN).toml -j 4 --out $(SIGNOFF_OUT) > $(BUILD)/signoff.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(BUILD)/signoff.log; exit $$status

# off-list instances in the final netlist, hold, tree and ECO cells included
check-celllist-final: $(ALLOWED_LIST) $(FINAL_DB)
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(FINAL)/$(DESIGN).v $(MACROS)

# the check must fail on a netlist with off-list cells planted in it
test-check-celllist: $(ALLOWED_LIST)
	python3 flow/check_celllist.py $(ALLOWED_LIST) tests/cases/celllist_offlist.v > $(CELLLIST)/planted.log; \
	status=$$?; cat $(CELLLIST)/planted.log; \
	if [ $$status -ne 1 ] || ! grep -q 'AOI211xp5_ASAP7_75t_L' $(CELLLIST)/planted.log || ! grep -q 'DFFHQNx1_ASAP7_75t_SL' $(CELLLIST)/planted.log; then \
		echo "test-check-celllist: FAIL, the planted off-list cells were not reported"; exit 1; fi; \
	echo "test-check-celllist: PASS, the check failed on the planted netlist as it must"

# constraints and taps in every mode and corner, before routing
early: $(PLACE_DB)
	signoff run signoff/$(DESIGN).toml -j 4 --early $(PLACE_DEF) --out $(EARLY) > $(BUILD)/early.log 2>&1; \
	status=$$?; tail -n 40 $(BUILD)/early.log; exit $$status

pictures: $(PLACE_DB)
	$(call picture,$(FLOORPLAN)/$(DESIGN).def,$(FLOORPLAN)/floorplan.png)
	$(call picture,$(PLACE_DEF),$(PLACE)/place.png)

# Every figure of the integration notes, from the final database with the
# views' parasitics (one corner a session), the views, the routed netlist and
# the sign-off report of the same DEF. A figure that cannot be had fails.
INTEGRATION := $(BUILD)/integration
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
FLOW_INPUTS := rtl constraints flow tools/synth.tcl design.json
.PHONY: integration-figures
integration-figures: $(FINAL_DB) $(VIEWS)/$(DESIGN).lef $(ALLOWED_LIST)
	@mkdir -p $(INTEGRATION)
	@echo "integration-figures: $(FINAL) of $$(date -u -r $(FINAL_DB) '+%F %H:%M UTC'), checkout $$(git log -1 --format=%h)"
	@git status --porcelain -- $(FLOW_INPUTS) | sed 's/^/integration-figures: not committed: /'
	for corner in $(VIEW_CORNERS); do \
		figures=clocks; [ $$corner = slow ] && figures="layout clocks"; \
		FIGURES="$$figures" CORNER=$$corner IN_DB=$(FINAL_DB) SPEF=$(VIEWS)/$(DESIGN).spef \
			$(call layout,scripts/integration_figures.tcl,$(INTEGRATION)/$$corner.log) || { tail -n 20 $(INTEGRATION)/$$corner.log; exit 1; }; \
		! $(call layout_faults,$(INTEGRATION)/$$corner.log) || exit 1; \
		grep -E '^(integration|outline|pins|power|bumps|scan|clocks):' $(INTEGRATION)/$$corner.log; \
	done
	tail -n 1 $(CELLLIST)/decisions.log
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(FINAL)/$(DESIGN).v $(MACROS)
	python3 scripts/integration_figures.py --views $(VIEWS) --def $(FINAL_DEF) --netlist $(FINAL)/$(DESIGN).v \
		--signoff $(SIGNOFF_REPORT) --dont-use $(DONT_USE_LIST)

clean:
	rm -rf $(CELLLIST) $(SYNTH) $(FLOORPLAN) $(PLACE) $(CTS) $(GROUTE) $(ROUTE) $(ECO) $(FINAL) $(VIEWS) $(EARLY)

FORCE:

.DELETE_ON_ERROR:

# Checks of the targets that sign-off does not measure. Each check has a
# test-* target that plants a fault and passes only when the check fails on it.
include tools/checks.mk
CHECKS := build/checks
CHECK_NETLIST ?= $(PLACE)/$(DESIGN).v
CHECK_LIBS := $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CELL_MODELS := $(CHECKS)/sim/cells.v
GATE_MODELS := $(CELL_MODELS) $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard rtl/models/*.sv))
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# expect_failure COMMAND LOG PATTERNS: the command, which writes the log,
# exits non-zero and the log holds every pattern
define expect_failure
	@mkdir -p $(dir $(2))
	$(1); status=$$?; cat $(2); \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the check passed on the planted fault"; exit 1; fi; \
	for pattern in $(3); do \
		grep -qF -- "$$pattern" $(2) || { echo "$@: FAIL, the log does not report '$$pattern'"; exit 1; }; \
	done; \
	echo "$@: PASS, the check failed on the planted fault as it must"
endef

# passed LOG LINES VERDICT: shows the log's result lines; the last command
# exited 0 and the log holds the verdict
passed = status=$$?; grep -E -- '$(2)' $(1) || tail -n 20 $(1); [ $$status -eq 0 ] && grep -qE -- '$(3)' $(1)

.PHONY: checks check-floorplan test-check-floorplan check-slvt test-check-slvt check-gating test-check-gating \
	check-clocks test-check-clocks check-power test-check-power check-scan test-check-scan \
	check-reset-x test-check-reset-x equivalence test-equivalence

checks: check-floorplan check-slvt check-gating check-clocks check-power check-scan check-reset-x equivalence

# floorplan and scan targets on the placed design and the flow's settings
check-floorplan: $(PLACE_DB)
	@mkdir -p $(CHECKS)
	IN_DB=$(PLACE_DB) $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/floorplan.log); \
	$(call passed,$(CHECKS)/floorplan.log,^(floorplan|check_floorplan):,^check_floorplan: PASS)

test-check-floorplan: $(PLACE_DB)
	@mkdir -p $(CHECKS)/faults
	IN_DB=$(PLACE_DB) OUT_DB=$(CHECKS)/faults/floorplan.odb $(call layout,tests/cases/floorplan_faults.tcl,$(CHECKS)/faults/floorplan_plant.log) \
		|| { tail -n 20 $(CHECKS)/faults/floorplan_plant.log; exit 1; }
	$(call expect_failure,IN_DB=$(CHECKS)/faults/floorplan.odb $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/faults/floorplan.log),$(CHECKS)/faults/floorplan.log,\
		'utilization  FAIL 44.' 'outline      FAIL' 'keep-outs    FAIL' 'vtx_valid (east/M4, expected west)' \
		'u_vstore_a.u_ram pins west' "chain 3 starts at 'scan_in[4]'" 'signal levels 2 to 9')

# SLVT share of the standard cells
check-slvt: $(CHECK_NETLIST)
	python3 scripts/slvt_share.py $(CHECK_NETLIST)

test-check-slvt:
	$(call expect_failure,python3 scripts/slvt_share.py tests/cases/slvt_heavy.v > $(CHECKS)/faults/slvt.log 2>&1,$(CHECKS)/faults/slvt.log,'60.0% SLVT of 5')

# flops behind clock gates
check-gating: $(CHECK_NETLIST)
	python3 scripts/gated_share.py $(CHECK_NETLIST)

test-check-gating:
	$(call expect_failure,python3 scripts/gated_share.py tests/cases/gating_sparse.v > $(CHECKS)/faults/gating.log 2>&1,$(CHECKS)/faults/gating.log,\
		'25.0% of 4 flops' 'enable tied high')

# Skew, insertion delay and port-register spread at SS and FF, on the newest
# database of the flow unless CLOCK_DB names one; a database without a clock
# tree fails.
CLOCK_DB ?= $(firstword $(shell ls -t $(BUILD)/*/$(DESIGN).odb 2>/dev/null))
check-clocks:
	@mkdir -p $(CHECKS)
	@test -n "$(CLOCK_DB)" || { echo "check-clocks: FAIL, no database under $(BUILD)"; exit 1; }
	@echo "check-clocks: $(CLOCK_DB)"
	status=0; for corner in slow fast; do \
		CORNER=$$corner IN_DB=$(CLOCK_DB) OUT=$(CHECKS)/clocks_$$corner.tsv \
			$(call layout,scripts/clock_report.tcl,$(CHECKS)/clocks_$$corner.log) || status=1; \
		grep -E '^(clocks|clock_report):' $(CHECKS)/clocks_$$corner.log || { tail -n 20 $(CHECKS)/clocks_$$corner.log; status=1; }; \
		grep -q "^clock_report: $$corner PASS" $(CHECKS)/clocks_$$corner.log || status=1; \
	done; exit $$status

# the placed design has ideal clocks
test-check-clocks: $(PLACE_DB)
	$(call expect_failure,CORNER=slow IN_DB=$(PLACE_DB) OUT=$(CHECKS)/faults/clocks.tsv $(call layout,scripts/clock_report.tcl,$(CHECKS)/faults/clocks.log),\
		$(CHECKS)/faults/clocks.log,'no clock tree built: 0 buffers on clk' 'no clock tree built: 0 buffers on pclk')

$(CELL_MODELS): $(CHECK_LIBS)
	@mkdir -p $(@D)
	$(call cell_models,$(filter %.lib %.lib.gz,$(CHECK_LIBS)),$@) || { tail -n 5 $@.log; exit 1; }

# Idle over full-load standard-cell power: the workload runs on a netlist and
# prints its windows; each window is dumped in a run of its own and its power
# reported at the typical corner. POWER_DESIGN may be the layout database of
# the simulated netlist, for wires estimated from the placement.
POWER_NETLIST ?= $(SYNTH_NETLIST)
POWER_DESIGN ?= $(POWER_NETLIST)
POWER := $(CHECKS)/power
check-power: $(POWER_NETLIST) $(CELL_MODELS)
	@mkdir -p $(POWER)
	printf '%s\n' $(GATE_MODELS) $(POWER_NETLIST) $(BENCH_SOURCES) tb/power_dump.sv > $(POWER)/files.f
	$(call simulate,$(POWER)/files.f,foulard_dmm_tb,$(POWER)/workload.log,+test=workload); \
	$(call passed,$(POWER)/workload.log,^(FIGURE|BENCH),^BENCH PASS)
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(POWER)/workload.log; }; \
	load_start=$$(figure load_start_ns); load_end=$$(figure load_end_ns); \
	idle_start=$$(figure idle_start_ns); idle_end=$$(figure idle_end_ns); \
	if [ -z "$$load_start" ] || [ -z "$$load_end" ] || [ -z "$$idle_start" ] || [ -z "$$idle_end" ]; then \
		echo "check-power: FAIL, the workload printed no window figures"; exit 1; fi; \
	$(call simulate,$(POWER)/files.f,foulard_dmm_tb power_dump,$(POWER)/load_dump.log,\
		+test=workload +dump_file=$(POWER)/load.vcd +dump_from_ns=$$load_start +dump_to_ns=$$load_end) || exit 1; \
	$(call simulate,$(POWER)/files.f,foulard_dmm_tb power_dump,$(POWER)/idle_dump.log,\
		+test=workload +dump_file=$(POWER)/idle.vcd +dump_from_ns=$$idle_start +dump_to_ns=$$idle_end) || exit 1; \
	POWER_DESIGN=$(POWER_DESIGN) SCOPE=foulard_dmm_tb/dut LOAD_VCD=$(POWER)/load.vcd IDLE_VCD=$(POWER)/idle.vcd \
		LOAD_WINDOW="$$load_start $$load_end" IDLE_WINDOW="$$idle_start $$idle_end" \
		$(call layout,scripts/power_windows.tcl,$(POWER)/power.log); \
	$(call passed,$(POWER)/power.log,^power:,^power: idle over .*: PASS$$)

test-check-power:
	$(call expect_failure,POWER_DESIGN=tests/cases/power_busy_idle/netlist.v POWER_TOP=power_case \
		POWER_SDC=tests/cases/power_busy_idle/clock.sdc SCOPE=power_case_tb/dut \
		LOAD_VCD=tests/cases/power_busy_idle/busy.vcd IDLE_VCD=tests/cases/power_busy_idle/busy.vcd \
		LOAD_WINDOW="0 10" IDLE_WINDOW="0 10" $(call layout,scripts/power_windows.tcl,$(CHECKS)/faults/power.log),\
		$(CHECKS)/faults/power.log,'standard-cell power 100.0%')

# scan flush through every chain of the stitched netlist, in shift mode
SCAN_NETLIST ?= $(PLACE)/$(DESIGN).v
check-scan: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/sim
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(CHECKS)/sim/chains.txt
	printf '%s\n' $(GATE_MODELS) $(SCAN_NETLIST) tb/scan_flush_tb.sv | cat - $(CHECKS)/sim/chains.txt > $(CHECKS)/sim/scan.f
	$(call simulate,$(CHECKS)/sim/scan.f,scan_flush_tb,$(CHECKS)/sim/scan.log); \
	$(call passed,$(CHECKS)/sim/scan.log,^scan:,^scan: PASS)

# chain 5 of the stand-in breaks in shift mode
test-check-scan: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/faults
	python3 scripts/scan_chains.py tests/cases/scan_broken_chain.v $(CHECKS)/faults/chains.txt
	printf '%s\n' $(CELL_MODELS) tests/cases/scan_broken_chain.v tb/scan_flush_tb.sv | cat - $(CHECKS)/faults/chains.txt > $(CHECKS)/faults/scan.f
	$(call expect_failure,$(call simulate,$(CHECKS)/faults/scan.f,scan_flush_tb,$(CHECKS)/faults/scan.log),$(CHECKS)/faults/scan.log,\
		'scan: chain 5' '15 of 16 chains' 'scan: FAIL')

# no control output unknown after reset, on the RTL and the synthesized netlist
check-reset-x: $(SYNTH_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/sim
	printf '%s\n' $(RTL_SOURCES) $(sort $(wildcard rtl/models/*.sv)) $(sort $(wildcard tb/cells/*.sv)) tb/reset_x_tb.sv > $(CHECKS)/sim/reset_x_rtl.f
	$(call simulate,$(CHECKS)/sim/reset_x_rtl.f,reset_x_tb,$(CHECKS)/sim/reset_x_rtl.log); \
	$(call passed,$(CHECKS)/sim/reset_x_rtl.log,^reset_x:,^reset_x: PASS)
	printf '%s\n' $(GATE_MODELS) $(SYNTH_NETLIST) tb/reset_x_tb.sv > $(CHECKS)/sim/reset_x_netlist.f
	$(call simulate,$(CHECKS)/sim/reset_x_netlist.f,reset_x_tb,$(CHECKS)/sim/reset_x_netlist.log); \
	$(call passed,$(CHECKS)/sim/reset_x_netlist.log,^reset_x:,^reset_x: PASS)

test-check-reset-x:
	@mkdir -p $(CHECKS)/faults
	printf '%s\n' tests/cases/reset_x_unreset.sv tb/reset_x_tb.sv > $(CHECKS)/faults/reset_x.f
	$(call expect_failure,$(call simulate,$(CHECKS)/faults/reset_x.f,reset_x_tb,$(CHECKS)/faults/reset_x.log),$(CHECKS)/faults/reset_x.log,\
		'vtx_ready is x' 'reset_x: FAIL')

# the placed netlist proved equal to the RTL, in shift-free functional use
EQUIVALENCE_CLOCKS := clk pclk
EQUIVALENCE_RESETS := rst_n=0 presetn=0
EQUIVALENCE_CONSTANTS := scan_en=0
EQUIVALENCE_REMOVED := scan_out
EQUIVALENCE_NETLIST ?= $(PLACE)/$(DESIGN).v
equivalence: $(EQUIVALENCE_NETLIST)
	$(call equivalence,$(DESIGN),$(RTL_SOURCES),$(EQUIVALENCE_NETLIST),$(SYNTH)/stages,$(CHECK_LIBS),$(CHECKS)/equivalence)

# the proof must fail on a copy of the netlist with one gate changed
test-equivalence: $(EQUIVALENCE_NETLIST)
	@mkdir -p $(CHECKS)/faults
	sed -f tests/cases/equivalence_fault.sed $(EQUIVALENCE_NETLIST) > $(CHECKS)/faults/equivalence_fault.v
	! cmp -s $(EQUIVALENCE_NETLIST) $(CHECKS)/faults/equivalence_fault.v
	$(call expect_failure,$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(CHECKS)/faults/equivalence_fault.v \
		CHECKS=$(CHECKS)/faults > $(CHECKS)/faults/equivalence.log 2>&1,$(CHECKS)/faults/equivalence.log,'Verdict: NOT-EQUIVALENT (exit 1)')

# The test command of every landing. Each step runs with its log in build/ci;
# a step after a failed placement is not run and counts as failed.
CI := build/ci
CI_STEPS := function place check-floorplan test-check-floorplan check-celllist test-check-celllist equivalence early
.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI); passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if [ $$placed = no ] && [ $$step != test-check-celllist ]; then \
			result="FAIL, not run because place failed"; \
		elif $(MAKE) -s --no-print-directory ci-$$step > $(CI)/$$step.log 2>&1; then \
			result=PASS; \
		else \
			result=FAIL; \
		fi; \
		echo "ci: $$step $$result in $$(($$(date +%s) - start)) s, log $(CI)/$$step.log"; \
		case $$result in \
			PASS) passed=$$((passed + 1)); tail -n 3 $(CI)/$$step.log | sed 's/^/    /' ;; \
			*) failed=$$((failed + 1)); [ -f $(CI)/$$step.log ] && tail -n 25 $(CI)/$$step.log | sed 's/^/    /' ;; \
		esac; \
		if [ $$step = place ] && [ "$$result" != PASS ]; then placed=no; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ci-function:
	signoff run signoff/$(DESIGN).toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/function

ci-place: place

ci-check-floorplan: check-floorplan

ci-test-check-floorplan: test-check-floorplan

ci-check-celllist: check-celllist

ci-test-check-celllist: test-check-celllist

ci-equivalence: equivalence

ci-early: $(PLACE_DB)
	signoff run signoff/$(DESIGN).toml -j 2 --early $(PLACE_DEF) --out $(CI)/early
