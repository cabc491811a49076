# Layout of a functional change on the released database. In metal-only mode
# the stage maps each new cell of the patch to a free spare of its function
# within ECO_SPARE_DISTANCE um (Manhattan, from the centroid of the pins that
# its nets reach), cuts its inputs from the group's tie net and writes the
# patched DEF (flow/functional_eco.tcl). A new register takes the free spare
# flop nearest to the clock net of the registers beside it, its clock pin
# moves to that net, and it is stitched into a scan hop between two of them.
# The branches that served only the pins that left a net are cut away
# (eco/def_splice.py prune). A session of its own routes the changed nets
# with every other net held as special wiring (eco/metal_route.tcl), their
# wiring alone is spliced into the patched DEF (eco/def_splice.py splice),
# and the result is checked and timed (eco/metal_check.tcl). No cell is
# added, moved, resized or removed and the fill stays, which
# eco/layout_diff.py checks against the start, with the moved clock pins as
# the only change to clock nets. In all-layer mode the stage places new cells
# on free sites, routes incrementally and repairs the touched paths, as
# release 1.2 did.
ECO_LAYOUT ?= $(ECO_DIR)/final
ECO_LAYOUT_DB := $(ECO_LAYOUT)/$(DESIGN).odb
ECO_LAYOUT_DEF := $(ECO_LAYOUT)/$(DESIGN).def
ECO_LAYOUT_GDS := $(ECO_LAYOUT)/$(DESIGN).gds
ECO_LAYOUT_PATCH ?= $(ECO_PATCH_JSON)
ECO_MODES := func shift
# The nearest group lies within 20 um of every standard cell (about 28 um
# Manhattan), so 40 um reaches the nearest group and most of its neighbours.
ECO_SPARE_DISTANCE ?= 40
# Routing of the changed nets. The signal nets that the stage routes keep to
# ECO_NET_LAYERS apart from the ways into pins: new wires on M4 and above put
# line ends and vias beside the start's wiring that the DRC deck's
# parallel-run and via-width rules mark (run report "Release 1.2 ECO on the
# route 9 database", section "DRC markers against release 1.1"). Clock nets
# keep their own rule and the flow's clock layers. A net that only gains pins
# keeps its wires and gets branches (ECO_KEEP_GAINED = 1), and a net that
# loses pins keeps the wires that its other pins still use (ECO_PRUNE_LOST =
# 1), so that a clock net that loses a sink keeps its timing.
ECO_NET_LAYERS ?= M2-M3
ECO_KEEP_GAINED ?= 1
ECO_PRUNE_LOST ?= 1
# Setup on the paths through the changed nets below ECO_SETUP_TARGET ps fails
# the stage. Hold below ECO_HOLD_TARGET ps at either corner gets a spare
# buffer in front of the endpoint, in up to ECO_HOLD_ROUNDS further rounds of
# the stage. The targets are the flow's own margins on its extraction, which
# read hold about 2.4 ps above sign-off's.
ECO_SETUP_TARGET ?= 45
ECO_HOLD_TARGET ?= 8
ECO_HOLD_ROUNDS ?= 2

.PHONY: eco-layout eco-gds eco-views eco-picture test-eco-no-spare test-eco-layout-diff
eco-layout: $(ECO_LAYOUT_DB)

$(ECO_LAYOUT)/inputs.sha256: $(ECO_START_DB) $(ALLOWED_LIST) $(ECO_LAYOUT_PATCH) FORCE
	$(call input_hashes,$(ECO_START_DB) $(ECO_START_DEF) $(ECO_LAYOUT_PATCH) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/functional_eco.tcl eco/patch_table.py eco/metal_route.tcl eco/def_splice.py eco/metal_check.tcl eco/hold_spares.py eco/mode_timing.tcl eco/layout_diff.py tools/hold_repair.tcl flow/recovery_views.tcl flow/libraries.tcl flow/clock_report.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION) $(ECO_MODE) $(ECO_SPARE_DISTANCE) $(ECO_NET_LAYERS) $(ECO_KEEP_GAINED) $(ECO_PRUNE_LOST) $(ECO_SETUP_TARGET) $(ECO_HOLD_TARGET) $(ECO_HOLD_ROUNDS))

