DESIGN := foulard_dmm

# The flow builds release 2.0's 1 GHz grade, whose layout the 900 MHz bin
# signs off too. The two-lane derivative (DESIGN_FILE of foulard_dmm_2l) has
# block files and a build folder of its own, so that building one design never
# overwrites the other's databases. Both keep the cell name foulard_dmm.
DESIGN_FILE ?= designs/foulard_dmm_1ghz.json
CONFIG_NAME := $(basename $(notdir $(DESIGN_FILE)))
build_root = $(if $(filter foulard_dmm_2l,$(1)),build/foulard_dmm_2l,build)
BUILD_ROOT := $(call build_root,$(CONFIG_NAME))
ifeq ($(CONFIG_NAME),foulard_dmm_2l)
BLOCK := foulard_dmm_2l
else
BLOCK := $(DESIGN)
endif
BUILD := $(BUILD_ROOT)/flow
BLOCK_DIR := flow/$(BLOCK)
export BLOCK_DIR

include tools/tools.mk

design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("$(1)") or []))')
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
export CLK_PERIOD := $(shell python3 -c 'print(round(1000 * $(PERIOD_NS)))')
RTL_SOURCES ?= $(call design_field,files)
# defines of the RTL (the derivative's lane count), for synthesis, the proofs
# and every simulation of the RTL
RTL_DEFINES := $(call design_field,defines)
# the same defines as the simulators take them, on a command line or in a file list
RTL_DEFINE_ARGS := $(addprefix +define+,$(RTL_DEFINES))
# the sign-off configuration that names the design file, and so the period, in use
SIGNOFF_CONFIG := signoff/$(CONFIG_NAME).toml
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64

CELLLIST := $(BUILD)/celllist
# the restricted cell list is the statement of work's three rules alone; the
# flow's do-not-use list adds the project's own cells, each with its reason
PROJECT_DONT_USE := flow/$(DESIGN)/do_not_use.tsv
export DONT_USE_LIST := $(CELLLIST)/dont_use.txt
ALLOWED_LIST := $(CELLLIST)/restricted.txt

SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
GROUTE := $(BUILD)/groute
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
LEAKAGE := $(BUILD)/leakage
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
LEAKAGE_DB := $(LEAKAGE)/$(DESIGN).odb
FINAL_DB := $(FINAL)/$(DESIGN).odb
FINAL_DEF := $(FINAL)/$(DESIGN).def
FINAL_GDS := $(FINAL)/$(DESIGN).gds
# The floorplan places the spare cells and lists them; every later stage
# compares its database with the list, and from placement on, when the spare
# flops have their clocks, checks those too.
SPARE_TABLE := $(FLOORPLAN)/spares.tsv
SPARE_SCRIPTS := flow/spare_check.tcl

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
# the derivative's block files source release 2.0's
BLOCK_SCRIPTS := $(sort $(wildcard flow/$(DESIGN)/*.tcl $(BLOCK_DIR)/*.tcl))
PLATFORM_VIEWS := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/* $(PLATFORM_DIR)/lef/*))

.PHONY: all celllist synth floorplan place cts groute route eco leakage final gds views layout-picture signoff check-celllist check-celllist-final test-check-celllist early pictures clean FORCE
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
# Release 2.0 is synthesized at the 900 MHz bin's period. Built for 1.000 ns,
# its netlist placed at 55.2% of the frozen core, over the floorplan window of
# 54 +- 1%; synthesis at 1.000 ns with the placer's own repair turned off
# placed at 54.9% (runs place_2_0_b and place_2_0_c), so the placer's repair
# caused the excess. Synthesis at 1.111 ns gains 0.3 points of starting
# utilization, and costs a tree-stage repair of -157.8 ps that grows the cell
# area by 428 um2 (55.0% at placement, 56.7% after the tree stage). The
# derivative has an outline of its own and is synthesized at its period.
SYNTH_CLK_PERIOD := $(if $(filter foulard_dmm_2l,$(BLOCK)),$(CLK_PERIOD),1111)
synth: $(SYNTH_NETLIST)

$(SYNTH)/inputs.sha256: $(DONT_USE_LIST) FORCE
	$(call input_hashes,$(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(BLOCK_DIR)/setup.tcl $(DONT_USE_LIST) flow/units.tcl flow/synth_report.tcl,$(SYNTHESIS_VERSION) $(LAYOUT_VERSION) CLK_PERIOD=$(CLK_PERIOD) SYNTH_CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(RTL_SOURCES)$(if $(RTL_DEFINES), DEFINES=$(RTL_DEFINES)))

$(SYNTH_NETLIST): $(SYNTH)/inputs.sha256
	printf '%s\n' $(RTL_SOURCES) > $(SYNTH)/sources.txt
	CLK_PERIOD=$(SYNTH_CLK_PERIOD) $(call synthesis,$(SYNTH),$(SYNTH)/sources.txt,constraints/flow.sdc) || { tail -n 30 $(SYNTH)/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH)/synthesis.log
	NETLIST=$@ OUT_DIR=$(SYNTH) $(call layout,flow/synth_report.tcl,$(SYNTH)/report.log)
	cat $(SYNTH)/units.txt

# floorplan: outline, macros, pins, taps, grid and scan flops
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call input_hashes,$(SYNTH_NETLIST) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/spares.tcl $(SPARE_SCRIPTS) flow/bump_power.tcl flow/checks.tcl,$(LAYOUT_VERSION) CLK_PERIOD=$(CLK_PERIOD))

$(FLOORPLAN_DB): $(FLOORPLAN)/inputs.sha256
	NETLIST=$(SYNTH_NETLIST) SDC=constraints/flow.sdc OUT_DIR=$(FLOORPLAN) SPARE_TABLE=$(SPARE_TABLE) SPARE_CLOCKS=0 $(call layout,flow/floorplan.tcl,$(FLOORPLAN)/floorplan.log) || { tail -n 30 $(FLOORPLAN)/floorplan.log; exit 1; }
	! $(call layout_faults,$(FLOORPLAN)/floorplan.log)
	grep -E '^(checks|scan):|^spares: [0-9]+ groups' $(FLOORPLAN)/floorplan.log

# global placement with the chains stitched, and its timing
place: $(PLACE_DB)

$(PLACE)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call input_hashes,$(FLOORPLAN_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) $(SPARE_TABLE) $(SPARE_SCRIPTS) flow/place.tcl flow/libraries.tcl flow/spare_clock.tcl flow/scan_stitch.tcl flow/power_sources.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION) CLK_PERIOD=$(CLK_PERIOD))

$(PLACE_DB): $(PLACE)/inputs.sha256
	IN_DB=$(FLOORPLAN_DB) SDC=constraints/flow.sdc OUT_DIR=$(PLACE) SPARE_TABLE=$(SPARE_TABLE) SPARE_CLOCKS=1 $(call layout,flow/place.tcl,$(PLACE)/place.log) || { tail -n 30 $(PLACE)/place.log; exit 1; }
	! $(call layout_faults,$(PLACE)/place.log)
	grep -E '^(checks|scan):|^spare clocks: [0-9]+ spare' $(PLACE)/place.log
	head -n 2 $(PLACE)/timing.txt
	cat $(PLACE)/units.txt
	sed -n '/^sources\./,/^\]/p' $(SIGNOFF_CONFIG) | cmp -s - $(PLACE)/power_sources.toml \
		|| { echo "place: the IR feed points in $(SIGNOFF_CONFIG) differ from $(PLACE)/power_sources.toml"; exit 1; }

# clock tree, hung macros, and timing repair at the slow and fast corners
cts: $(CTS_DB)

$(CTS)/inputs.sha256: $(PLACE_DB) FORCE
	$(call input_hashes,$(PLACE_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) $(SPARE_TABLE) $(SPARE_SCRIPTS) flow/cts.tcl flow/libraries.tcl flow/macro_clock_hang.tcl flow/scan_restitch.tcl flow/clock_report.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION) CLK_PERIOD=$(CLK_PERIOD))

$(CTS_DB): $(CTS)/inputs.sha256
	IN_DB=$(PLACE_DB) SDC=constraints/flow.sdc OUT_DIR=$(CTS) SPARE_TABLE=$(SPARE_TABLE) SPARE_CLOCKS=1 $(call layout,flow/cts.tcl,$(CTS)/cts.log) || { tail -n 30 $(CTS)/cts.log; exit 1; }
	! $(call layout_faults,$(CTS)/cts.log)
	grep -E '^(macro clocks|scan restitch|hold|checks):' $(CTS)/cts.log
	cat $(CTS)/clock_tree.txt
	head -n 4 $(CTS)/timing.txt

# global routes, and repair on their parasitics
groute: $(GROUTE_DB)

$(GROUTE)/inputs.sha256: $(CTS_DB) FORCE
	$(call input_hashes,$(CTS_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) $(SPARE_TABLE) $(SPARE_SCRIPTS) flow/groute.tcl tools/hold_repair.tcl flow/libraries.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION) CLK_PERIOD=$(CLK_PERIOD))

$(GROUTE_DB): $(GROUTE)/inputs.sha256
	IN_DB=$(CTS_DB) SDC=constraints/flow.sdc OUT_DIR=$(GROUTE) SPARE_TABLE=$(SPARE_TABLE) SPARE_CLOCKS=1 $(call layout,flow/groute.tcl,$(GROUTE)/groute.log) || { tail -n 30 $(GROUTE)/groute.log; exit 1; }
	! $(call layout_faults,$(GROUTE)/groute.log)
	grep -E '^\[INFO GRT-(9011|0018)\]|^Total |^(hold|checks):' $(GROUTE)/groute.log
	cat $(GROUTE)/before_repair.txt
	head -n 4 $(GROUTE)/timing.txt

# detailed routes, antennas and wiring, and timing on extracted parasitics
route: $(ROUTE_DB)

$(ROUTE)/inputs.sha256: $(GROUTE_DB) FORCE
	$(call input_hashes,$(GROUTE_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) $(SPARE_TABLE) $(SPARE_SCRIPTS) flow/route.tcl flow/libraries.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION) CLK_PERIOD=$(CLK_PERIOD))

$(ROUTE_DB): $(ROUTE)/inputs.sha256
	IN_DB=$(GROUTE_DB) SDC=constraints/flow.sdc OUT_DIR=$(ROUTE) SPARE_TABLE=$(SPARE_TABLE) SPARE_CLOCKS=1 $(call layout,flow/route.tcl,$(ROUTE)/route.log) || { tail -n 30 $(ROUTE)/route.log; exit 1; }
	! $(call layout_faults,$(ROUTE)/route.log)
	grep -E '^(route|checks):' $(ROUTE)/route.log
	head -n 4 $(ROUTE)/timing.txt

# last repairs on the routed layout
eco: $(ECO_DB)

$(ECO)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call input_hashes,$(ROUTE_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) $(SPARE_TABLE) $(SPARE_SCRIPTS) flow/eco.tcl tools/hold_repair.tcl flow/libraries.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION) CLK_PERIOD=$(CLK_PERIOD))

$(ECO_DB): $(ECO)/inputs.sha256
	IN_DB=$(ROUTE_DB) SDC=constraints/flow.sdc OUT_DIR=$(ECO) SPARE_TABLE=$(SPARE_TABLE) SPARE_CLOCKS=1 $(call layout,flow/eco.tcl,$(ECO)/eco.log) || { tail -n 30 $(ECO)/eco.log; exit 1; }
	! $(call layout_faults,$(ECO)/eco.log)
	grep -E '^(eco|hold|checks):' $(ECO)/eco.log
	cat $(ECO)/before_eco.txt
	head -n 4 $(ECO)/timing.txt

# LVT cells to their RVT twins where slack allows, on the routed layout
leakage: $(LEAKAGE_DB)

$(LEAKAGE)/inputs.sha256: $(ECO_DB) FORCE
	$(call input_hashes,$(ECO_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) $(SPARE_TABLE) $(SPARE_SCRIPTS) flow/leakage.tcl flow/recovery_views.tcl flow/libraries.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION) CLK_PERIOD=$(CLK_PERIOD))

$(LEAKAGE_DB): $(LEAKAGE)/inputs.sha256
	IN_DB=$(ECO_DB) SDC=constraints/flow.sdc OUT_DIR=$(LEAKAGE) SPARE_TABLE=$(SPARE_TABLE) SPARE_CLOCKS=1 $(call layout,flow/leakage.tcl,$(LEAKAGE)/leakage.log) || { tail -n 30 $(LEAKAGE)/leakage.log; exit 1; }
	! $(call layout_faults,$(LEAKAGE)/leakage.log)
	grep -E '^(leakage|checks):' $(LEAKAGE)/leakage.log
	head -n 4 $(LEAKAGE)/timing.txt

# fill, and the final database, DEF and netlist
final: $(FINAL_DB)

$(FINAL)/inputs.sha256: $(LEAKAGE_DB) FORCE
	$(call input_hashes,$(LEAKAGE_DB) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) $(SPARE_TABLE) $(SPARE_SCRIPTS) flow/final.tcl flow/recovery_views.tcl flow/libraries.tcl flow/clock_report.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION) CLK_PERIOD=$(CLK_PERIOD))

$(FINAL_DB) $(FINAL_DEF) &: $(FINAL)/inputs.sha256
	IN_DB=$(LEAKAGE_DB) SDC=constraints/flow.sdc OUT_DIR=$(FINAL) SPARE_TABLE=$(SPARE_TABLE) SPARE_CLOCKS=1 $(call layout,flow/final.tcl,$(FINAL)/final.log) || { tail -n 30 $(FINAL)/final.log; exit 1; }
	! $(call layout_faults,$(FINAL)/final.log)
	grep -E '^(final|hold|checks):' $(FINAL)/final.log
	cat $(FINAL)/clock_tree.txt
	head -n 4 $(FINAL)/timing.txt

# GDS with the platform's layer map
# The writer stamps the library and each cell with the time of writing, so
# every stream has its dates cleared, to give the same bytes for the same DEF.
GDS_DATES := python3 flow/gds_dates.py
# stream_gds DEF GDS
stream_gds = $(call stream,$(LAYER_MAP),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(CELL_GDS),$(1),$(DESIGN),$(EMPTY_MASTERS),$(2)) \
	&& $(GDS_DATES) $(2) >> $(2).log

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/stream.py flow/gds_dates.py
	$(call stream_gds,$(FINAL_DEF),$@) || { tail -n 20 $@.log; rm -f $@; exit 1; }
	grep -E '^(stream|gds_dates):' $@.log

# the same DEF streamed twice, a second apart, must give the same sha256
GDS_REPEAT_DEF ?= $(FINAL_DEF)
GDS_REPEAT := $(BUILD_ROOT)/checks/gds_repeat
.PHONY: check-gds-repeat test-check-gds-repeat
check-gds-repeat:
	@$(call need,$(GDS_REPEAT_DEF))
	@rm -rf $(GDS_REPEAT) && mkdir -p $(GDS_REPEAT)
	for run in first second; do \
		[ $$run = first ] || sleep 1; \
		$(call stream_gds,$(GDS_REPEAT_DEF),$(GDS_REPEAT)/$$run.gds) || { tail -n 20 $(GDS_REPEAT)/$$run.gds.log; exit 1; }; \
	done
	cd $(GDS_REPEAT) && sha256sum first.gds second.gds | tee sha256.txt | sed 's/^/gds_repeat: /'
	@if [ $$(cut -d ' ' -f 1 $(GDS_REPEAT)/sha256.txt | sort -u | wc -l) -ne 1 ]; then \
		echo "gds_repeat: FAIL, two streams of $(GDS_REPEAT_DEF) differ"; exit 1; fi; \
	echo "gds_repeat: PASS, two streams of $(GDS_REPEAT_DEF) are the same"

# streams without the fixed dates
test-check-gds-repeat:
	$(call expect_failure,$(MAKE) --no-print-directory check-gds-repeat GDS_DATES=true GDS_REPEAT=$(GDS_REPEAT)/faults \
		> $(GDS_REPEAT)_faults.log 2>&1,$(GDS_REPEAT)_faults.log,'two streams of $(GDS_REPEAT_DEF) differ' 'gds_repeat: FAIL')

# Hand-off views for the cluster: abstract, timing model at each corner,
# parasitics, the constraints of each mode, netlist and GDS. The writer's
# stamp in their first line gives way to one that names the make target. The
# abstract and timing models of the current release are kept in views/ (make
# update-views).
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_TT.lib $(DESIGN)_FF.lib
views: $(VIEWS)/$(DESIGN).lef

# write_views DB NETLIST GDS OUT WRITER: every view of one layout
define write_views
	mkdir -p $(4)
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner IN_DB=$(1) SDC=constraints/views.sdc OUT_DIR=$(4) $(call layout,flow/views.tcl,$(4)/views_$$corner.log) \
			|| { tail -n 20 $(4)/views_$$corner.log; exit 1; }; \
		! $(call layout_faults,$(4)/views_$$corner.log) || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		MODE=$$mode IN_DB=$(1) SDC=constraints/$$mode.sdc OUT_DIR=$(4) $(call layout,flow/view_constraints.tcl,$(4)/constraints_$$mode.log) \
			|| { tail -n 20 $(4)/constraints_$$mode.log; exit 1; }; \
		! $(call layout_faults,$(4)/constraints_$$mode.log) || exit 1; \
	done
	cp $(2) $(4)/$(DESIGN).v
	cp $(3) $(4)/$(DESIGN).gds
	sed -i -e '1i # $(5) writes this file' -e '1{/generated-by:/d}' $(4)/$(DESIGN).lef
	sed -i -e '1i /* $(5) writes this file */' -e '1{/generated-by:/d}' $(4)/$(DESIGN)_*.lib
	if grep -l -F -e '$(CURDIR)' -e '$(realpath $(BUILD))' -e '$(realpath build)' $(4)/$(DESIGN).lef $(4)/$(DESIGN)*.sdc $(4)/$(DESIGN).spef $(4)/$(DESIGN).v $(4)/$(DESIGN)_*.lib; then \
		echo "views: the files above hold an absolute path of this checkout"; exit 1; fi
	ls $(4)
endef

$(VIEWS)/$(DESIGN).lef: $(FINAL_DB) $(FINAL_GDS) flow/views.tcl flow/view_constraints.tcl flow/libraries.tcl constraints/views.sdc $(CONSTRAINTS)
	$(call write_views,$(FINAL_DB),$(FINAL)/$(DESIGN).v,$(FINAL_GDS),$(VIEWS),make views from the routed layout)

# the derivative's views go under views/foulard_dmm_2l/
VIEW_FOLDER := views$(if $(filter-out $(DESIGN),$(BLOCK)),/$(BLOCK))
.PHONY: update-views
update-views: $(VIEWS)/$(DESIGN).lef
	mkdir -p $(VIEW_FOLDER)
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(VIEW_FOLDER)/

# The timing models of make views against the routed netlist and SPEF of the
# same run, at the slow and fast corners under the views' port budgets. The
# check fails where a model is optimistic by over 5 ps or 2%. It reads the
# models just built, not those of views/, since a committed model of an older
# layout fails every port without any fault of the writer; the rebuilt items
# of the sign-off configuration hold views/ to the models just built.
VIEW_CHECKS = $(CHECKS)/views
.PHONY: check-views test-check-views
check-views: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(VIEW_CHECKS)
	@status=0; reasons=; for pair in slow:SS fast:FF; do \
		corner=$${pair%:*}; code=$${pair#*:}; \
		VIEW=flat CORNER=$$corner NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN).spef SDC=constraints/views.sdc \
			OUT=$(VIEW_CHECKS)/flat_$$corner.tsv $(call layout,scripts/model_against_flat.tcl,$(VIEW_CHECKS)/flat_$$corner.log); \
		if [ $$? -ne 0 ]; then tail -n 20 $(VIEW_CHECKS)/flat_$$corner.log; status=1; reasons="$$reasons $$corner flat timing did not run;"; continue; fi; \
		grep '^model_against_flat: read' $(VIEW_CHECKS)/flat_$$corner.log; \
		VIEW=model CORNER=$$corner NETLIST=$(VIEWS)/$(DESIGN).v LEF=$(VIEWS)/$(DESIGN).lef MODEL=$(VIEWS)/$(DESIGN)_$$code.lib \
			SDC=constraints/views.sdc OUT=$(VIEW_CHECKS)/model_$$corner.tsv FLAT=$(VIEW_CHECKS)/flat_$$corner.tsv \
			$(call layout,scripts/model_against_flat.tcl,$(VIEW_CHECKS)/model_$$corner.log); \
		result=$$?; grep '^model_against_flat:' $(VIEW_CHECKS)/model_$$corner.log || tail -n 20 $(VIEW_CHECKS)/model_$$corner.log; \
		if [ $$result -ne 0 ] || ! grep -q "^model_against_flat: $$corner PASS" $(VIEW_CHECKS)/model_$$corner.log; then \
			status=1; reasons="$$reasons $$corner model optimistic or not timed;"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL,$$reasons"; exit 1; fi; \
	echo "check-views: PASS"

# the check must fail on a slow model whose result clock-to-output arcs are
# 10% short
test-check-views: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(VIEW_CHECKS)/faults
	python3 tests/cases/model_short_arcs.py $(VIEWS)/$(DESIGN)_SS.lib $(VIEW_CHECKS)/faults/$(DESIGN)_SS.lib 'res_*' 0.9
	VIEW=flat CORNER=slow NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN).spef SDC=constraints/views.sdc \
		OUT=$(VIEW_CHECKS)/faults/flat_slow.tsv $(call layout,scripts/model_against_flat.tcl,$(VIEW_CHECKS)/faults/flat_slow.log) \
		|| { tail -n 20 $(VIEW_CHECKS)/faults/flat_slow.log; exit 1; }
	$(call expect_failure,VIEW=model CORNER=slow NETLIST=$(VIEWS)/$(DESIGN).v LEF=$(VIEWS)/$(DESIGN).lef MODEL=$(VIEW_CHECKS)/faults/$(DESIGN)_SS.lib \
		SDC=constraints/views.sdc OUT=$(VIEW_CHECKS)/faults/model_slow.tsv FLAT=$(VIEW_CHECKS)/faults/flat_slow.tsv \
		$(call layout,scripts/model_against_flat.tcl,$(VIEW_CHECKS)/faults/model_slow.log),$(VIEW_CHECKS)/faults/model_slow.log,\
		'result clock_to_output_max optimistic' 'model_against_flat: slow FAIL')

# the derivative's pictures go beside release 2.0's under runs/
PICTURE_SUFFIX := $(if $(filter foulard_dmm_2l,$(BLOCK)),_2l)

# the README's picture of the routed layout: the final DEF's macros, cell rows,
# signal wiring on M4 to M7 and spare groups, 400 pixels wide
layout-picture: runs/layout$(PICTURE_SUFFIX).png

runs/layout$(PICTURE_SUFFIX).png: $(FINAL_DEF) $(SPARE_TABLE) flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd def_file=$(FINAL_DEF) \
		-rd spares=$(SPARE_TABLE) -rd width=400 -rd out=$(FINAL)/layout.png \
		> $(FINAL)/layout.png.log 2>&1 || { tail -n 20 $(FINAL)/layout.png.log; exit 1; }
	grep '^layout_picture:' $(FINAL)/layout.png.log
	cp $(FINAL)/layout.png $@

# The placement by unit against the macros, for the floorplan section of the
# specification. It reads the final DEF and never builds it.
.PHONY: unit-picture
unit-picture:
	@test -f $(FINAL_DEF) || { echo "$@: FAIL, no file $(FINAL_DEF)"; exit 1; }
	$(call unit_picture,$(CELL_LEFS) $(MACRO_LEFS),$(FINAL_DEF),$(FINAL)/placement_units.png) \
		|| { tail -n 20 $(FINAL)/placement_units.png.log; exit 1; }
	grep '^unit_picture:' $(FINAL)/placement_units.png.log
	cp $(FINAL)/placement_units.png runs/placement_units$(PICTURE_SUFFIX).png

# Sign-off's logic checks on the placed netlist with the spare cells, and
# whether the tree builder accepts a spare flop marked dont_touch
# (specification, section "Spare cells"). A record of how each treats the
# spares; make signoff does not run it.
SPARE_PROBE := build/spare_probe
.PHONY: spare-probe
spare-probe: $(PLACE_DB)
	mkdir -p $(SPARE_PROBE)/touch
	sed -e 's#^def = .*#def = "$(PLACE_DEF)"#' $(SIGNOFF_CONFIG) > $(SPARE_PROBE)/$(DESIGN).toml
	signoff run $(SPARE_PROBE)/$(DESIGN).toml -j 4 --only structure,equiv,rtl --out $(SPARE_PROBE)/logic > $(SPARE_PROBE)/logic.log 2>&1; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)|^ +note' $(SPARE_PROBE)/logic.log
	IN_DB=$(PLACE_DB) SDC=constraints/flow.sdc $(call layout,scripts/spare_touch_probe.tcl,$(SPARE_PROBE)/touch/probe.log); \
	grep -E '^spare touch probe:|ODB-0370' $(SPARE_PROBE)/touch/probe.log

