ECO_LAYOUT ?= $(ECO_DIR)/final
ECO_LAYOUT_DB := $(ECO_LAYOUT)/$(DESIGN).odb
ECO_LAYOUT_DEF := $(ECO_LAYOUT)/$(DESIGN).def
ECO_LAYOUT_GDS := $(ECO_LAYOUT)/$(DESIGN).gds
ECO_LAYOUT_PATCH ?= $(ECO_PATCH_JSON)
ECO_MODES := func shift

# spares within 40 um (Manhattan) reach the nearest group and most of its
# neighbours
ECO_SPARE_DISTANCE ?= 40

# routing of the changed nets
# new signal wires on M4 and above put line ends and vias beside the base's
# wiring that the DRC deck's parallel-run and via-width rules mark (run
# record "Release 1.2 ECO on the route 9 database"), so they keep to M2 and M3
ECO_NET_LAYERS ?= M2-M3
ECO_KEEP_GAINED ?= 1
ECO_PRUNE_LOST ?= 1

# touched paths
# the flow's extraction reads hold about 2.4 ps above sign-off's, hence 8 ps
ECO_SETUP_TARGET ?= 20
ECO_HOLD_TARGET ?= 8
# the first repair round measures what a spare buffer gains and the second adds
# as many as that asks for; a third mends a chain whose farther spares gain less
ECO_HOLD_ROUNDS ?= 3

.PHONY: eco-layout eco-gds eco-picture test-eco-no-spare test-eco-layout-diff
eco-layout: $(ECO_LAYOUT_DB)

$(ECO_LAYOUT)/inputs.sha256: $(ECO_START_DB) $(ALLOWED_LIST) $(ECO_LAYOUT_PATCH) FORCE
	$(call input_hashes,$(ECO_START_DB) $(ECO_START_DEF) $(ECO_LAYOUT_PATCH) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/functional_eco.tcl eco/patch_table.py eco/metal_route.tcl eco/def_splice.py eco/metal_check.tcl eco/hold_spares.py eco/mode_timing.tcl eco/layout_diff.py tools/hold_repair.tcl flow/recovery_views.tcl flow/libraries.tcl flow/clock_report.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION) CLK_PERIOD=$(CLK_PERIOD) $(ECO_MODE) $(ECO_SPARE_DISTANCE) $(ECO_NET_LAYERS) $(ECO_KEEP_GAINED) $(ECO_PRUNE_LOST) $(ECO_SETUP_TARGET) $(ECO_HOLD_TARGET) $(ECO_HOLD_ROUNDS))

# eco_stage PATCH OUT
eco_stage = python3 eco/patch_table.py $(1) $(2)/patch.tsv && \
	ECO_MODE=$(ECO_MODE) ECO_SPARE_DISTANCE=$(ECO_SPARE_DISTANCE) ECO_NET_LAYERS=$(ECO_NET_LAYERS) ECO_KEEP_GAINED=$(ECO_KEEP_GAINED) \
	ECO_PRUNE_LOST=$(ECO_PRUNE_LOST) IN_DB=$(ECO_START_DB) SDC=constraints/flow.sdc PATCH_TABLE=$(2)/patch.tsv OUT_DIR=$(2) \
	$(call layout,flow/functional_eco.tcl,$(2)/eco.log)

$(ECO_LAYOUT_DB) $(ECO_LAYOUT_DEF) &: $(ECO_LAYOUT)/inputs.sha256
ifeq ($(ECO_MODE),metal_only)
	rm -rf $(ECO_LAYOUT)/patch $(ECO_LAYOUT)/route $(ECO_LAYOUT)/rounds && mkdir -p $(ECO_LAYOUT)/rounds
	cp $(ECO_LAYOUT_PATCH) $(ECO_LAYOUT)/rounds/patch_0.json
	round=0; while :; do \
		rm -rf $(ECO_LAYOUT)/patch $(ECO_LAYOUT)/route $(ECO_LAYOUT)/hold_misses.tsv && mkdir -p $(ECO_LAYOUT)/patch $(ECO_LAYOUT)/route; \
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
		[ ! -f $(ECO_LAYOUT)/hold_misses.tsv ] || cp $(ECO_LAYOUT)/hold_misses.tsv $(ECO_LAYOUT)/rounds/hold_misses_$$round.tsv; \
		if [ ! -s $(ECO_LAYOUT)/hold_misses.tsv ] || [ $$round -ge $(ECO_HOLD_ROUNDS) ]; then exit 1; fi; \
		python3 eco/hold_spares.py $(ECO_LAYOUT)/rounds/patch_$$round.json $(ECO_LAYOUT)/hold_misses.tsv \
			$(ECO_LAYOUT)/rounds/hold_buffers.tsv $(ECO_HOLD_TARGET) $(ECO_LAYOUT)/rounds/patch_$$((round + 1)).json || exit 1; \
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