# eco_stage PATCH OUT: the first session of the stage, which applies the patch
eco_stage = python3 eco/patch_table.py $(1) $(2)/patch.tsv && \
	ECO_MODE=$(ECO_MODE) ECO_SPARE_DISTANCE=$(ECO_SPARE_DISTANCE) ECO_NET_LAYERS=$(ECO_NET_LAYERS) ECO_KEEP_GAINED=$(ECO_KEEP_GAINED) \
	ECO_PRUNE_LOST=$(ECO_PRUNE_LOST) IN_DB=$(ECO_START_DB) SDC=constraints/flow.sdc PATCH_TABLE=$(2)/patch.tsv OUT_DIR=$(2) \
	$(call layout,flow/functional_eco.tcl,$(2)/eco.log)

# Setup and hold by mode and corner, of the start and of the change, in one
# table: mode, corner, then setup WNS and TNS and hold WNS and TNS of each.
$(ECO_LAYOUT_DB) $(ECO_LAYOUT_DEF) &: $(ECO_LAYOUT)/inputs.sha256
ifeq ($(ECO_MODE),metal_only)
	rm -rf $(ECO_LAYOUT)/patch $(ECO_LAYOUT)/route $(ECO_LAYOUT)/rounds && mkdir -p $(ECO_LAYOUT)/rounds
	cp $(ECO_LAYOUT_PATCH) $(ECO_LAYOUT)/rounds/patch_0.json
	round=0; while :; do \
		rm -rf $(ECO_LAYOUT)/patch $(ECO_LAYOUT)/route && mkdir -p $(ECO_LAYOUT)/patch $(ECO_LAYOUT)/route; \
		echo "eco-layout: round $$round, patch $(ECO_LAYOUT)/rounds/patch_$$round.json"; \
		$(call eco_stage,$(ECO_LAYOUT)/rounds/patch_$$round.json,$(ECO_LAYOUT)/patch) || { tail -n 30 $(ECO_LAYOUT)/patch/eco.log; exit 1; }; \
		! $(call layout_faults,$(ECO_LAYOUT)/patch/eco.log) || exit 1; \
		grep -E '^eco:' $(ECO_LAYOUT)/patch/eco.log; \
		python3 eco/def_splice.py prune $(ECO_LAYOUT)/patch/patched.def $(ECO_LAYOUT)/patch/pins.tsv $(TECH_LEF) \
			$(ECO_LAYOUT)/patch/pruned.def > $(ECO_LAYOUT)/patch/prune.log; status=$$?; cat $(ECO_LAYOUT)/patch/prune.log; [ $$status -eq 0 ] || exit 1; \
		ECO_NET_LAYERS=$(ECO_NET_LAYERS) IN_DEF=$(ECO_LAYOUT)/patch/pruned.def NETS=$(ECO_LAYOUT)/patch/changed_nets.txt \
			KEPT=$(ECO_LAYOUT)/patch/kept_nets.txt OUT_DIR=$(ECO_LAYOUT)/route \
			$(call layout,eco/metal_route.tcl,$(ECO_LAYOUT)/route/route.log) || { tail -n 30 $(ECO_LAYOUT)/route/route.log; exit 1; }; \
		grep -E '^metal_route:' $(ECO_LAYOUT)/route/route.log; \
		python3 eco/def_splice.py splice $(ECO_LAYOUT)/patch/pruned.def $(ECO_LAYOUT)/route/routed.def $(ECO_LAYOUT)/patch/changed_nets.txt \
			$(ECO_LAYOUT_DEF) $(ECO_LAYOUT)/patch/kept_nets.txt || exit 1; \
		python3 eco/layout_diff.py $(ECO_START_DEF) $(ECO_LAYOUT_DEF) --metal-only $(ECO_LAYOUT)/patch/changed_nets.txt \
			--removed $(ECO_LAYOUT)/patch/dead_nets.txt --clock-moves $(ECO_LAYOUT)/patch/clock_moves.tsv \
			> $(ECO_LAYOUT)/layout_diff.txt; status=$$?; cat $(ECO_LAYOUT)/layout_diff.txt; [ $$status -eq 0 ] || exit 1; \
		SETUP_TARGET=$(ECO_SETUP_TARGET) HOLD_TARGET=$(ECO_HOLD_TARGET) IN_DEF=$(ECO_LAYOUT_DEF) SDC=constraints/flow.sdc \
			NETS=$(ECO_LAYOUT)/patch/changed_nets.txt CLOCK_MOVES=$(ECO_LAYOUT)/patch/clock_moves.tsv OUT_DIR=$(ECO_LAYOUT) \
			$(call layout,eco/metal_check.tcl,$(ECO_LAYOUT)/check.log); status=$$?; \
		grep -E '^metal_check:' $(ECO_LAYOUT)/check.log || tail -n 30 $(ECO_LAYOUT)/check.log; \
		! $(call layout_faults,$(ECO_LAYOUT)/check.log) || exit 1; \
		[ $$status -eq 0 ] && break; \
		if [ ! -s $(ECO_LAYOUT)/hold_misses.tsv ] || [ $$round -ge $(ECO_HOLD_ROUNDS) ]; then exit 1; fi; \
		python3 eco/hold_spares.py $(ECO_LAYOUT)/rounds/patch_$$round.json $(ECO_LAYOUT)/hold_misses.tsv \
			$(ECO_LAYOUT)/rounds/patch_$$((round + 1)).json || exit 1; \
		round=$$((round + 1)); \
	done