# off-list instances in every netlist the flow writes
check-celllist: $(ALLOWED_LIST) $(SYNTH_NETLIST) $(PLACE_DB)
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(SYNTH_NETLIST) $(MACROS)
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(PLACE)/$(DESIGN).v $(MACROS)

# Both designs from the checkout, release 2.0 first. Each gets the layout to
# its GDS, views and picture, the project checks at its design file's period,
# the whole sign-off run of each bin (release 2.0's two on the one layout),
# and the final netlist's proof. Every part runs even where one before it
# failed, and its exit status goes to build/signoff_parts; the last lines give
# one line a part, and make signoff fails if any part failed. No line that
# runs the sign-off command also calls make, since make -n runs every line
# that calls make.
SIGNOFF_OUT := build/signoff_1ghz
SIGNOFF_900_OUT := build/signoff_900
SIGNOFF_PARTS := build/signoff_parts
SIGNOFF_2L := DESIGN_FILE=designs/foulard_dmm_2l.json
SIGNOFF_2L_OUT := $(call build_root,foulard_dmm_2l)/signoff
SIGNOFF_2L_LOG := $(call build_root,foulard_dmm_2l)/flow/signoff.log
SIGNOFF_PART_NAMES := layout checks signoff-1ghz signoff-900 equivalence layout-2l checks-2l signoff-2l equivalence-2l
# signoff_part NAME: keeps the exit status of the command before it
signoff_part = status=$$?; echo $$status > $(SIGNOFF_PARTS)/$(1).status; echo "make signoff: $(1) exit $$status"
signoff:
	rm -rf $(SIGNOFF_PARTS) && mkdir -p $(SIGNOFF_PARTS)
	$(MAKE) --no-print-directory -k gds views layout-picture; $(call signoff_part,layout)
	$(MAKE) --no-print-directory -k check-views check-celllist-final check-gds-repeat test-check-pin-sides hold-classes checks; $(call signoff_part,checks)
	signoff run signoff/$(DESIGN)_1ghz.toml -j 4 --out $(SIGNOFF_OUT) > $(BUILD)/signoff_1ghz.log 2>&1; $(call signoff_part,signoff-1ghz); \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(BUILD)/signoff_1ghz.log
	signoff run signoff/$(DESIGN).toml -j 4 --out $(SIGNOFF_900_OUT) > $(BUILD)/signoff_900.log 2>&1; $(call signoff_part,signoff-900); \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(BUILD)/signoff_900.log
	$(MAKE) --no-print-directory equivalence-final; $(call signoff_part,equivalence)
	$(MAKE) --no-print-directory -k $(SIGNOFF_2L) gds views layout-picture; $(call signoff_part,layout-2l)
	$(MAKE) --no-print-directory -k $(SIGNOFF_2L) check-views check-celllist-final check-gds-repeat test-check-pin-sides hold-classes checks; \
	$(call signoff_part,checks-2l)
	mkdir -p $(dir $(SIGNOFF_2L_LOG)); signoff run signoff/foulard_dmm_2l.toml -j 4 --out $(SIGNOFF_2L_OUT) > $(SIGNOFF_2L_LOG) 2>&1; \
	$(call signoff_part,signoff-2l); grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' $(SIGNOFF_2L_LOG) || tail -n 20 $(SIGNOFF_2L_LOG)
	$(MAKE) --no-print-directory $(SIGNOFF_2L) equivalence-final; $(call signoff_part,equivalence-2l)
	@failed=0; for part in $(SIGNOFF_PART_NAMES); do \
		status=$$(cat $(SIGNOFF_PARTS)/$$part.status 2>/dev/null || echo "not run"); \
		echo "make signoff: summary: $$part exit $$status"; [ "$$status" = 0 ] || failed=$$((failed + 1)); \
	done; echo "make signoff: $$failed of $(words $(SIGNOFF_PART_NAMES)) parts failed"; [ $$failed -eq 0 ]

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
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACE_DEF) --out $(EARLY) > $(BUILD)/early.log 2>&1; \
	status=$$?; tail -n 40 $(BUILD)/early.log; exit $$status

