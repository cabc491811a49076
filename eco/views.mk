ECO_VIEWS := $(ECO_DIR)/views

.PHONY: eco-views eco-layout-picture
eco-views: $(ECO_VIEWS)/$(DESIGN).lef

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_LAYOUT_DB) $(ECO_LAYOUT_GDS) flow/views.tcl flow/view_constraints.tcl flow/libraries.tcl constraints/views.sdc $(CONSTRAINTS)
	$(call write_views,$(ECO_LAYOUT_DB),$(ECO_LAYOUT)/$(DESIGN).v,$(ECO_LAYOUT_GDS),$(ECO_VIEWS),make eco-views from the ECO layout)

# layout picture, free spare groups in red and used spares in blue
eco-layout-picture: $(ECO_LAYOUT)/block.png
	cp $(ECO_LAYOUT)/block.png runs/eco_layout.png

$(ECO_LAYOUT)/block.png: $(ECO_LAYOUT_GDS) $(SPARE_TABLE) flow/spare_picture.py
	cut -f 2 $(ECO_LAYOUT)/patch/spares_used.tsv > $(ECO_LAYOUT)/used_spares.txt
	klayout -zz -r flow/spare_picture.py -rd gds=$(ECO_LAYOUT_GDS) -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd spares=$(SPARE_TABLE) \
		-rd used=$(ECO_LAYOUT)/used_spares.txt -rd dbu=$$(awk '/^UNITS DISTANCE MICRONS/ { print $$4; exit }' $(ECO_LAYOUT_DEF)) \
		-rd width=400 -rd out=$@ > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	grep '^spare_picture:' $@.log

# integration figures of the ECO layout
# the target builds none of its inputs, so that no stage of the flow or of the
# change starts from here
ECO_INTEGRATION := $(ECO_DIR)/integration
ECO_SIGNOFF_REPORT ?= build/signoff_eco/report.json
ECO_INTEGRATION_INPUTS = $(ECO_LAYOUT_DB) $(ECO_LAYOUT_DEF) $(ECO_LAYOUT)/$(DESIGN).v $(ECO_LAYOUT)/patch/clock_moves.tsv \
	$(ECO_LAYOUT)/patch/spares_used.tsv $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS) $(DESIGN).spef) \
	$(ECO_START_NETLIST) $(SPARE_TABLE) $(PLACE)/place.log $(ALLOWED_LIST) $(DONT_USE_LIST) $(CELLLIST)/decisions.log

.PHONY: eco-integration-figures
eco-integration-figures:
	@$(call need,$(ECO_INTEGRATION_INPUTS))
	@mkdir -p $(ECO_INTEGRATION)
	@echo "$@: $(ECO_LAYOUT) of $$(date -u -r $(ECO_LAYOUT_DB) '+%F %H:%M UTC'), DEF sha256 $$(sha256sum $(ECO_LAYOUT_DEF) | cut -c 1-12);" \
		"$(ECO_VIEWS) of $$(date -u -r $(ECO_VIEWS)/$(DESIGN).lef '+%F %H:%M UTC'); checkout $$(git log -1 --format=%h)"
	@git status --porcelain -- $(FLOW_INPUTS) eco | sed 's/^/$@: not committed: /'
	for corner in $(VIEW_CORNERS); do \
		figures=clocks; [ $$corner = slow ] && figures="layout clocks"; \
		FIGURES="$$figures" CORNER=$$corner IN_DB=$(ECO_LAYOUT_DB) SPEF=$(ECO_VIEWS)/$(DESIGN).spef CLOCK_MOVES=$(ECO_LAYOUT)/patch/clock_moves.tsv \
			$(call layout,scripts/integration_figures.tcl,$(ECO_INTEGRATION)/$$corner.log) || { tail -n 20 $(ECO_INTEGRATION)/$$corner.log; exit 1; }; \
		! $(call layout_faults,$(ECO_INTEGRATION)/$$corner.log) || exit 1; \
		grep -E '^(integration|outline|pins|power|bumps|scan|clocks):' $(ECO_INTEGRATION)/$$corner.log; \
	done
	tail -n 1 $(CELLLIST)/decisions.log
	python3 flow/check_celllist.py $(ALLOWED_LIST) $(ECO_LAYOUT)/$(DESIGN).v $(MACROS)
	python3 scripts/spare_table.py --spares $(SPARE_TABLE) $(addprefix --lef ,$(CELL_LEFS)) --place-log $(PLACE)/place.log \
		--dbu $$(awk '/^UNITS DISTANCE MICRONS/ { print $$4; exit }' $(ECO_LAYOUT_DEF)) --netlist $(ECO_LAYOUT)/$(DESIGN).v \
		--start-netlist $(ECO_START_NETLIST) --used $(ECO_LAYOUT)/patch/spares_used.tsv \
		--title 'Spare groups of the ECO layout' > $(ECO_INTEGRATION)/spare_table.rst
	echo "$@: wrote $(ECO_INTEGRATION)/spare_table.rst"
	python3 scripts/integration_figures.py --views $(ECO_VIEWS) --def $(ECO_LAYOUT_DEF) --netlist $(ECO_LAYOUT)/$(DESIGN).v \
		--signoff $(ECO_SIGNOFF_REPORT) --dont-use $(DONT_USE_LIST)
