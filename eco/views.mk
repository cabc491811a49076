# Hand-off views of the ECO layout, as make views writes them for the
# release's own layout. They are the current release's, so views/ holds
# their abstract and timing models.
ECO_VIEWS := $(ECO_DIR)/views

.PHONY: eco-views update-views eco-layout-picture
eco-views: $(ECO_VIEWS)/$(DESIGN).lef

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_LAYOUT_DB) $(ECO_LAYOUT_GDS) flow/views.tcl flow/view_constraints.tcl flow/libraries.tcl flow/gds_dates.py constraints/views.sdc $(CONSTRAINTS)
	$(call write_views,$(ECO_LAYOUT_DB),$(ECO_LAYOUT)/$(DESIGN).v,$(ECO_LAYOUT_GDS),$(ECO_VIEWS),make eco-views from the release 1.4 ECO layout)

update-views: $(ECO_VIEWS)/$(DESIGN).lef
	mkdir -p views
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) views/

# the layout picture of the README and the run records: the ECO layout's M1 to
# M3 with the free spare groups in red and the used spares in blue
eco-layout-picture: $(ECO_LAYOUT)/block.png
	cp $(ECO_LAYOUT)/block.png runs/layout.png

$(ECO_LAYOUT)/block.png: $(ECO_LAYOUT_GDS) $(SPARE_TABLE) flow/spare_picture.py
	cut -f 2 $(ECO_LAYOUT)/patch/spares_used.tsv > $(ECO_LAYOUT)/used_spares.txt
	klayout -zz -r flow/spare_picture.py -rd gds=$(ECO_LAYOUT_GDS) -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd spares=$(SPARE_TABLE) \
		-rd used=$(ECO_LAYOUT)/used_spares.txt -rd dbu=$$(awk '/^UNITS DISTANCE MICRONS/ { print $$4; exit }' $(ECO_LAYOUT_DEF)) \
		-rd width=400 -rd out=$@ > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	grep '^spare_picture:' $@.log