pictures: $(PLACE_DB)
	$(call picture,$(FLOORPLAN)/$(DESIGN).def,$(FLOORPLAN)/floorplan.png)
	$(call picture,$(PLACE_DEF),$(PLACE)/place.png)

# Every figure of the integration notes, from the final database with the
# views' parasitics (one corner a session), the views, the routed netlist and
# the sign-off report of the same DEF (the derivative's own run for the
# derivative). A figure that cannot be had fails.
INTEGRATION := $(BUILD)/integration
SIGNOFF_REPORT ?= $(if $(filter foulard_dmm_2l,$(BLOCK)),$(SIGNOFF_2L_OUT),$(SIGNOFF_OUT))/report.json
FLOW_INPUTS := rtl constraints flow tools/synth.tcl designs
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
	python3 scripts/spare_table.py --spares $(SPARE_TABLE) $(addprefix --lef ,$(CELL_LEFS)) --place-log $(PLACE)/place.log \
		--dbu $$(awk '/^UNITS DISTANCE MICRONS/ { print $$4; exit }' $(FINAL_DEF)) > $(INTEGRATION)/spare_table.rst
	echo "integration-figures: wrote $(INTEGRATION)/spare_table.rst"

clean:
	rm -rf $(CELLLIST) $(SYNTH) $(FLOORPLAN) $(PLACE) $(CTS) $(GROUTE) $(ROUTE) $(ECO) $(LEAKAGE) $(FINAL) $(VIEWS) $(EARLY)

FORCE:

.DELETE_ON_ERROR:

