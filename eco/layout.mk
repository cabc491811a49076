# Release 1.2 layout: the functional patch applied to release 1.1's final
# database, with new cells on free sites, the changed nets routed again,
# touched paths repaired, fill, GDS and the hand-off views.
ECO_LAYOUT := build/eco/final
ECO_LAYOUT_DB := $(ECO_LAYOUT)/$(DESIGN).odb
ECO_LAYOUT_DEF := $(ECO_LAYOUT)/$(DESIGN).def
ECO_LAYOUT_GDS := $(ECO_LAYOUT)/$(DESIGN).gds
ECO_VIEWS := build/eco/views
ECO_PATCH_JSON ?= eco/cases/patch.json
ECO_MODES := func shift
# Routing of the changed nets. A net that only gains pins keeps its wires and
# gets branches to the new pins (ECO_KEEP_GAINED = 1); nets that lose a pin
# and new nets are routed from scratch. The signal nets that the stage routes
# keep to ECO_NET_LAYERS, apart from the ways into pins: new wires on M4 and
# above put line ends and vias beside the start's wiring that the DRC deck's
# parallel-run and via-width rules mark (run report "Release 1.2 ECO on the
# route 9 database", section "DRC markers against release 1.1").
ECO_NET_LAYERS ?= M2-M3
ECO_KEEP_GAINED ?= 1

.PHONY: eco-layout eco-gds eco-views eco-picture test-eco-layout-diff
eco-layout: $(ECO_LAYOUT_DB)

$(ECO_LAYOUT)/inputs.sha256: $(FINAL_DB) $(ALLOWED_LIST) $(ECO_PATCH_JSON) FORCE
	$(call input_hashes,$(FINAL_DB) $(FINAL_DEF) $(ECO_PATCH_JSON) $(CONSTRAINTS) $(BLOCK_SCRIPTS) $(DONT_USE_LIST) flow/functional_eco.tcl eco/patch_table.py eco/mode_timing.tcl eco/layout_diff.py tools/hold_repair.tcl flow/recovery_views.tcl flow/libraries.tcl flow/clock_report.tcl flow/hold_report.tcl flow/checks.tcl flow/timing_report.tcl flow/units.tcl,$(LAYOUT_VERSION) $(ECO_PATCH_JSON) $(ECO_NET_LAYERS) $(ECO_KEEP_GAINED))