else
	$(call eco_stage,$(ECO_LAYOUT_PATCH),$(ECO_LAYOUT)) || { tail -n 30 $(ECO_LAYOUT)/eco.log; exit 1; }
	! $(call layout_faults,$(ECO_LAYOUT)/eco.log)
	grep -E '^(eco|hold|checks):' $(ECO_LAYOUT)/eco.log
	python3 eco/layout_diff.py $(ECO_START_DEF) $(ECO_LAYOUT_DEF) > $(ECO_LAYOUT)/layout_diff.txt; status=$$?; cat $(ECO_LAYOUT)/layout_diff.txt; exit $$status
endif
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(ECO_LAYOUT)/$(DESIGN).v $(MACROS)
	for mode in $(ECO_MODES); do \
		for layout in start:$(ECO_START_DB) eco:$(ECO_LAYOUT_DB); do \
			MODE=$$mode IN_DB=$${layout#*:} SDC=constraints/$$mode.sdc OUT=$(ECO_LAYOUT)/timing_$${layout%%:*}_$$mode.tsv \
				$(if $(filter metal_only,$(ECO_MODE)),ENDPOINTS=$(ECO_LAYOUT)/touched_endpoints.txt TOUCHED_OUT=$(ECO_LAYOUT)/touched_$${layout%%:*}_$$mode.tsv) \
				$(call layout,eco/mode_timing.tcl,$(ECO_LAYOUT)/timing_$${layout%%:*}_$$mode.log) \
				|| { tail -n 20 $(ECO_LAYOUT)/timing_$${layout%%:*}_$$mode.log; exit 1; }; \
			! $(call layout_faults,$(ECO_LAYOUT)/timing_$${layout%%:*}_$$mode.log) || exit 1; \
		done; \
	done
	cat $(addprefix $(ECO_LAYOUT)/timing_start_,$(addsuffix .tsv,$(ECO_MODES))) > $(ECO_LAYOUT)/timing_start.tsv
	cat $(addprefix $(ECO_LAYOUT)/timing_eco_,$(addsuffix .tsv,$(ECO_MODES))) | cut -f 3- \
		| paste $(ECO_LAYOUT)/timing_start.tsv - > $(ECO_LAYOUT)/timing_modes.tsv
	awk -F '\t' '{ printf "eco timing: %s %s: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps\n", $$1, $$2, $$3, $$7, $$5, $$9 }' \
		$(ECO_LAYOUT)/timing_modes.tsv
ifeq ($(ECO_MODE),metal_only)
	cat $(addprefix $(ECO_LAYOUT)/touched_start_,$(addsuffix .tsv,$(ECO_MODES))) > $(ECO_LAYOUT)/touched_start.tsv
	cat $(addprefix $(ECO_LAYOUT)/touched_eco_,$(addsuffix .tsv,$(ECO_MODES))) | cut -f 3- \
		| paste $(ECO_LAYOUT)/touched_start.tsv - > $(ECO_LAYOUT)/touched_modes.tsv
	awk -F '\t' '{ printf "eco timing, touched paths: %s %s: setup %s -> %s ps (%s), hold %s -> %s ps (%s)\n", $$1, $$2, $$3, $$7, $$8, $$5, $$9, $$10 }' \
		$(ECO_LAYOUT)/touched_modes.tsv
endif

# GDS with the platform's layer map, as make gds streams the release
eco-gds: $(ECO_LAYOUT_GDS)

$(ECO_LAYOUT_GDS): $(ECO_LAYOUT_DEF) flow/stream.py
	$(call stream,$(LAYER_MAP),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(CELL_GDS),$(ECO_LAYOUT_DEF),$(DESIGN),$(EMPTY_MASTERS),$@) || { tail -n 20 $@.log; rm -f $@; exit 1; }
	grep '^stream:' $@.log

# The stage must fail, and name the function, on a patch whose new cell has a
# function that no spare group holds: release 1.4's patch with the NOR2 of the
# stop record's read term made a three-input NAND.
ECO_NO_SPARE := $(ECO_DIR)/faults/no_spare
test-eco-no-spare: $(ECO_PATCH_JSON)
	@mkdir -p $(ECO_NO_SPARE)
	sed -f tests/cases/eco_layout/no_spare.sed $(ECO_PATCH_JSON) > $(ECO_NO_SPARE)/patch.json
	! cmp -s $(ECO_PATCH_JSON) $(ECO_NO_SPARE)/patch.json
	$(call expect_failure,$(call eco_stage,$(ECO_NO_SPARE)/patch.json,$(ECO_NO_SPARE)),$(ECO_NO_SPARE)/eco.log,\
		'eco: no spare group holds the function NAND3')

# The layout comparison must fail on a copy of the ECO's DEF with one filler
# taken out and one wire of a net outside the change moved by one unit, and
# on a copy with one more register taken off the trunk net that the used
# spare flop joins.
ECO_LAYOUT_DIFF = python3 eco/layout_diff.py $(ECO_START_DEF) $(1) --metal-only $(ECO_LAYOUT)/patch/changed_nets.txt \
	--removed $(ECO_LAYOUT)/patch/dead_nets.txt --clock-moves $(ECO_LAYOUT)/patch/clock_moves.tsv
test-eco-layout-diff:
	@mkdir -p $(ECO_LAYOUT)/faults
	@test -f $(ECO_LAYOUT_DEF) || { echo "$@: FAIL, no file $(ECO_LAYOUT_DEF)"; exit 1; }
	for fault in filler_and_wire clock_pin; do \
		sed -f tests/cases/eco_layout/$$fault.sed $(ECO_LAYOUT_DEF) > $(ECO_LAYOUT)/faults/$$fault.def; \
		! cmp -s $(ECO_LAYOUT_DEF) $(ECO_LAYOUT)/faults/$$fault.def || { echo "$@: FAIL, fault $$fault was not planted"; exit 1; }; \
	done
	$(call expect_failure,$(call ECO_LAYOUT_DIFF,$(ECO_LAYOUT)/faults/filler_and_wire.def) > $(ECO_LAYOUT)/faults/filler_and_wire.log 2>&1,\
		$(ECO_LAYOUT)/faults/filler_and_wire.log,'1 fillers added or removed' 'nets outside the change with other pins or wiring' 'layout_diff: FAIL')
	$(call expect_failure,$(call ECO_LAYOUT_DIFF,$(ECO_LAYOUT)/faults/clock_pin.def) > $(ECO_LAYOUT)/faults/clock_pin.log 2>&1,\
		$(ECO_LAYOUT)/faults/clock_pin.log,'clock net clknet_leaf_32_clk has other pin changes than the moved clock pins' 'layout_diff: FAIL')

# The change's cells on the routed layout: the block with a ring around them,
# and a view around them.
eco-picture: $(ECO_LAYOUT)/layout.png

$(ECO_LAYOUT)/layout.png: $(ECO_LAYOUT_GDS) eco/picture.py
	cut -f 2- $(ECO_LAYOUT)/patch/spares_used.tsv | awk -F '\t' 'BEGIN { OFS = "\t" } { print $$1, "patch", $$3, $$4, $$5, $$6 }' > $(ECO_LAYOUT)/new_cells.txt
	klayout -zz -r eco/picture.py -rd gds=$(ECO_LAYOUT_GDS) -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd cells=$(ECO_LAYOUT)/new_cells.txt \
		-rd out=$@ > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	grep '^picture:' $@.log