# Checks of the targets that sign-off does not measure. Each check has a
# test-* target that plants a fault and passes only when the check fails on it.
# The checks read the final layout unless a variable names another design.
# They read the layout's files and never build them, so that no check starts a
# stage of the flow; make signoff builds the layout and the views first.
include tools/checks.mk
include tools/spares.mk
CHECKS := $(BUILD_ROOT)/checks
FINAL_NETLIST := $(FINAL)/$(DESIGN).v
FINAL_SPEF := $(VIEWS)/$(DESIGN).spef
CHECK_NETLIST ?= $(FINAL_NETLIST)
CHECK_LIBS := $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CELL_MODELS := $(CHECKS)/sim/cells.v
PHYSICAL_MODELS := $(CHECKS)/sim/physical.v
# benches and macro models that the checks simulate
TB_DIR ?= tb
RTL_MODELS ?= rtl/models
GATE_MODELS := $(CELL_MODELS) $(PHYSICAL_MODELS) $(sort $(wildcard $(TB_DIR)/cells/*.sv)) $(sort $(wildcard $(RTL_MODELS)/*.sv))
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')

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

# need FILES: every file that the check reads and does not build is there
need = for file in $(1); do test -f $$file || { echo "$@: FAIL, no file $$file"; exit 1; }; done

.PHONY: checks check-floorplan test-check-floorplan check-pins test-check-pins check-slvt test-check-slvt check-gating test-check-gating \
	check-clocks test-check-clocks check-power test-check-power check-idle-clocks test-check-idle-clocks \
	check-scan test-check-scan check-reset-x test-check-reset-x equivalence test-equivalence equivalence-final

# Both designs hold their pins to release 2.0's by side and order, since
# release 2.3's outlines spread the pin rows over longer edges. The derivative
# holds its gate share, flops clocked in idle and idle power to the targets of
# release 2.0, which carry over to it. The second lane adds no flop that clocks
# in idle, since the lanes share the shell pass's unit gate and reset copy.
PIN_CHECK := check-pin-sides
ifeq ($(BLOCK),foulard_dmm_2l)
GATING_TARGET ?= 98
IDLE_MAX_CLOCKED ?= 119
POWER_TARGET_NAME := foulard_dmm_2l
endif

checks: check-floorplan $(PIN_CHECK) check-spares check-slvt check-gating check-clocks check-power check-idle-clocks check-gate-watch check-scan check-reset-x equivalence

# Floorplan and scan targets on the placed design and the flow's settings. A
# layout changed after release (FLOORPLAN_CHECK_DB, with the change's list of
# used spares in SPARES_USED) is routed: its utilization is the release's
# placed design's and is not judged again, and its spares are judged by
# make check-spares.
FLOORPLAN_CHECK_DB ?= $(PLACE_DB)
check-floorplan:
	@mkdir -p $(CHECKS)
	@$(call need,$(FLOORPLAN_CHECK_DB) $(SPARES_USED))
	IN_DB=$(FLOORPLAN_CHECK_DB) SPARE_TABLE=$(SPARE_TABLE) SPARE_CLOCKS=1 SPARES_USED=$(SPARES_USED) \
		$(call layout,scripts/check_floorplan.tcl,$(CHECKS)/floorplan.log); \
	$(call passed,$(CHECKS)/floorplan.log,^(read |floorplan:|check_floorplan:),^check_floorplan: PASS)

test-check-floorplan:
	@mkdir -p $(CHECKS)/faults
	@$(call need,$(PLACE_DB))
	IN_DB=$(PLACE_DB) OUT_DB=$(CHECKS)/faults/floorplan.odb $(call layout,tests/cases/floorplan_faults.tcl,$(CHECKS)/faults/floorplan_plant.log) \
		|| { tail -n 20 $(CHECKS)/faults/floorplan_plant.log; exit 1; }
	$(call expect_failure,IN_DB=$(CHECKS)/faults/floorplan.odb SPARE_TABLE=$(SPARE_TABLE) SPARE_CLOCKS=1 $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/faults/floorplan.log),$(CHECKS)/faults/floorplan.log,\
		'utilization  FAIL 44.' 'outline      FAIL' 'keep-outs    FAIL' 'vtx_valid (east/M4, expected west)' \
		'u_vstore_a.u_ram pins west' "chain 3 starts at 'scan_in[4]'" 'flops on no chain: ' 'spare_r2_c4_sdfh_1' 'signal levels 2 to 9')

# SLVT share of the standard cells of the routed netlist, tree, hold, port
# buffer and ECO cells included
check-slvt:
	@$(call need,$(CHECK_NETLIST))
	python3 scripts/slvt_share.py $(CHECK_NETLIST)

# signal pins, their order and the outline against release 1.4's abstract
PINS_RELEASED := e16ff05:views/$(DESIGN).lef
check-pins: $(VIEWS)/$(DESIGN).lef
	python3 scripts/check_pins.py $(PINS_RELEASED) $<

test-check-pins: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(CHECKS)/faults
	sed '/PIN apb_paddr\[2\]/,/END apb_paddr\[2\]/ s/RECT  \([0-9.]*\) /RECT  1\1 /' $< > $(CHECKS)/faults/moved_pin.lef
	$(call expect_failure,python3 scripts/check_pins.py $(PINS_RELEASED) $(CHECKS)/faults/moved_pin.lef > $(CHECKS)/faults/pins.log 2>&1,$(CHECKS)/faults/pins.log,'1 pins with other shapes' 'check_pins: FAIL')

# The derivative's outline differs from release 1.4's, so its pins are held
# to release 2.0's abstract by side and order along each edge, with their
# layer, width, depth, direction and use, and not by their places. The check
# reads the built abstract, or the placed DEF in CI.
PIN_SIDES_RELEASED := fcfc154:views/$(DESIGN).lef
PIN_SIDES_LAYOUT ?= $(VIEWS)/$(DESIGN).lef
.PHONY: check-pin-sides test-check-pin-sides
check-pin-sides:
	@$(call need,$(PIN_SIDES_LAYOUT))
	python3 scripts/check_pin_sides.py $(PIN_SIDES_RELEASED) $(PIN_SIDES_LAYOUT)

# two pins of the west edge swapped, and res_valid moved to the west edge
PIN_SIDES_FORMAT = $(lastword $(subst ., ,$(PIN_SIDES_LAYOUT)))
PIN_SIDES_PLANTED = $(CHECKS)/faults/pin_sides.$(PIN_SIDES_FORMAT)
test-check-pin-sides:
	@mkdir -p $(CHECKS)/faults
	@$(call need,$(PIN_SIDES_LAYOUT))
	sed -f tests/cases/pin_sides/swap.sed -f tests/cases/pin_sides/moved.$(PIN_SIDES_FORMAT).sed $(PIN_SIDES_LAYOUT) > $(PIN_SIDES_PLANTED)
	$(call expect_failure,python3 scripts/check_pin_sides.py $(PIN_SIDES_RELEASED) $(PIN_SIDES_PLANTED) > $(CHECKS)/faults/pin_sides.log 2>&1,\
		$(CHECKS)/faults/pin_sides.log,'west: 1 pins on another side than released (res_valid from east)' 'west: order differs' 'check_pin_sides: FAIL')

test-check-slvt:
	$(call expect_failure,python3 scripts/slvt_share.py tests/cases/slvt_heavy.v > $(CHECKS)/faults/slvt.log 2>&1,$(CHECKS)/faults/slvt.log,'60.0% SLVT of 5')

# Flops behind clock gates, by the structure of the routed netlist. A change
# after release names its used spare flops (SPARES_USED), and GATING_TARGET
# holds the release's own target beside the specification's limit.
GATING_TARGET ?=
check-gating:
	@$(call need,$(CHECK_NETLIST) $(SPARES_USED))
	python3 scripts/gated_share.py $(CHECK_NETLIST) $(if $(SPARES_USED),--used $(SPARES_USED)) $(if $(GATING_TARGET),--target $(GATING_TARGET))

# The sparse case fails. The stand-in of a change that uses a spare flop on
# the trunk (tests/cases/scan_used/) counts that flop as ungated and names it.
test-check-gating:
	$(call expect_failure,python3 scripts/gated_share.py tests/cases/gating_sparse.v > $(CHECKS)/faults/gating.log 2>&1,$(CHECKS)/faults/gating.log,\
		'25.0% of 4 flops' 'enable tied high')
	python3 scripts/gated_share.py tests/cases/scan_used/netlist.v --used tests/cases/scan_used/spares_used.tsv --limit 10 \
		> $(CHECKS)/faults/gating_used.log 2>&1; \
	status=$$?; grep -v ': read ' $(CHECKS)/faults/gating_used.log; [ $$status -eq 0 ] \
		&& grep -qF 'used spare flop spare_b0_c0_sdfh_1: ungated, from port clk' $(CHECKS)/faults/gating_used.log \
		&& grep -qF '16 from port clk' $(CHECKS)/faults/gating_used.log \
		|| { echo "$@: FAIL, the used spare flop on the trunk was not counted as ungated"; exit 1; }

# Skew, insertion delay and port-register spread at SS and FF, on the final
# database with the wires extracted for the views, with the register arrivals
# by gate depth and the macro clock pins against their mean. Another database
# named by CLOCK_DB takes wires estimated from its placement unless CLOCK_SPEF
# names its own; a database without a clock tree fails.
CLOCK_DB ?= $(FINAL_DB)
CLOCK_SPEF ?= $(if $(filter $(FINAL_DB),$(CLOCK_DB)),$(FINAL_SPEF))
check-clocks:
	@mkdir -p $(CHECKS)
	@$(call need,$(CLOCK_DB) $(CLOCK_SPEF))
	status=0; for corner in slow fast; do \
		CORNER=$$corner IN_DB=$(CLOCK_DB) SPEF=$(CLOCK_SPEF) OUT=$(CHECKS)/clocks_$$corner.tsv \
			$(call layout,scripts/clock_report.tcl,$(CHECKS)/clocks_$$corner.log) || status=1; \
		grep -E '^(clocks|clock_report):' $(CHECKS)/clocks_$$corner.log || { tail -n 20 $(CHECKS)/clocks_$$corner.log; status=1; }; \
		grep -q "^clock_report: $$corner PASS" $(CHECKS)/clocks_$$corner.log || status=1; \
	done; exit $$status

# the placed design has ideal clocks; in a copy of the tree's database a
# sequencer flop takes its clock through an AND gate, which the gate-depth
# walk does not pass
test-check-clocks:
	@$(call need,$(PLACE_DB) $(CTS_DB))
	$(call expect_failure,CORNER=slow IN_DB=$(PLACE_DB) OUT=$(CHECKS)/faults/clocks.tsv $(call layout,scripts/clock_report.tcl,$(CHECKS)/faults/clocks.log),\
		$(CHECKS)/faults/clocks.log,'no clock tree built: 0 buffers on clk' 'no clock tree built: 0 buffers on pclk')
	IN_DB=$(CTS_DB) OUT_DB=$(CHECKS)/faults/clock_depth.odb $(call layout,tests/cases/clock_depth_fault.tcl,$(CHECKS)/faults/clock_depth_plant.log) \
		|| { tail -n 20 $(CHECKS)/faults/clock_depth_plant.log; exit 1; }
	$(call expect_failure,CORNER=slow IN_DB=$(CHECKS)/faults/clock_depth.odb OUT=$(CHECKS)/faults/clock_depth.tsv \
		$(call layout,scripts/clock_report.tcl,$(CHECKS)/faults/clock_depth.log),\
		$(CHECKS)/faults/clock_depth.log,'1 register or macro clock pins not reached from the clk port' 'clock_report: slow FAIL (clk gate depths)')

# Hold cells of the final layout by the class of the endpoint they serve, with
# the delay they add and the stage that added them: a record, with no limit.
HOLD_STAGE_DEFS := $(CTS)/$(DESIGN).def $(GROUTE)/$(DESIGN).def
.PHONY: hold-classes test-hold-classes
hold-classes:
	@mkdir -p $(CHECKS)
	@$(call need,$(FINAL_DB) $(HOLD_STAGE_DEFS))
	IN_DB=$(FINAL_DB) OUT=$(CHECKS)/hold_classes.txt STAGE_DEFS="$(HOLD_STAGE_DEFS)" \
		$(call layout,scripts/hold_classes.tcl,$(CHECKS)/hold_classes.log); \
	$(call passed,$(CHECKS)/hold_classes.log,^hold_classes:,^hold_classes: PASS)

# the placed design has no hold cells
test-hold-classes:
	@mkdir -p $(CHECKS)/faults
	@$(call need,$(PLACE_DB))
	$(call expect_failure,IN_DB=$(PLACE_DB) OUT=$(CHECKS)/faults/hold_classes.txt $(call layout,scripts/hold_classes.tcl,$(CHECKS)/faults/hold_classes.log),\
		$(CHECKS)/faults/hold_classes.log,'hold_classes: FAIL' 'no hold cell')

# The accumulator's and the leaf merge's one-cycle loops through their
# macros, at SS: read data into the unit's registers, and those registers
# into the macros' write pins. LOOP_DB names the stage; the placed design has
# ideal clocks, and a routed database takes LOOP_SPEF for its wires.
LOOP_DB ?= $(PLACE_DB)
LOOP_SPEF ?= $(if $(filter $(FINAL_DB),$(LOOP_DB)),$(FINAL_SPEF))
LOOP_SDC ?= constraints/func.sdc
LOOP_LOG ?= $(CHECKS)/loop_timing_$(notdir $(patsubst %/,%,$(dir $(LOOP_DB)))).log
.PHONY: loop-timing test-loop-timing
loop-timing:
	@mkdir -p $(dir $(LOOP_LOG))
	@$(call need,$(LOOP_DB) $(LOOP_SPEF) $(LOOP_SDC))
	IN_DB=$(LOOP_DB) SPEF=$(LOOP_SPEF) SDC=$(LOOP_SDC) $(call layout,scripts/loop_timing.tcl,$(LOOP_LOG)); \
	$(call passed,$(LOOP_LOG),^loop_timing:,^loop_timing: PASS)

# the placed design on a core clock cut to 800 ps
test-loop-timing:
	@$(call need,$(PLACE_DB))
	$(call expect_failure,IN_DB=$(PLACE_DB) SDC=tests/cases/loop_timing_tight_clock.sdc \
		$(call layout,scripts/loop_timing.tcl,$(CHECKS)/faults/loop_timing.log),\
		$(CHECKS)/faults/loop_timing.log,'clk period 800.0 ps' 'accumulator loop: worst slack -' 'loop_timing: FAIL')

# Each shell lane's read paths at placement, at SS with ideal clocks: the
# read data from its replica's bank, its accumulator column and the triangle
# store into the lane, and the lane's read addresses into those macros, each
# with its slack and its length. A path more than 3% of the period short fails.
LANE_DB ?= $(PLACE_DB)
.PHONY: lane-paths test-lane-paths
lane-paths:
	@mkdir -p $(CHECKS)
	@$(call need,$(LANE_DB))
	IN_DB=$(LANE_DB) $(call layout,scripts/lane_paths.tcl,$(CHECKS)/lane_paths.log); \
	$(call passed,$(CHECKS)/lane_paths.log,^lane_paths: (lane|PASS|FAIL),^lane_paths: PASS)

# the placed design on a core clock cut to 800 ps
test-lane-paths:
	@$(call need,$(PLACE_DB))
	$(call expect_failure,IN_DB=$(PLACE_DB) SDC=tests/cases/loop_timing_tight_clock.sdc \
		$(call layout,scripts/lane_paths.tcl,$(CHECKS)/faults/lane_paths.log),\
		$(CHECKS)/faults/lane_paths.log,'clk period 800.0 ps' 'read address short by' 'lane_paths: FAIL')

$(CELL_MODELS): $(CHECK_LIBS)
	@mkdir -p $(@D)
	$(call cell_models,$(filter %.lib %.lib.gz,$(CHECK_LIBS)),$@) || { tail -n 5 $@.log; exit 1; }

# fill, taps and decaps of every flavour, which the routed netlist holds
$(PHYSICAL_MODELS): $(CELL_LEFS) $(TB_DIR)/cells/physical.sv scripts/physical_models.py
	@mkdir -p $(@D)
	python3 scripts/physical_models.py $(addprefix --lef ,$(CELL_LEFS)) --defined $(TB_DIR)/cells/physical.sv $@

# Idle over full-load standard-cell power. The workload runs on the routed
# netlist and prints its windows; each window is dumped in a run of its own
# and its power reported at the typical corner with the wires extracted for
# the views. The dumps are remade only when a simulation input changes.
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF ?= $(if $(filter $(FINAL_NETLIST),$(POWER_NETLIST)),$(FINAL_SPEF))
POWER := $(CHECKS)/power
POWER_FILES := $(GATE_MODELS) $(POWER_NETLIST) $(BENCH_SOURCES) $(TB_DIR)/power_dump.sv
window = $$(awk '$$1 == "$(1)" { print $$2, $$3 }' $(POWER)/windows.txt)

$(POWER)/inputs.sha256: $(POWER_FILES) FORCE
	$(call input_hashes,$(POWER_FILES),$(POWER_NETLIST) PERIOD_NS=$(PERIOD_NS))

$(POWER)/windows.txt: $(POWER)/inputs.sha256
	printf '%s\n' $(POWER_FILES) > $(POWER)/files.f
	printf 'power: read %s\n' $(POWER_FILES)
	$(call simulate,$(POWER)/files.f,foulard_dmm_tb,$(POWER)/workload.log,+test=workload +period_ns=$(PERIOD_NS)); \
	$(call passed,$(POWER)/workload.log,^(FIGURE|BENCH),^BENCH PASS)
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(POWER)/workload.log; }; \
	for window in load idle; do \
		start=$$(figure $${window}_start_ns); end=$$(figure $${window}_end_ns); \
		[ -n "$$start" ] && [ -n "$$end" ] || { echo "check-power: FAIL, the workload printed no $$window window"; exit 1; }; \
		echo "$$window $$start $$end"; \
	done > $@

# each dump's run must give the same windows as the workload run
$(POWER)/load.vcd $(POWER)/idle.vcd: $(POWER)/%.vcd: $(POWER)/windows.txt
	set -- $(call window,$*); \
	$(call simulate,$(POWER)/files.f,foulard_dmm_tb power_dump,$(POWER)/$*_dump.log,+test=workload +period_ns=$(PERIOD_NS) +dump_file=$@ +dump_from_ns=$$1 +dump_to_ns=$$2) \
		|| { tail -n 20 $(POWER)/$*_dump.log; exit 1; }
	awk '$$1 == "FIGURE" && $$2 ~ /^(load|idle)_start_ns$$/ { window = substr($$2, 1, 4); start = $$3 } \
		$$1 == "FIGURE" && $$2 == window "_end_ns" { print window, start, $$3 }' $(POWER)/$*_dump.log | cmp -s - $< \
		|| { echo "check-power: FAIL, the $* dump's run gave other windows than $<"; exit 1; }

check-power: $(POWER)/load.vcd $(POWER)/idle.vcd
	@$(call need,$(POWER_SPEF))
	POWER_DESIGN=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) SCOPE=foulard_dmm_tb/dut $(if $(POWER_TARGET_NAME),TARGET_NAME=$(POWER_TARGET_NAME)) \
		LOAD_VCD=$(POWER)/load.vcd IDLE_VCD=$(POWER)/idle.vcd LOAD_WINDOW="$(call window,load)" IDLE_WINDOW="$(call window,idle)" \
		$(call layout,scripts/power_windows.tcl,$(POWER)/power.log); \
	$(call passed,$(POWER)/power.log,^power:,^power: idle over .*: PASS$$)

test-check-power:
	$(call expect_failure,POWER_DESIGN=tests/cases/power_busy_idle/netlist.v POWER_TOP=power_case \
		POWER_SDC=tests/cases/power_busy_idle/clock.sdc SCOPE=power_case_tb/dut \
		LOAD_VCD=tests/cases/power_busy_idle/busy.vcd IDLE_VCD=tests/cases/power_busy_idle/busy.vcd \
		LOAD_WINDOW="0 10" IDLE_WINDOW="0 10" $(call layout,scripts/power_windows.tcl,$(CHECKS)/faults/power.log),\
		$(CHECKS)/faults/power.log,'standard-cell power 100.0%' 'at most 15%: FAIL')

# Standard-cell power of both windows of the power check by level of each
# clock tree, from the same netlist, dumps, wires and corner: a record for the
# idle budget. It fails when the levels do not add up to the power check's
# totals within 1%.
POWER_LEVELS := $(POWER)/levels.tsv
.PHONY: power-levels test-power-levels
power-levels: $(POWER)/load.vcd $(POWER)/idle.vcd
	@$(call need,$(POWER_SPEF))
	POWER_DESIGN=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) SCOPE=foulard_dmm_tb/dut OUT=$(POWER_LEVELS) \
		LOAD_VCD=$(POWER)/load.vcd IDLE_VCD=$(POWER)/idle.vcd LOAD_WINDOW="$(call window,load)" IDLE_WINDOW="$(call window,idle)" \
		$(call layout,scripts/power_levels.tcl,$(POWER)/levels.log); \
	$(call passed,$(POWER)/levels.log,^power_levels:,^power_levels: PASS$$)

# the idle dump cut in the middle of its window (its time unit is 1 ps), and
# the netlist with the clk port driving nothing
LEVELS_FAULTS := $(CHECKS)/faults/power_levels
power_levels_case = POWER_DESIGN=$(1) POWER_SPEF=$(POWER_SPEF) SCOPE=foulard_dmm_tb/dut OUT=$(LEVELS_FAULTS)/levels.tsv \
	LOAD_VCD=$(POWER)/load.vcd IDLE_VCD=$(2) LOAD_WINDOW="$(call window,load)" IDLE_WINDOW="$(call window,idle)" \
	$(call layout,scripts/power_levels.tcl,$(3))
test-power-levels: $(POWER)/load.vcd $(POWER)/idle.vcd
	@mkdir -p $(LEVELS_FAULTS)
	@$(call need,$(POWER_SPEF))
	set -- $(call window,idle); awk -v stop=$$(( ($$1 + $$2) * 500 )) '/^#/ && substr($$0, 2) + 0 > stop { exit } { print }' \
		$(POWER)/idle.vcd > $(LEVELS_FAULTS)/idle_cut.vcd
	grep -q '^\$$timescale 1 ps' $(LEVELS_FAULTS)/idle_cut.vcd
	sed -f tests/cases/power_levels/clk_unconnected.sed $(POWER_NETLIST) > $(LEVELS_FAULTS)/clk_unconnected.v
	! cmp -s $(POWER_NETLIST) $(LEVELS_FAULTS)/clk_unconnected.v
	$(call expect_failure,$(call power_levels_case,$(POWER_NETLIST),$(LEVELS_FAULTS)/idle_cut.vcd,$(LEVELS_FAULTS)/cut.log),\
		$(LEVELS_FAULTS)/cut.log,'the idle dump ends at')
	$(call expect_failure,$(call power_levels_case,$(LEVELS_FAULTS)/clk_unconnected.v,$(POWER)/idle.vcd,$(LEVELS_FAULTS)/unconnected.log),\
		$(LEVELS_FAULTS)/unconnected.log,'the clk port reaches no flop or macro clock pin')

# Power of the two-lane derivative and the static drop of its planned grid,
# estimated from release 2.0's 1 GHz sign-off folder (POWER_RUN, with
# report.json and power/instances.tsv) and final DEF (specification, section
# "Power estimate and grid"). power-rates counts the gated clock edges of the
# workload run at the lane count of DESIGN_FILE, which the estimate takes from
# the port schedule. None of them runs in CI.
POWER_RUN ?= build/signoff_1ghz
RELEASE_DEF ?= build/flow/final/$(DESIGN).def
TWO_LANE_PERIOD ?= 811
POWER_RATES := $(CHECKS)/power_rates
GRID := build/foulard_dmm_2l/grid
LOWER_LAYERS := M1_M2_M3_M4_M5_M6_M7_V0_V1_V2_V3_V4_V5_V6_V7
# name:power:core sites_rows:M8 and M9 pitch:offset:lossless layers
GRID_CASES := release:release:::: \
	release_lossless_m8_m9:release::::M8_M9_V8 \
	release_lossless_m1_m7:release::::$(LOWER_LAYERS) \
	release_grid_full:full:::: \
	release_grid_workload:run:::: \
	outline_8_full:full:3760_504::: \
	outline_8_workload:run:3760_504::: \
	outline_6.25_vss_full:full:3760_504:6.25:6.42: \
	outline_6.25_vdd_full:full:3760_504:6.25:3.295: \
	outline_6.0_full:full:3760_504:6.0:1.92: \
	outline_7.144_full:full:3760_504:7.144:1.056: \
	outline_7.144_workload:run:3760_504:7.144:1.056: \
	outline_7.144_lossless_m8_m9:full:3760_504:7.144:1.056:M8_M9_V8
GRID_LOGS := $(foreach case,$(GRID_CASES),$(foreach net,VDD VSS,$(GRID)/$(firstword $(subst :, ,$(case))).$(net).log))
.PHONY: power-rates power-estimate grid-estimate
power-rates:
	@mkdir -p $(POWER_RATES)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Itb -Irtl \
		$(addprefix -D,$(RTL_DEFINES)) -Mdir $(POWER_RATES)/obj -o bench $(WAKE_CELLS) $(RTL_SOURCES) $(WAKE_MODELS) \
		$(BENCH_SOURCES) tests/cases/power_rates/probe.sv > $(POWER_RATES)/build.log 2>&1 \
		|| { tail -n 20 $(POWER_RATES)/build.log; echo "power_rates: FAIL, the bench does not build"; exit 1; }
	$(POWER_RATES)/obj/bench +test=workload +period_ns=$(PERIOD_NS) > $(POWER_RATES)/workload.log 2>&1; \
	$(call passed,$(POWER_RATES)/workload.log,^(FIGURE|RATES),^BENCH PASS)

power-estimate: $(GRID)/full.tsv
	python3 scripts/power_estimate.py $(POWER_RUN) --two-lane-period $(TWO_LANE_PERIOD)

$(GRID)/full.tsv: scripts/power_estimate.py
	@$(call need,$(POWER_RUN)/report.json $(POWER_RUN)/power/instances.tsv)
	@mkdir -p $(GRID)
	for power in release full run; do \
		python3 scripts/power_estimate.py $(POWER_RUN) --two-lane-period $(TWO_LANE_PERIOD) --scenario $$power \
			--watts $(GRID)/$$power.tsv > /dev/null || exit 1; \
	done

# one net of one case; make -j 2 runs two at a time
$(GRID)/%.log: $(GRID)/full.tsv scripts/grid_estimate.tcl flow/$(DESIGN)/pdn.tcl
	@$(call need,$(RELEASE_DEF))
	IFS=:; set -- $$(printf '%s\n' $(GRID_CASES) | grep '^$(basename $*):'); unset IFS; \
	env GRID_DEF=$(RELEASE_DEF) GRID_PDN=flow/$(DESIGN)/pdn.tcl GRID_WATTS=$(GRID)/$$2.tsv GRID_NET=$(subst .,,$(suffix $*)) \
		GRID_OUT=$(GRID)/$*.voltage.csv $${3:+GRID_CORE=$$3} $${4:+GRID_PITCH=$$4} $${5:+GRID_OFFSET=$$5} $${6:+GRID_IDEAL=$$6} \
		$(call grid_drop,$@.part) || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

grid-estimate: $(GRID_LOGS)
	for log in $(GRID_LOGS); do \
		printf 'grid: %-30s %s %s, at most %s mW of macros in a bump cell\n' \
			$$(basename $$log .log | sed 's/\.\(VDD\|VSS\)$$/ \1/') "$$(sed -n 's/^Percentage drop *: *//p' $$log)" \
			"$$(sed -n 's/^grid: at most \([0-9.]*\) mW.*/\1/p' $$log)"; \
	done | tee $(GRID)/drops.txt

# The same solve on the derivative's own final layout (GRID_FINAL_DEF) with
# its own grid, each instance at its power in a sign-off run of that layout
# (GRID_FINAL_RUN): on the workload as measured, which the run's own ir figures
# check, and scaled to full load. The run must name the DEF among its inputs.
# Give GRID_FINAL a folder of its own for each layout. Not in CI either.
GRID_FINAL_DEF ?= $(call build_root,foulard_dmm_2l)/flow/final/$(DESIGN).def
GRID_FINAL_RUN ?= $(SIGNOFF_2L_OUT)
GRID_FINAL ?= $(call build_root,foulard_dmm_2l)/grid_final
# name:power
GRID_FINAL_CASES := final_workload:run final_full:full
GRID_FINAL_LOGS := $(foreach case,$(GRID_FINAL_CASES),$(foreach net,VDD VSS,$(GRID_FINAL)/$(firstword $(subst :, ,$(case))).$(net).log))
.PHONY: grid-final
$(GRID_FINAL)/full.tsv: scripts/power_estimate.py \
		$(wildcard $(GRID_FINAL_DEF) $(GRID_FINAL_RUN)/report.json $(GRID_FINAL_RUN)/power/instances.tsv)
	@$(call need,$(GRID_FINAL_DEF) $(GRID_FINAL_RUN)/report.json $(GRID_FINAL_RUN)/power/instances.tsv)
	@grep -q "$$(sha256sum $(GRID_FINAL_DEF) | cut -d ' ' -f 1)" $(GRID_FINAL_RUN)/report.json \
		|| { echo "grid-final: FAIL, $(GRID_FINAL_RUN) did not sign off $(GRID_FINAL_DEF)"; exit 1; }
	@mkdir -p $(GRID_FINAL)
	for power in run full; do \
		python3 scripts/power_estimate.py $(GRID_FINAL_RUN) --two-lane-run --scenario $$power \
			--watts $(GRID_FINAL)/$$power.tsv > $(GRID_FINAL)/power.txt || exit 1; \
	done

$(GRID_FINAL)/%.log: $(GRID_FINAL)/full.tsv scripts/grid_estimate.tcl flow/foulard_dmm_2l/pdn.tcl
	power=$$(printf '%s\n' $(GRID_FINAL_CASES) | sed -n 's/^$(basename $*)://p'); \
	env GRID_DEF=$(GRID_FINAL_DEF) GRID_PDN=flow/foulard_dmm_2l/pdn.tcl GRID_WATTS=$(GRID_FINAL)/$$power.tsv \
		GRID_NET=$(subst .,,$(suffix $*)) GRID_OUT=$(GRID_FINAL)/$*.voltage.csv \
		$(call grid_drop,$@.part) || { tail -n 5 $@.part; exit 1; }
	mv $@.part $@

grid-final: $(GRID_FINAL_LOGS)
	@{ echo "grid: final DEF $$(sha256sum $(GRID_FINAL_DEF) | cut -c 1-12), power of $(GRID_FINAL_RUN)"; \
	grep -E '^(total|sign-off)' $(GRID_FINAL)/power.txt; \
	for log in $(GRID_FINAL_LOGS); do \
		drop=$$(sed -n 's/^Percentage drop *: *//p' $$log); \
		[ -n "$$drop" ] || { echo "grid-final: FAIL, no drop in $$log"; exit 1; }; \
		printf 'grid: %-16s %s %s at %s mW\n' $$(basename $$log .log | tr . ' ') "$$drop" \
			"$$(sed -n 's/^grid: \([0-9.]*\) mW on .*/\1/p' $$log)"; \
	done; } > $(GRID_FINAL)/drops.txt; status=$$?; cat $(GRID_FINAL)/drops.txt; exit $$status

# Flops that get no clock edge in the idle window of the power check's dump.
# The specification (release 1.1) lets the sequencer with the unit-gate
# enable registers, the synchronizers, the reset copies, the register
# crossing and the APB register file clock in idle; a clocked flop outside
# them fails the check. So does a macro clocked in the window, since release
# 1.1 gates the vertex-store replicas by their own accesses;
# IDLE_MACROS=reported lists such macros without failing, as for release 1.0.
# A spare flop that a change after release puts to use keeps its spare name,
# so the change's list (SPARES_USED) names it as the one addition. It must
# clock in idle, because the register that it holds is written there.
# IDLE_MAX_CLOCKED holds the release's own count.
IDLE_CLOCKED := u_seq.* u_apb.* u_cdc.* reset_* u_rst_sync_*.* *_sync.stage_*
IDLE_MACROS ?= must-idle
IDLE_MAX_CLOCKED ?=
check-idle-clocks: $(POWER)/idle.vcd
	@$(call need,$(SPARES_USED))
	python3 scripts/idle_clocks.py $(POWER_NETLIST) $(POWER)/idle.vcd --scope foulard_dmm_tb.dut --window $(call window,idle) \
		--clock clk --clock pclk $(foreach pattern,$(IDLE_CLOCKED),--allowed '$(pattern)') --only-allowed --list $(CHECKS)/idle_clocks.tsv \
		$(addprefix --macro ,$(MACROS)) $(if $(filter must-idle,$(IDLE_MACROS)),--macros-must-idle) \
		$(if $(SPARES_USED),--used $(SPARES_USED)) $(if $(IDLE_MAX_CLOCKED),--max-clocked $(IDLE_MAX_CLOCKED)) \
		> $(CHECKS)/idle_clocks.log 2>&1; \
	$(call passed,$(CHECKS)/idle_clocks.log,^idle_clocks:,^idle_clocks: PASS$$)

# A small netlist whose second gate also clocks a macro. The check passes on
# the netlist as generated, with the macros judged, and must fail on two
# planted copies: the unit gate enabled by a tie-high cell, and the macro
# clocked from the port with the macros judged. A flop of the second unit made
# a change's used spare flop on the clock port passes with the change's list
# and fails without it or beyond a count of one; left below its gate, it
# fails with the list.
IDLE_CASE := tests/cases/idle_clocks
IDLE_FAULTS := $(CHECKS)/faults/idle_clocks
idle_case = printf '%s\n' $(CELL_MODELS) tb/cells/clock_gates.sv rtl/models/fakeregfile_32x46.sv $(1) $(IDLE_CASE)/bench.sv > $(2).f \
	&& $(call simulate,$(2).f,idle_case_tb,$(2)_simulation.log,+dump_file=$(2).vcd) \
	&& python3 scripts/idle_clocks.py $(1) $(2).vcd --scope idle_case_tb.dut --window 30 100 --clock clk --allowed 'u_seq.*' \
		--only-allowed --macro 'fakeregfile_*' $(3) > $(2).log 2>&1

test-check-idle-clocks: $(CELL_MODELS)
	@mkdir -p $(IDLE_FAULTS)
	sed -f $(IDLE_CASE)/enable_high.sed $(IDLE_CASE)/netlist.v > $(IDLE_FAULTS)/planted.v
	! cmp -s $(IDLE_CASE)/netlist.v $(IDLE_FAULTS)/planted.v
	sed -f $(IDLE_CASE)/macro_ungated.sed $(IDLE_CASE)/netlist.v > $(IDLE_FAULTS)/macro_planted.v
	! cmp -s $(IDLE_CASE)/netlist.v $(IDLE_FAULTS)/macro_planted.v
	$(call idle_case,$(IDLE_CASE)/netlist.v,$(IDLE_FAULTS)/clean,--macros-must-idle); \
	status=$$?; cat $(IDLE_FAULTS)/clean.log; \
	[ $$status -eq 0 ] || { echo "$@: FAIL, the check did not pass on the case without the fault"; exit 1; }
	$(call expect_failure,$(call idle_case,$(IDLE_FAULTS)/planted.v,$(IDLE_FAULTS)/planted),$(IDLE_FAULTS)/planted.log,\
		'16 not in the list of units clocked in idle' '32.0% of 25 flops get no clock edge')
	$(call expect_failure,$(call idle_case,$(IDLE_FAULTS)/macro_planted.v,$(IDLE_FAULTS)/macro_planted,--macros-must-idle),\
		$(IDLE_FAULTS)/macro_planted.log,'macro u_keep_mem.u_rf clocked in the idle window' '1 macros clocked in the idle window (u_keep_mem.u_rf)')
	for case in used_flop_trunk used_flop_gated; do \
		sed -f $(IDLE_CASE)/$$case.sed $(IDLE_CASE)/netlist.v > $(IDLE_FAULTS)/$$case.v; \
		! cmp -s $(IDLE_CASE)/netlist.v $(IDLE_FAULTS)/$$case.v || { echo "$@: FAIL, the case $$case was not planted"; exit 1; }; \
	done
	$(call idle_case,$(IDLE_FAULTS)/used_flop_trunk.v,$(IDLE_FAULTS)/used_flop_trunk,--used $(IDLE_CASE)/spares_used.tsv --max-clocked 2); \
	status=$$?; cat $(IDLE_FAULTS)/used_flop_trunk.log; \
	[ $$status -eq 0 ] || { echo "$@: FAIL, the check did not pass on the used spare flop on the clock port with the change's list"; exit 1; }
	$(call expect_failure,$(call idle_case,$(IDLE_FAULTS)/used_flop_trunk.v,$(IDLE_FAULTS)/used_flop_unlisted),\
		$(IDLE_FAULTS)/used_flop_unlisted.log,'1 clocked flops outside the list of units clocked in idle (spare_r0_c0_sdfh_1)')
	$(call expect_failure,$(call idle_case,$(IDLE_FAULTS)/used_flop_trunk.v,$(IDLE_FAULTS)/used_flop_count,--used $(IDLE_CASE)/spares_used.tsv --max-clocked 1),\
		$(IDLE_FAULTS)/used_flop_count.log,'2 flops clocked in the idle window' 'more than 1')
	$(call expect_failure,$(call idle_case,$(IDLE_FAULTS)/used_flop_gated.v,$(IDLE_FAULTS)/used_flop_gated,--used $(IDLE_CASE)/spares_used.tsv),\
		$(IDLE_FAULTS)/used_flop_gated.log,'the used spare flops spare_r0_c0_sdfh_1 get no clock edge in the idle window')

# Clock gates in two stretches of the top bench on the RTL: the workload's
# idle stretch, and the directed run's triangle pass that waits for triangles.
# The monitor binds to the kit's clock gates, which sign-off's bench may not
# do, so it runs here and fails the run on any gate that clocks where the
# specification does not let it.
GATE_WATCH_RUNS := workload directed
.PHONY: check-gate-watch test-check-gate-watch
check-gate-watch:
	@mkdir -p $(CHECKS)/sim
	printf '%s\n' $(RTL_DEFINE_ARGS) $(RTL_SOURCES) $(sort $(wildcard $(RTL_MODELS)/*.sv)) $(sort $(wildcard $(TB_DIR)/cells/*.sv)) $(BENCH_SOURCES) \
		$(TB_DIR)/dmm_gate_monitor.sv > $(CHECKS)/sim/gate_watch.f
	@$(call need,$(RTL_SOURCES) $(BENCH_SOURCES) $(TB_DIR)/dmm_gate_monitor.sv)
	sed -e 's/^+define+/gate_watch: define /;t' -e 's/^/gate_watch: read /' $(CHECKS)/sim/gate_watch.f
	status=0; for run in $(GATE_WATCH_RUNS); do \
		$(call simulate,$(CHECKS)/sim/gate_watch.f,foulard_dmm_tb,$(CHECKS)/sim/gate_watch_$$run.log,+test=$$run +period_ns=$(PERIOD_NS) +watch_gates) || status=1; \
		grep -E 'clock gate|^FIGURE shell_lanes|^BENCH' $(CHECKS)/sim/gate_watch_$$run.log | sed "s/^/gate_watch: $$run: /"; \
		grep -q '^BENCH PASS' $(CHECKS)/sim/gate_watch_$$run.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "gate_watch: FAIL, a clock gate ran in a watched stretch or a run failed"; exit 1; fi; \
	echo "gate_watch: PASS"

# copies of the top and the triangle intake with a gate held open in each
# stretch: the lane's unit gate by its test enable, the vertex-store gates by
# position reads in every cycle of the triangle pass. Release 1.0 held the
# lane's setup gate open; since release 1.1 that gate sits below the closed
# unit gate and passes no edge in either stretch, so the fault moved up a level.
GATE_WATCH_FAULTS := $(CHECKS)/faults/gate_watch
GATE_WATCH_PLANTED := foulard_dmm dmm_tri_intake
test-check-gate-watch:
	@mkdir -p $(GATE_WATCH_FAULTS)
	for file in $(GATE_WATCH_PLANTED); do \
		sed -f tests/cases/gates_open/$$file.sed rtl/$$file.sv > $(GATE_WATCH_FAULTS)/$$file.sv; \
		! cmp -s rtl/$$file.sv $(GATE_WATCH_FAULTS)/$$file.sv || { echo "$@: FAIL, the fault in $$file.sv was not planted"; exit 1; }; \
	done
	$(call expect_failure,$(MAKE) --no-print-directory check-gate-watch CHECKS=$(GATE_WATCH_FAULTS) \
		RTL_SOURCES="$(foreach file,$(RTL_SOURCES),$(if $(filter $(GATE_WATCH_PLANTED),$(basename $(notdir $(file)))),$(GATE_WATCH_FAULTS)/$(notdir $(file)),$(file)))" \
		> $(GATE_WATCH_FAULTS)/gate_watch.log 2>&1,$(GATE_WATCH_FAULTS)/gate_watch.log,\
		'idle stretch: clock gate u_unit_gate_spass.u_cell clocks' \
		'triangle pass waiting for triangles: clock gate u_vstore_a.u_read_gate.u_cell clocks' 'gate_watch: FAIL')

# Sign-off's surviving mutants that change only which edges a clock gate
# passes, each planted in a copy of the RTL (patch:number:file:gate). The gate
# watch must fail on every one and name the gate that the mutant opens. The
# lane's entry gate (103) sits below the lane's unit gate, which is closed in
# both watched stretches, so the watch does not see it: 103 is a listed miss
# (doc/checks.rst, "Surviving mutants"). It is still planted and run, and the
# test fails if a listed miss is caught or any other mutant is missed, so the
# list stays true.
# The numbers are those of sign-off's draw for the design in use (release
# 2.4's RTL). Release 2.0's draw no longer holds the result unit's change,
# which the test still plants. The derivative's second lane adds expressions
# to the draw, which then numbers the changes 14, 103, 101 and 109. Its bench
# catches 103, since the held-open entry register then loads the other lane's
# triangle-store reads.
ifeq ($(BLOCK),foulard_dmm_2l)
GATE_WATCH_NUMBERS := 14 103 101 109
else
GATE_WATCH_NUMBERS := 14 101 102 undrawn
endif
GATE_WATCH_MUTANTS := spass_unit_gate_open:$(word 1,$(GATE_WATCH_NUMBERS)):foulard_dmm:u_unit_gate_spass.u_cell \
	shell_entry_gate_open:$(word 2,$(GATE_WATCH_NUMBERS)):dmm_shell:u_spass.g_lane[0].u_lane.g_entry[0].u_entry_gate.u_cell \
	tri_intake_reads_always:$(word 3,$(GATE_WATCH_NUMBERS)):dmm_tri_intake:u_vstore_a.u_macro_gate.u_cell \
	result_enable_set:$(word 4,$(GATE_WATCH_NUMBERS)):dmm_seq:u_result.u_unit_gate.u_cell
GATE_WATCH_MUTANTS_MISSED := $(word 2,$(GATE_WATCH_NUMBERS))
GATE_WATCH_MUTANT_CHECKS := $(CHECKS)/faults/gate_watch_mutants
.PHONY: test-gate-watch-mutants
test-gate-watch-mutants:
	@mkdir -p $(GATE_WATCH_MUTANT_CHECKS)
	status=0; missed=""; for entry in $(GATE_WATCH_MUTANTS); do \
		patch=$${entry%%:*}; rest=$${entry#*:}; number=$${rest%%:*}; rest=$${rest#*:}; module=$${rest%%:*}; gate=$${rest#*:}; \
		folder=$(GATE_WATCH_MUTANT_CHECKS)/$$patch; mkdir -p $$folder; \
		echo "$@: read tests/cases/gate_watch_mutants/$$patch.sed rtl/$$module.sv"; \
		sed -f tests/cases/gate_watch_mutants/$$patch.sed rtl/$$module.sv > $$folder/$$module.sv; \
		if cmp -s rtl/$$module.sv $$folder/$$module.sv; then echo "$@: mutant $$number: $$patch was not planted"; missed="$$missed $$number(not planted)"; continue; fi; \
		sources=$$(for file in $(RTL_SOURCES); do \
			if [ "$$(basename $$file .sv)" = $$module ]; then echo $$folder/$$module.sv; else echo $$file; fi; done | tr '\n' ' '); \
		$(MAKE) --no-print-directory check-gate-watch CHECKS=$$folder RTL_SOURCES="$$sources" > $$folder/gate_watch.log 2>&1; code=$$?; \
		if [ $$code -ne 0 ] && grep -qF "clock gate $$gate clocks" $$folder/gate_watch.log; then \
			grep -m 1 -F "clock gate $$gate clocks" $$folder/gate_watch.log | sed "s/^.*: \([a-z ]*: clock gate\)/$@: mutant $$number caught, \1/"; \
		elif [ $$code -ne 0 ]; then \
			echo "$@: mutant $$number: the gate watch failed without naming $$gate, log $$folder/gate_watch.log"; status=1; missed="$$missed $$number"; \
		else \
			echo "$@: mutant $$number not caught, the gate watch passed, log $$folder/gate_watch.log"; status=1; missed="$$missed $$number"; \
		fi; \
	done; \
	listed=" $(GATE_WATCH_MUTANTS_MISSED)"; \
	if [ "$$missed" != "$$listed" ]; then echo "$@: FAIL, mutants not caught:$$missed; listed misses:$$listed"; exit 1; fi; \
	echo "$@: PASS, every mutant caught but the listed misses:$$listed"

# Scan flush through every chain of the routed netlist, in shift mode, with
# the chains in the order in which they were stitched again along the leaves.
# A spare flop that a change after release puts to use (SPARES_USED) must be
# on the chain that holds the sequencer's control register, between two
# ungated sequencer flops, and ungated itself.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS := 16
check-scan: $(GATE_MODELS)
	@mkdir -p $(CHECKS)/sim
	@$(call need,$(SCAN_NETLIST) $(SPARES_USED))
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(CHECKS)/sim/chains.txt --chains $(SCAN_CHAINS) $(if $(SPARES_USED),--used $(SPARES_USED))
	printf '%s\n' $(GATE_MODELS) $(SCAN_NETLIST) $(TB_DIR)/scan_flush_tb.sv | cat - $(CHECKS)/sim/chains.txt > $(CHECKS)/sim/scan.f
	printf 'scan: read %s\n' $(GATE_MODELS) $(SCAN_NETLIST) $(TB_DIR)/scan_flush_tb.sv
	$(call simulate,$(CHECKS)/sim/scan.f,scan_flush_tb,$(CHECKS)/sim/scan.log); \
	$(call passed,$(CHECKS)/sim/scan.log,^scan:,^scan: PASS)

# Chain 5 of the stand-in breaks in shift mode. A second stand-in holds an
# unused spare flop, which the chain trace leaves out; the same with the spare
# flop put to use, or with an ordinary flop on no chain, must fail. A third
# stands in for a change that uses a spare flop (tests/cases/scan_used/): its
# flush passes, and the trace must fail with the flop beside a gated flop,
# on a chain without the control register, below a unit gate, or off the
# chains.
SCAN_USED := tests/cases/scan_used
SCAN_USED_FAULTS := hop_beside_gated holder_elsewhere used_flop_gated off_chain
scan_used = python3 scripts/scan_chains.py $(1) $(CHECKS)/faults/$(2)_chains.txt --chains 16 --used $(SCAN_USED)/spares_used.tsv \
	> $(CHECKS)/faults/$(2).log 2>&1
test-check-scan: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/faults
	python3 scripts/scan_chains.py tests/cases/scan_broken_chain.v $(CHECKS)/faults/chains.txt
	printf '%s\n' $(CELL_MODELS) tests/cases/scan_broken_chain.v tb/scan_flush_tb.sv | cat - $(CHECKS)/faults/chains.txt > $(CHECKS)/faults/scan.f
	$(call expect_failure,$(call simulate,$(CHECKS)/faults/scan.f,scan_flush_tb,$(CHECKS)/faults/scan.log),$(CHECKS)/faults/scan.log,\
		'scan: chain 5' '15 of 16 chains' 'scan: FAIL')
	python3 scripts/scan_chains.py tests/cases/spare_figures/scan_spare.v $(CHECKS)/faults/spare_chains.txt
	for fault in used_spare_flop unchained_flop; do \
		sed -f tests/cases/spare_faults/$$fault.sed tests/cases/spare_figures/scan_spare.v > $(CHECKS)/faults/$$fault.v; \
		! cmp -s tests/cases/spare_figures/scan_spare.v $(CHECKS)/faults/$$fault.v || { echo "$@: FAIL, the fault $$fault was not planted"; exit 1; }; \
	done
	$(call expect_failure,python3 scripts/scan_chains.py $(CHECKS)/faults/used_spare_flop.v $(CHECKS)/faults/used_spare_chains.txt \
		> $(CHECKS)/faults/used_spare_flop.log 2>&1,$(CHECKS)/faults/used_spare_flop.log,\
		'spare_r0_c0_sdfh_1 (SDFHx1_ASAP7_75t_L)' 'a spare flop put to use (D on logic_n)' 'scan: FAIL' '1 flops outside the chains: spare_r0_c0_sdfh_1')
	$(call expect_failure,python3 scripts/scan_chains.py $(CHECKS)/faults/unchained_flop.v $(CHECKS)/faults/unchained_chains.txt \
		> $(CHECKS)/faults/unchained_flop.log 2>&1,$(CHECKS)/faults/unchained_flop.log,\
		'u_unchained (SDFHx1_ASAP7_75t_L) is outside the chains' 'scan: FAIL' '1 flops outside the chains: u_unchained')
	$(call scan_used,$(SCAN_USED)/netlist.v,scan_used) || { cat $(CHECKS)/faults/scan_used.log; exit 1; }
	grep -F 'used spare flop spare_b0_c0_sdfh_1 on chain 0' $(CHECKS)/faults/scan_used.log
	printf '%s\n' $(CELL_MODELS) tb/cells/clock_gates.sv $(SCAN_USED)/netlist.v tb/scan_flush_tb.sv \
		| cat - $(CHECKS)/faults/scan_used_chains.txt > $(CHECKS)/faults/scan_used.f
	$(call simulate,$(CHECKS)/faults/scan_used.f,scan_flush_tb,$(CHECKS)/faults/scan_used_flush.log); \
	$(call passed,$(CHECKS)/faults/scan_used_flush.log,^scan:,^scan: PASS)
	for fault in $(SCAN_USED_FAULTS); do \
		sed -f $(SCAN_USED)/$$fault.sed $(SCAN_USED)/netlist.v > $(CHECKS)/faults/scan_used_$$fault.v; \
		! cmp -s $(SCAN_USED)/netlist.v $(CHECKS)/faults/scan_used_$$fault.v || { echo "$@: FAIL, the fault $$fault was not planted"; exit 1; }; \
	done
	$(call expect_failure,$(call scan_used,$(CHECKS)/faults/scan_used_hop_beside_gated.v,scan_used_hop_beside_gated),\
		$(CHECKS)/faults/scan_used_hop_beside_gated.log,'takes a hop beside u_seq.errors_reg' 'which is clocked from clk below u_unit_gate.u_cell')
	$(call expect_failure,$(call scan_used,$(CHECKS)/faults/scan_used_holder_elsewhere.v,scan_used_holder_elsewhere),\
		$(CHECKS)/faults/scan_used_holder_elsewhere.log,'is on chain 0' 'which holds no flop of u_seq.control_enable*')
	$(call expect_failure,$(call scan_used,$(CHECKS)/faults/scan_used_used_flop_gated.v,scan_used_used_flop_gated),\
		$(CHECKS)/faults/scan_used_used_flop_gated.log,'is clocked from clk below u_unit_gate.u_cell' 'not on an ungated clock net')
	$(call expect_failure,$(call scan_used,$(CHECKS)/faults/scan_used_off_chain.v,scan_used_off_chain),\
		$(CHECKS)/faults/scan_used_off_chain.log,'1 flops outside the chains: spare_b0_c0_sdfh_1')

# no control output unknown after reset, on the RTL and the routed netlist
RESET_X_NETLIST ?= $(FINAL_NETLIST)
check-reset-x: $(GATE_MODELS)
	@mkdir -p $(CHECKS)/sim
	@$(call need,$(RESET_X_NETLIST))
	printf '%s\n' $(RTL_DEFINE_ARGS) $(RTL_SOURCES) $(sort $(wildcard $(RTL_MODELS)/*.sv)) $(sort $(wildcard $(TB_DIR)/cells/*.sv)) $(TB_DIR)/reset_x_tb.sv > $(CHECKS)/sim/reset_x_rtl.f
	sed -e 's/^+define+/reset_x: define /;t' -e 's/^/reset_x: read /' $(CHECKS)/sim/reset_x_rtl.f
	$(call simulate,$(CHECKS)/sim/reset_x_rtl.f,reset_x_tb,$(CHECKS)/sim/reset_x_rtl.log); \
	$(call passed,$(CHECKS)/sim/reset_x_rtl.log,^reset_x:,^reset_x: PASS)
	printf '%s\n' $(GATE_MODELS) $(RESET_X_NETLIST) $(TB_DIR)/reset_x_tb.sv > $(CHECKS)/sim/reset_x_netlist.f
	sed 's/^/reset_x: read /' $(CHECKS)/sim/reset_x_netlist.f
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
equivalence:
	@$(call need,$(EQUIVALENCE_NETLIST))
	@echo "equivalence: read $(EQUIVALENCE_NETLIST) $(RTL_SOURCES)$(if $(RTL_DEFINES), with $(RTL_DEFINES))"
	$(call equivalence,$(DESIGN),$(RTL_SOURCES),$(EQUIVALENCE_NETLIST),$(SYNTH)/stages,$(CHECK_LIBS),$(CHECKS)/equivalence)

# the final netlist, tree, hold, port-buffer and ECO cells included, with
# test_mode held at 0 as well; make signoff runs the same recipe
define equivalence_final
	@$(call need,$(FINAL_NETLIST))
	@echo "equivalence: read $(FINAL_NETLIST) $(RTL_SOURCES)$(if $(RTL_DEFINES), with $(RTL_DEFINES))"
	$(call equivalence,$(DESIGN),$(RTL_SOURCES),$(FINAL_NETLIST),$(SYNTH)/stages,$(CHECK_LIBS),$(CHECKS)/equivalence_final)
endef

equivalence-final: private EQUIVALENCE_CONSTANTS += test_mode=0
equivalence-final:
	$(equivalence_final)

# The proof must fail on a copy of the netlist with one gate changed, with
# the line that names a difference. The line is held in a variable, since make
# splits the arguments of a call at its comma.
EQUIVALENCE_DIFFERS := 'equivalence: FAIL, the netlist and the RTL differ'
test-equivalence:
	@mkdir -p $(CHECKS)/faults
	@$(call need,$(EQUIVALENCE_NETLIST))
	sed -f tests/cases/equivalence_fault.sed $(EQUIVALENCE_NETLIST) > $(CHECKS)/faults/equivalence_fault.v
	! cmp -s $(EQUIVALENCE_NETLIST) $(CHECKS)/faults/equivalence_fault.v
	$(call expect_failure,$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(CHECKS)/faults/equivalence_fault.v \
		CHECKS=$(CHECKS)/faults > $(CHECKS)/faults/equivalence.log 2>&1,$(CHECKS)/faults/equivalence.log,$(EQUIVALENCE_DIFFERS))

# Wake-up and idle-access bench at the ports, built as sign-off builds its
# benches. Sign-off runs an extra bench only in its coverage and mutant
# checks, not in its bench group, so make ci runs it here as well.
WAKE_BENCH := tests/bench/dmm_wake_tb.sv
WAKE_RUNS := idle_start reset_first_beat vertex_pause triangle_pause error_pauses apb_idle apb_reset_idle
WAKE := $(CHECKS)/bench_wake
WAKE_SOURCES ?= $(RTL_SOURCES)
WAKE_PACKAGE ?= tb/dmm_tb_pkg.sv
WAKE_CELLS ?= tb/cells/clock_gates.sv
WAKE_MODELS ?= $(sort $(wildcard rtl/models/*.sv))
.PHONY: bench-wake test-bench-wake
bench-wake:
	@mkdir -p $(WAKE)
	@$(call need,$(WAKE_SOURCES) $(WAKE_BENCH) $(WAKE_PACKAGE) $(WAKE_CELLS))
	printf '%s\n' $(WAKE_CELLS) $(WAKE_SOURCES) $(WAKE_MODELS) $(WAKE_PACKAGE) $(WAKE_BENCH) > $(WAKE)/files.f
	sed 's/^/bench_wake: read /' $(WAKE)/files.f
	$(if $(RTL_DEFINES),printf 'bench_wake: define %s\n' $(RTL_DEFINES))
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module dmm_wake_tb -Mdir $(WAKE)/obj \
		$(RTL_DEFINE_ARGS) -f $(WAKE)/files.f > $(WAKE)/build.log 2>&1 || { tail -n 20 $(WAKE)/build.log; echo "bench_wake: FAIL, the bench does not build"; exit 1; }
	status=0; for run in $(WAKE_RUNS); do \
		start=$$(date +%s.%N); \
		timeout 120 $(WAKE)/obj/Vdmm_wake_tb +test=$$run +seed=1 +period_ns=$(PERIOD_NS) > $(WAKE)/$$run.log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$code -eq 0 ] && ! grep -q '^BENCH FAIL' $(WAKE)/$$run.log && [ "$$(grep -v '^- ' $(WAKE)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			printf 'bench_wake: %s PASS in %.2f s\n' $$run $$seconds; \
		else \
			printf 'bench_wake: %s FAIL in %.2f s, log %s\n' $$run $$seconds $(WAKE)/$$run.log; \
			grep -m 3 'error:' $(WAKE)/$$run.log | sed "s/^/bench_wake: $$run: /"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "bench_wake: FAIL, a run did not end with BENCH PASS"; exit 1; fi; \
	echo "bench_wake: PASS"

# Faults planted one at a time in a copy of the RTL, each with the runs that
# must fail on it (fault:files:runs, the files joined by +). The enable faults
# of the intakes' framing gates add a register that opens the gate one edge
# late, as the design review's hazard describes. The unit-gate faults remove
# both halves of the wake-up fix at once: the enable register without the
# port's transfer, and the beat offered without the enable. Either half alone
# only delays the handover by one edge, which the ports do not show.
WAKE_FAULTS := intake_enable_late:dmm_intake:idle_start,reset_first_beat,vertex_pause \
	intake_enable_late_in_cluster:dmm_intake:vertex_pause \
	tri_intake_enable_late:dmm_tri_intake:error_pauses \
	ready_in_reset:dmm_intake:reset_first_beat \
	core_end_gated:foulard_dmm:apb_idle \
	acknowledge_kept:dmm_cdc:apb_reset_idle \
	intake_wake_late_unmasked:dmm_seq+dmm_intake:idle_start,reset_first_beat,vertex_pause \
	tri_intake_wake_late_unmasked:dmm_seq+dmm_tri_intake:error_pauses
test-bench-wake:
	@mkdir -p $(WAKE)/faults
	status=0; for entry in $(WAKE_FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; modules=$$(echo $${rest%%:*} | tr + ' '); runs=$$(echo $${rest#*:} | tr , ' '); \
		folder=$(WAKE)/faults/$$fault; mkdir -p $$folder; \
		for module in $$modules; do \
			echo "$@: read tests/cases/wake_faults/$$fault.sed rtl/$$module.sv"; \
			sed -f tests/cases/wake_faults/$$fault.sed rtl/$$module.sv > $$folder/$$module.sv; \
			if cmp -s rtl/$$module.sv $$folder/$$module.sv; then echo "$@: fault $$fault was not planted in $$module.sv"; status=1; fi; \
		done; \
		sources=$$(for file in $(RTL_SOURCES); do name=$$(basename $$file .sv); \
			case " $$modules " in *" $$name "*) echo $$folder/$$name.sv ;; *) echo $$file ;; esac; done | tr '\n' ' '); \
		$(MAKE) --no-print-directory bench-wake WAKE=$$folder WAKE_SOURCES="$$sources" > $$folder/bench_wake.log 2>&1; code=$$?; \
		grep -E '^bench_wake: [a-z_]+ (PASS|FAIL)' $$folder/bench_wake.log | sed "s/^/$@: $$fault: /"; \
		if [ $$code -eq 0 ]; then echo "$@: fault $$fault: the bench passed"; status=1; fi; \
		for run in $$runs; do \
			grep -q "^bench_wake: $$run FAIL" $$folder/bench_wake.log || { echo "$@: fault $$fault: run $$run did not fail"; status=1; }; \
		done; \
	done; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, a planted fault was not caught by the runs that must catch it"; exit 1; fi; \
	echo "$@: PASS, every planted fault failed the runs that must catch it"

# Stop-on-error bench at the ports, built and run as bench-wake builds and
# runs its bench. It reads its case sets from tests/cases/stop_* (written by
# tests/bench/gen_stop_cases.py from the model).
STOP_BENCH := tests/bench/dmm_stop_tb.sv
STOP_RUNS := back_to_back late_vertices resume stray_and_drop write_at_stop no_stop resets_stopped every_flag
STOP := $(CHECKS)/bench_stop
STOP_SOURCES ?= $(RTL_SOURCES)
# CI's run binds the gate monitor, which watches the clock gates in the idle
# stretch of the resets_stopped run.
STOP_PACKAGE ?= tb/dmm_tb_pkg.sv
STOP_CELLS ?= tb/cells/clock_gates.sv
STOP_MODELS ?= $(sort $(wildcard rtl/models/*.sv))
STOP_MONITOR ?=
STOP_PLUSARGS ?=
# The runs are short, so the bench is compiled at -O1 in split functions,
# which halves its build time.
STOP_BUILD_OPTIONS ?= --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1
# threads of each bench build; the planted faults build four at once, and in
# CI with one thread each, since a build spends most of its time compiling
# one file
STOP_THREADS ?= 4
STOP_FAULT_THREADS ?= 2
.PHONY: bench-stop test-bench-stop
bench-stop:
	@mkdir -p $(STOP)
	@$(call need,$(STOP_SOURCES) $(STOP_BENCH) $(STOP_PACKAGE) $(STOP_CELLS) $(STOP_MONITOR))
	printf '%s\n' $(STOP_CELLS) $(STOP_SOURCES) $(STOP_MODELS) $(STOP_PACKAGE) $(STOP_BENCH) $(STOP_MONITOR) > $(STOP)/files.f
	sed 's/^/bench_stop: read /' $(STOP)/files.f
	$(if $(RTL_DEFINES),printf 'bench_stop: define %s\n' $(RTL_DEFINES))
	verilator --binary --timing -j $(STOP_THREADS) -Wno-fatal -Wno-lint -Wno-style $(STOP_BUILD_OPTIONS) --top-module dmm_stop_tb -Mdir $(STOP)/obj \
		$(RTL_DEFINE_ARGS) -f $(STOP)/files.f > $(STOP)/build.log 2>&1 || { tail -n 20 $(STOP)/build.log; echo "bench_stop: FAIL, the bench does not build"; exit 1; }
	status=0; for run in $(STOP_RUNS); do \
		start=$$(date +%s.%N); \
		timeout 120 $(STOP)/obj/Vdmm_stop_tb +test=$$run +seed=1 $(STOP_PLUSARGS) +period_ns=$(PERIOD_NS) > $(STOP)/$$run.log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$code -eq 0 ] && ! grep -q '^BENCH FAIL' $(STOP)/$$run.log && [ "$$(grep -v '^- ' $(STOP)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			printf 'bench_stop: %s PASS in %.2f s\n' $$run $$seconds; \
		else \
			printf 'bench_stop: %s FAIL in %.2f s, log %s\n' $$run $$seconds $(STOP)/$$run.log; \
			grep -m 3 'error:' $(STOP)/$$run.log | sed "s/^/bench_stop: $$run: /"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "bench_stop: FAIL, a run did not end with BENCH PASS"; exit 1; fi; \
	echo "bench_stop: PASS"

# Faults planted one at a time in a copy of the RTL, each a patch in
# tests/cases/stop_faults/ whose header names the run that must fail on it and
# a message that the run's log must hold. The four benches build at once.
STOP_FAULTS := stop_at_end_sent write_wins stop_on_stray flush_at_stop
test-bench-stop:
	status=0; for fault in $(STOP_FAULTS); do \
		folder=$(STOP)/faults/$$fault; \
		rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
		echo "$@: read tests/cases/stop_faults/$$fault.patch"; \
		if ! patch -d $$folder -p1 --no-backup-if-mismatch --quiet < tests/cases/stop_faults/$$fault.patch \
			|| diff -rq rtl $$folder/rtl > /dev/null; then \
			echo "$@: fault $$fault was not planted"; status=1; continue; \
		fi; \
		sources=$$(for file in $(RTL_SOURCES); do echo $$folder/$$file; done | tr '\n' ' '); \
		{ $(MAKE) --no-print-directory bench-stop STOP=$$folder STOP_SOURCES="$$sources" STOP_THREADS=$(STOP_FAULT_THREADS) > $$folder/bench.log 2>&1; \
			echo $$? > $$folder/bench.status; } & \
	done; \
	wait; \
	for fault in $(STOP_FAULTS); do \
		folder=$(STOP)/faults/$$fault; \
		[ -f $$folder/bench.status ] || continue; \
		run=$$(sed -n 's/^Run: //p' tests/cases/stop_faults/$$fault.patch); \
		message=$$(sed -n 's/^Message: //p' tests/cases/stop_faults/$$fault.patch); \
		code=$$(cat $$folder/bench.status); \
		grep -E '^bench_stop: [a-z_]+ (PASS|FAIL)' $$folder/bench.log | sed "s/^/$@: $$fault: /"; \
		if [ $$code -eq 0 ]; then echo "$@: fault $$fault: the bench passed"; status=1; continue; fi; \
		if ! grep -q "^bench_stop: $$run FAIL" $$folder/bench.log; then \
			echo "$@: fault $$fault: run $$run did not fail"; status=1; \
		elif ! grep -qF -- "$$message" $$folder/$$run.log; then \
			echo "$@: fault $$fault: the log of run $$run does not report '$$message'"; status=1; \
		else \
			echo "$@: fault $$fault: run $$run fails with '$$message'"; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, a planted fault was not caught by the run that must catch it"; exit 1; fi; \
	echo "$@: PASS, every planted fault failed the run that must catch it"

# Triangle runs that name one vertex in every triangle, at the ports, built and
# run as bench-stop builds and runs its bench. It reads tests/cases/fan_run,
# fan_banks, pair_run, fan_eight, fan_steps, fan_steps_b3, bipyramid,
# same_bank, fan_five, fan_step122, fan_step10_b3 and bipyramid_step5
# (written by tests/bench/gen_fan_cases.py from the model), and the top
# bench's torus and full sets for the torus runs, which measure the same
# figures on strip-ordered clusters. make ci runs it at one and two lanes, and sign-off
# runs the same runs among its extra benches. The three rim-step runs that
# judge every rim order fail on the present accumulator, a listed miss, so
# they run apart, by make bench-fan-orders.
FAN_BENCH := tests/bench/dmm_fan_tb.sv
FAN_RUNS ?= fan_intake fan_banks_intake pair_intake fan_period torus_intake torus_period same_bank_intake \
	fan_five_period fan_step122_period fan_step10_b3_period bipyramid_step5_period
FAN_ORDER_RUNS := fan_steps_intake fan_steps_b3_intake bipyramid_intake
FAN := $(CHECKS)/bench_fan
FAN_SOURCES ?= $(RTL_SOURCES)
FAN_PACKAGE ?= tb/dmm_tb_pkg.sv
FAN_CELLS ?= tb/cells/clock_gates.sv
FAN_MODELS ?= $(sort $(wildcard rtl/models/*.sv))
FAN_THREADS ?= 4
.PHONY: bench-fan
bench-fan:
	@mkdir -p $(FAN)
	@$(call need,$(FAN_SOURCES) $(FAN_BENCH) $(FAN_PACKAGE) $(FAN_CELLS))
	printf '%s\n' $(FAN_CELLS) $(FAN_SOURCES) $(FAN_MODELS) $(FAN_PACKAGE) $(FAN_BENCH) > $(FAN)/files.f
	sed 's/^/bench_fan: read /' $(FAN)/files.f
	$(if $(RTL_DEFINES),printf 'bench_fan: define %s\n' $(RTL_DEFINES))
	verilator --binary --timing -j $(FAN_THREADS) -Wno-fatal -Wno-lint -Wno-style $(STOP_BUILD_OPTIONS) --top-module dmm_fan_tb -Mdir $(FAN)/obj \
		$(RTL_DEFINE_ARGS) -f $(FAN)/files.f > $(FAN)/build.log 2>&1 || { tail -n 20 $(FAN)/build.log; echo "bench_fan: FAIL, the bench does not build"; exit 1; }
	status=0; for run in $(FAN_RUNS); do \
		start=$$(date +%s.%N); \
		timeout 120 $(FAN)/obj/Vdmm_fan_tb +test=$$run +seed=1 +period_ns=$(PERIOD_NS) > $(FAN)/$$run.log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		grep '^FIGURE' $(FAN)/$$run.log | sed "s/^/bench_fan: $$run: /"; \
		if [ $$code -eq 0 ] && ! grep -q '^BENCH FAIL' $(FAN)/$$run.log && [ "$$(grep -v '^- ' $(FAN)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			printf 'bench_fan: %s PASS in %.2f s\n' $$run $$seconds; \
		else \
			printf 'bench_fan: %s FAIL in %.2f s, log %s\n' $$run $$seconds $(FAN)/$$run.log; \
			grep -m 3 'error:' $(FAN)/$$run.log | sed "s/^/bench_fan: $$run: /"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "bench_fan: FAIL, a run did not end with BENCH PASS"; exit 1; fi; \
	echo "bench_fan: PASS"

# the listed miss: every rim order against the strips
.PHONY: bench-fan-orders
bench-fan-orders:
	$(MAKE) --no-print-directory bench-fan FAN_RUNS="$(FAN_ORDER_RUNS)" FAN=$(FAN)_orders

# Unit benches of the accumulator, each with a cycle model of both add paths of
# every bank: tb/unit/dmm_accum_tb.sv (make bench-accum) and the paths bench
# (make bench-accum-paths), whose passes drive the corners of the two paths.
# Both are built as bench-fan builds its bench and run once for each seed.
# Loops are not unrolled, which cuts the build from about 50 s to about 10 s
# and leaves the runs alike. make bench-accum runs the paths recipe on the unit
# bench. make ci runs both with their planted faults, and sign-off runs seed 1
# of each among its extra benches.
PATHS_BENCH := tests/bench/dmm_accum_paths_tb.sv
PATHS_TOP := dmm_accum_paths_tb
PATHS_NAME := bench_accum_paths
PATHS := $(CHECKS)/bench_accum_paths
PATHS_SOURCES ?= $(RTL_SOURCES)
PATHS_CELLS ?= tb/cells/clock_gates.sv
PATHS_MODELS ?= $(sort $(wildcard rtl/models/*.sv))
PATHS_SEEDS ?= 1 2 3
PATHS_THREADS ?= 4
PATHS_BUILD_OPTIONS ?= --unroll-count 1 $(STOP_BUILD_OPTIONS)
ACCUM_SEEDS ?= 1 2 3 4 5 6 7 8
ACCUM_SETTINGS = PATHS_BENCH=tb/unit/dmm_accum_tb.sv PATHS_TOP=dmm_accum_tb PATHS_NAME=bench_accum \
	PATHS=$(CHECKS)/bench_accum PATHS_FAULTS="$(ACCUM_FAULTS)"
.PHONY: bench-accum-paths test-bench-accum-paths bench-accum test-bench-accum
bench-accum-paths:
	@mkdir -p $(PATHS)
	@$(call need,$(PATHS_SOURCES) $(PATHS_BENCH) $(PATHS_CELLS))
	printf '%s\n' $(PATHS_CELLS) $(PATHS_SOURCES) $(PATHS_MODELS) $(PATHS_BENCH) > $(PATHS)/files.f
	sed 's/^/$(PATHS_NAME): read /' $(PATHS)/files.f
	$(if $(RTL_DEFINES),printf '$(PATHS_NAME): define %s\n' $(RTL_DEFINES))
	verilator --binary --timing -j $(PATHS_THREADS) -Wno-fatal -Wno-lint -Wno-style $(PATHS_BUILD_OPTIONS) --top-module $(PATHS_TOP) -Mdir $(PATHS)/obj \
		$(RTL_DEFINE_ARGS) -f $(PATHS)/files.f > $(PATHS)/build.log 2>&1 || { tail -n 20 $(PATHS)/build.log; echo "$(PATHS_NAME): FAIL, the bench does not build"; exit 1; }
	status=0; for seed in $(PATHS_SEEDS); do \
		run=seed_$$seed; start=$$(date +%s.%N); \
		timeout 60 $(PATHS)/obj/V$(PATHS_TOP) +seed=$$seed +period_ns=$(PERIOD_NS) > $(PATHS)/$$run.log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		grep -E '^(fan|pair) rate: [0-9]+ triangles' $(PATHS)/$$run.log | sed "s/^/$(PATHS_NAME): $$run: /"; \
		if [ $$code -eq 0 ] && ! grep -q '^BENCH FAIL' $(PATHS)/$$run.log && [ "$$(grep -v '^- ' $(PATHS)/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
			printf '$(PATHS_NAME): %s PASS in %.2f s\n' $$run $$seconds; \
		else \
			printf '$(PATHS_NAME): %s FAIL in %.2f s, log %s\n' $$run $$seconds $(PATHS)/$$run.log; \
			grep -m 3 '^mismatch' $(PATHS)/$$run.log | sed "s/^/$(PATHS_NAME): $$run: /"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "$(PATHS_NAME): FAIL, a run did not end with BENCH PASS"; exit 1; fi; \
	echo "$(PATHS_NAME): PASS"

bench-accum:
	@$(MAKE) --no-print-directory bench-accum-paths $(ACCUM_SETTINGS) PATHS_SEEDS="$(ACCUM_SEEDS)"

# Faults planted one at a time in a copy of one accumulator file, each a sed
# script in tests/cases/accum_faults/ with a comment for each bench, named by
# its top module, that gives a line that the bench's seed-1 log must hold. The
# faulted benches build PATHS_FAULT_JOBS at a time.
PATHS_FAULTS := replace_without_give_back:dmm_accum_bank idle_give_back_with_hot_add:dmm_accum_bank \
	acquire_without_backlog:dmm_accum_bank hot_take_sum_inverted:dmm_accum_bank carry_plan_late:dmm_accum_bank \
	release_before_drain:dmm_accum_bank clean_kept:dmm_accum_bank backlog_three:dmm_accum_queue \
	run_ignored:dmm_accum_bank quiet_kept_on_naming:dmm_accum_bank hot_newest_marked:dmm_accum_queue \
	queue_depth_eight:dmm_accum_queue marks_neighbour_word:dmm_accum_queue marks_after_release:dmm_accum_queue
ACCUM_FAULTS := $(PATHS_FAULTS)
PATHS_FAULT_JOBS ?= 4
PATHS_FAULT_THREADS ?= 1
test-bench-accum-paths:
	status=0; jobs=0; for entry in $(PATHS_FAULTS); do \
		fault=$${entry%%:*}; module=$${entry#*:}; folder=$(PATHS)/faults/$$fault; \
		rm -rf $$folder; mkdir -p $$folder; \
		echo "test_$(PATHS_NAME): read tests/cases/accum_faults/$$fault.sed rtl/$$module.sv"; \
		sed -f tests/cases/accum_faults/$$fault.sed rtl/$$module.sv > $$folder/$$module.sv; \
		if cmp -s rtl/$$module.sv $$folder/$$module.sv; then echo "test_$(PATHS_NAME): fault $$fault was not planted in $$module.sv"; status=1; continue; fi; \
		sources=$$(for file in $(RTL_SOURCES); do case $$file in rtl/$$module.sv) echo $$folder/$$module.sv ;; *) echo $$file ;; esac; done | tr '\n' ' '); \
		{ $(MAKE) --no-print-directory bench-accum-paths PATHS=$$folder PATHS_SOURCES="$$sources" PATHS_SEEDS=1 PATHS_THREADS=$(PATHS_FAULT_THREADS) \
			> $$folder/bench.log 2>&1; echo $$? > $$folder/bench.status; } & \
		jobs=$$((jobs + 1)); if [ $$jobs -ge $(PATHS_FAULT_JOBS) ]; then wait; jobs=0; fi; \
	done; \
	wait; \
	for entry in $(PATHS_FAULTS); do \
		fault=$${entry%%:*}; folder=$(PATHS)/faults/$$fault; \
		[ -f $$folder/bench.status ] || continue; \
		message=$$(sed -n 's/^# $(PATHS_TOP): //p' tests/cases/accum_faults/$$fault.sed); \
		grep -E '^$(PATHS_NAME): seed_1 (PASS|FAIL)' $$folder/bench.log | sed "s/^/test_$(PATHS_NAME): $$fault: /"; \
		if [ "$$(cat $$folder/bench.status)" -eq 0 ]; then echo "test_$(PATHS_NAME): fault $$fault: the bench passed"; status=1; \
		elif ! grep -q '^$(PATHS_NAME): seed_1 FAIL' $$folder/bench.log; then echo "test_$(PATHS_NAME): fault $$fault: the bench did not run"; status=1; \
		elif [ -z "$$message" ] || ! grep -qF -- "$$message" $$folder/seed_1.log; then \
			echo "test_$(PATHS_NAME): fault $$fault: the log does not report '$$message'"; status=1; \
		else \
			echo "test_$(PATHS_NAME): fault $$fault: fails with '$$message'"; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "test_$(PATHS_NAME): FAIL, a planted fault did not fail the bench as its script says"; exit 1; fi; \
	echo "test_$(PATHS_NAME): PASS, every planted fault failed the bench"

test-bench-accum:
	@$(MAKE) --no-print-directory test-bench-accum-paths $(ACCUM_SETTINGS)

# The test command of every landing, for release 2.0 and the derivative side
# by side. The steps of each design are grouped in chains: a chain runs its
# steps one after the other, and the chains of both designs run side by side
# while their threads fit in CI_CORES, the first chains of the lists first.
# A step after place in its chain waits for the design's placement, as does
# the early run, and is not run, so counted as failed, when it fails. Every
# step has its log in its design's build folder (build/ci and
# build/foulard_dmm_2l/ci). The stop and wake benches, their planted faults
# and the gate watch run on release 2.0's RTL; the flow runs through global
# placement at the period of each design file, with its checks, its proof and
# sign-off's early run under the configuration of the same name.
CI := $(BUILD_ROOT)/ci
CI_CORES := 15
CI_DESIGNS := foulard_dmm_1ghz foulard_dmm_2l
# The cell list's planted failure runs first in its chain, so that only one
# make at a time builds the cell list, and it runs even where place fails.
CI_CHAINS.foulard_dmm_1ghz := function \
	test-check-celllist+place+check-floorplan+test-check-floorplan+check-pin-sides+test-check-pin-sides+check-spares-place+test-check-spares+check-celllist+equivalence+test-equivalence \
	early tools+lock+test-bench-stop+test-bench-wake+check-gate-watch+test-check-gate-watch+test-gate-watch-mutants \
	bench-stop bench-wake bench-fan bench-accum-paths+test-bench-accum-paths+bench-accum+test-bench-accum
CI_CHAINS.foulard_dmm_2l := function \
	place+check-floorplan+check-pin-sides+test-check-pin-sides+lane-paths+check-celllist+equivalence early bench-fan
CI_PLACED_STEPS := early
# threads of each step as its recipe and the block's setup pin them; every
# other step takes one
CI_THREADS := function:4 place:4 early:2 equivalence:2 test-equivalence:2 \
	bench-stop:4 bench-wake:4 test-bench-stop:4 test-bench-wake:4 bench-fan:4 bench-accum-paths:4 test-bench-accum-paths:4 \
	bench-accum:4 test-bench-accum:4
.PHONY: ci $(addprefix ci-,function early place check-floorplan check-pin-sides test-check-pin-sides lane-paths check-spares-place \
	test-check-spares test-check-floorplan check-celllist test-check-celllist equivalence test-equivalence tools lock \
	bench-stop bench-wake bench-fan bench-accum-paths bench-accum test-bench-stop test-bench-wake test-bench-accum-paths \
	test-bench-accum check-gate-watch test-check-gate-watch test-gate-watch-mutants)
ci:
	@python3 scripts/ci_steps.py --cores $(CI_CORES) $(addprefix --threads ,$(CI_THREADS)) $(addprefix --placed ,$(CI_PLACED_STEPS)) \
		$(foreach design,$(CI_DESIGNS),--design $(design) designs/$(design).json $(call build_root,$(design))/ci $(CI_CHAINS.$(design)))

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/function

ci-tools: tool-versions

# the project's locked files against the lock beside the checkout
ci-lock:
	signoff lock

# The stop bench binds the gate monitor, so that its clear of ERRORS.stopped
# in idle also fails on any unit gate that clocks there.
ci-bench-stop:
	$(MAKE) --no-print-directory bench-stop STOP_MONITOR=tb/dmm_gate_monitor.sv STOP_PLUSARGS=+watch_gates

ci-test-bench-stop:
	$(MAKE) --no-print-directory test-bench-stop STOP_FAULT_THREADS=1

ci-bench-wake: bench-wake

ci-bench-fan: bench-fan

ci-bench-accum-paths: bench-accum-paths

ci-test-bench-accum-paths: test-bench-accum-paths

ci-bench-accum: bench-accum

ci-test-bench-accum: test-bench-accum

ci-test-bench-wake: test-bench-wake

ci-place: place

ci-check-floorplan: check-floorplan

ci-check-spares-place: check-spares-place

ci-check-pin-sides:
	$(MAKE) --no-print-directory check-pin-sides PIN_SIDES_LAYOUT=$(PLACE_DEF)

ci-test-check-pin-sides:
	$(MAKE) --no-print-directory test-check-pin-sides PIN_SIDES_LAYOUT=$(PLACE_DEF)

ci-lane-paths: lane-paths

ci-test-check-spares: test-check-spares

ci-test-check-floorplan: test-check-floorplan

ci-check-celllist: check-celllist

ci-test-check-celllist: test-check-celllist

ci-equivalence: equivalence

ci-test-equivalence: test-equivalence

ci-check-gate-watch: check-gate-watch

ci-test-check-gate-watch: test-check-gate-watch

ci-test-gate-watch-mutants: test-gate-watch-mutants

# The placed DEF is there from the place step. The recipe does not ask make
# to check the flow's stages, since other steps do so at the same time.
ci-early:
	@$(call need,$(PLACE_DEF))
	signoff run $(SIGNOFF_CONFIG) -j 2 --early $(PLACE_DEF) --out $(CI)/early

# functional changes after release
include eco/synth.mk eco/patch.mk eco/layout.mk eco/views.mk eco/faults.mk