eco-gds: $(ECO_LAYOUT_GDS)

$(ECO_LAYOUT_GDS): $(ECO_LAYOUT_DEF) flow/stream.py flow/gds_dates.py
	$(call stream_gds,$(ECO_LAYOUT_DEF),$@) || { tail -n 20 $@.log; rm -f $@; exit 1; }
	grep -E '^(stream|gds_dates):' $@.log

# a function that no spare group holds
ECO_NO_SPARE := $(ECO_DIR)/faults/no_spare
test-eco-no-spare: $(ECO_PATCH_JSON)
	@mkdir -p $(ECO_NO_SPARE)
	sed -f tests/cases/eco_layout/no_spare.sed $(ECO_PATCH_JSON) > $(ECO_NO_SPARE)/patch.json
	! cmp -s $(ECO_PATCH_JSON) $(ECO_NO_SPARE)/patch.json
	$(call expect_failure,$(call eco_stage,$(ECO_NO_SPARE)/patch.json,$(ECO_NO_SPARE)),$(ECO_NO_SPARE)/eco.log,\
		'eco: no spare group holds the function NAND3')

# a filler taken out, a wire moved, a register taken off its clock net
ECO_LAYOUT_DIFF = python3 eco/layout_diff.py $(ECO_START_DEF) $(1) --metal-only $(ECO_LAYOUT)/patch/changed_nets.txt \
	--removed $(ECO_LAYOUT)/patch/dead_nets.txt --clock-moves $(ECO_LAYOUT)/patch/clock_moves.tsv
eco_layout_fault = $(call expect_failure,$(call ECO_LAYOUT_DIFF,$(ECO_LAYOUT)/faults/$(1).def) > $(ECO_LAYOUT)/faults/$(1).log 2>&1,\
	$(ECO_LAYOUT)/faults/$(1).log,$(2) 'layout_diff: FAIL')
test-eco-layout-diff:
	@mkdir -p $(ECO_LAYOUT)/faults
	@$(call need,$(ECO_LAYOUT_DEF))
	for fault in filler wire clock_pin; do \
		sed -f tests/cases/eco_layout/$$fault.sed $(ECO_LAYOUT_DEF) > $(ECO_LAYOUT)/faults/$$fault.def; \
		! cmp -s $(ECO_LAYOUT_DEF) $(ECO_LAYOUT)/faults/$$fault.def || { echo "$@: FAIL, fault $$fault was not planted"; exit 1; }; \
	done
	$(call eco_layout_fault,filler,'1 fillers added or removed')
	$(call eco_layout_fault,wire,'nets outside the change with other pins or wiring')
	$(call eco_layout_fault,clock_pin,'clock net changes other than the moved clock pins')

# the change's cells ringed on the block, and a view around them
eco-picture: $(ECO_LAYOUT)/layout.png

$(ECO_LAYOUT)/layout.png: $(ECO_LAYOUT_GDS) eco/picture.py
	cut -f 2- $(ECO_LAYOUT)/patch/spares_used.tsv | awk -F '\t' 'BEGIN { OFS = "\t" } { print $$1, "patch", $$3, $$4, $$5, $$6 }' > $(ECO_LAYOUT)/new_cells.txt
	klayout -zz -r eco/picture.py -rd gds=$(ECO_LAYOUT_GDS) -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd cells=$(ECO_LAYOUT)/new_cells.txt \
		-rd out=$@ > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	grep '^picture:' $@.log