# Setup and hold by mode and corner, of the start and of the ECO, in one
# table: mode, corner, then setup WNS and TNS and hold WNS and TNS of each.
$(ECO_LAYOUT_DB) $(ECO_LAYOUT_DEF) &: $(ECO_LAYOUT)/inputs.sha256
	python3 eco/patch_table.py $(ECO_PATCH_JSON) $(ECO_LAYOUT)/patch.tsv
	ECO_NET_LAYERS=$(ECO_NET_LAYERS) ECO_KEEP_GAINED=$(ECO_KEEP_GAINED) IN_DB=$(FINAL_DB) SDC=constraints/flow.sdc PATCH_TABLE=$(ECO_LAYOUT)/patch.tsv OUT_DIR=$(ECO_LAYOUT) \
		$(call layout,flow/functional_eco.tcl,$(ECO_LAYOUT)/eco.log) || { tail -n 30 $(ECO_LAYOUT)/eco.log; exit 1; }
	! $(call layout_faults,$(ECO_LAYOUT)/eco.log)
	grep -E '^(eco|hold|checks):' $(ECO_LAYOUT)/eco.log
	python3 eco/layout_diff.py $(FINAL_DEF) $(ECO_LAYOUT_DEF) > $(ECO_LAYOUT)/layout_diff.txt; status=$$?; cat $(ECO_LAYOUT)/layout_diff.txt; exit $$status
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(ECO_LAYOUT)/$(DESIGN).v $(MACROS)
	for mode in $(ECO_MODES); do \
		for layout in start:$(FINAL_DB) eco:$(ECO_LAYOUT_DB); do \
			MODE=$$mode IN_DB=$${layout#*:} SDC=constraints/$$mode.sdc OUT=$(ECO_LAYOUT)/timing_$${layout%%:*}_$$mode.tsv \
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

# GDS with the platform's layer map, as make gds streams release 1.1
eco-gds: $(ECO_LAYOUT_GDS)

$(ECO_LAYOUT_GDS): $(ECO_LAYOUT_DEF) flow/stream.py
	$(call stream,$(LAYER_MAP),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(CELL_GDS),$(ECO_LAYOUT_DEF),$(DESIGN),$(EMPTY_MASTERS),$@) || { tail -n 20 $@.log; rm -f $@; exit 1; }
	grep '^stream:' $@.log

# The recipe of make views with the layout, GDS, netlist, folder and target
# as arguments: views_recipe DB GDS NETLIST OUT TARGET
define views_recipe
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
	cp $(3) $(2) $(4)/
	python3 flow/gds_dates.py $(4)/$(DESIGN).gds
	sed -i -e '1i # make $(5) writes this file from the routed layout' -e '1{/generated-by:/d}' $(4)/$(DESIGN).lef
	sed -i -e '1i /* make $(5) writes this file from the routed layout */' -e '1{/generated-by:/d}' $(4)/$(DESIGN)_*.lib
	if grep -l -F -e '$(CURDIR)' -e '$(realpath build)' $(4)/$(DESIGN).lef $(4)/$(DESIGN)*.sdc $(4)/$(DESIGN).spef $(4)/$(DESIGN).v $(4)/$(DESIGN)_*.lib; then \
		echo "views: the files above hold an absolute path of this checkout"; exit 1; fi
	ls $(4)
endef

eco-views: $(ECO_VIEWS)/$(DESIGN).lef

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_LAYOUT_DB) $(ECO_LAYOUT_GDS) flow/views.tcl flow/view_constraints.tcl flow/libraries.tcl flow/gds_dates.py constraints/views.sdc $(CONSTRAINTS)
	$(call views_recipe,$(ECO_LAYOUT_DB),$(ECO_LAYOUT_GDS),$(ECO_LAYOUT)/$(DESIGN).v,$(ECO_VIEWS),eco-views)

# The ECO's cells on the routed layout: the block with a ring around them,
# and a view around them.
eco-picture: runs/eco_layout.png

runs/eco_layout.png: $(ECO_LAYOUT_GDS) eco/picture.py
	klayout -zz -r eco/picture.py -rd gds=$(ECO_LAYOUT_GDS) -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd cells=$(ECO_LAYOUT)/new_cells.txt \
		-rd out=$(ECO_LAYOUT)/layout.png > $(ECO_LAYOUT)/layout.png.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/layout.png.log; exit 1; }
	grep '^picture:' $(ECO_LAYOUT)/layout.png.log
	cp $(ECO_LAYOUT)/layout.png $@

# the layout comparison must fail on a copy of the ECO's DEF with one start
# cell moved by one site
test-eco-layout-diff:
	@mkdir -p $(ECO_LAYOUT)/faults
	@test -f $(ECO_LAYOUT_DEF) || { echo "$@: FAIL, no file $(ECO_LAYOUT_DEF)"; exit 1; }
	sed -f eco/cases/moved_cell.sed $(ECO_LAYOUT_DEF) > $(ECO_LAYOUT)/faults/moved_cell.def
	! cmp -s $(ECO_LAYOUT_DEF) $(ECO_LAYOUT)/faults/moved_cell.def
	$(call expect_failure,python3 eco/layout_diff.py $(FINAL_DEF) $(ECO_LAYOUT)/faults/moved_cell.def > $(ECO_LAYOUT)/faults/layout_diff.log 2>&1,\
		$(ECO_LAYOUT)/faults/layout_diff.log,'cells moved 1 (u_seq.control_enable$$_SDFFE_PP1P_)' 'layout_diff: FAIL')
