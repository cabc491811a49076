# Spare-cell figures of a layout (scripts/spare_figures.py): the groups,
# their mix and runs, their fixed status, the keep-outs, the distance from
# every standard cell and placeable site to the nearest group centre, the
# ties, and each spare flop's clock below a unit gate. The floorplan's DEF
# gives the spare list that each later stage is held to: no spare added,
# removed, resized or moved.
SPARES = $(CHECKS)/spares
SPARE_LEFS = $(CELL_LEFS) $(MACRO_LEFS)
FLOORPLAN_DEF = $(FLOORPLAN)/$(DESIGN).def

# the group count that the block's spare file sets last (the derivative's
# file sources release 2.0's and sets its own)
SPARE_GROUPS := $(shell awk '$$1 == "set" && $$2 == "spare_groups" { count = $$3 } END { print count }' flow/$(DESIGN)/spares.tcl $(BLOCK_DIR)/spares.tcl)

# spare_figures DEF LOG OPTIONS
spare_figures = python3 scripts/spare_figures.py $(1) $(addprefix --lef ,$(SPARE_LEFS)) --groups $(SPARE_GROUPS) $(3) > $(2) 2>&1

# the floorplan's own figures, and its spare list for the later stages
.PHONY: spare-floorplan-list
spare-floorplan-list:
	$(spare_list)

define spare_list
	@mkdir -p $(SPARES)
	@$(call need,$(FLOORPLAN_DEF))
	$(call spare_figures,$(FLOORPLAN_DEF),$(SPARES)/floorplan.log,--floorplan --write-tsv $(SPARES)/floorplan.tsv); \
	$(call passed,$(SPARES)/floorplan.log,^spare_figures:,^spare_figures: PASS$$)
endef

.PHONY: check-spares check-spares-place test-check-spares

# The final layout, with each spare flop's clock. The spare flops are
# connected to their clock nets in the place stage. A layout changed after
# release (SPARE_DEF) comes with the change's list of used spares
# (SPARES_USED): those are named with their places and left out of the tie
# rule, every other spare keeps each pin on its net of the release's final
# DEF, and a used spare flop may take its clock from the ungated net that
# clocks the registers of SPARE_TRUNK_SINKS.
SPARE_DEF ?= $(FINAL_DEF)
SPARES_USED ?=
SPARE_TRUNK_SINKS := u_seq.control_enable* u_seq.errors*
spare_change = --used $(1) --start $(FINAL_DEF) $(foreach pattern,$(SPARE_TRUNK_SINKS),--trunk-sink '$(pattern)')
check-spares:
	@$(call need,$(SPARE_DEF) $(SPARES_USED) $(if $(SPARES_USED),$(FINAL_DEF)))
	$(spare_list)
	$(call spare_figures,$(SPARE_DEF),$(SPARES)/final.log,--clock --against $(SPARES)/floorplan.tsv $(if $(SPARES_USED),$(call spare_change,$(SPARES_USED)))); \
	$(call passed,$(SPARES)/final.log,^spare_figures:,^spare_figures: PASS$$)

# The placed layout. Its standard cells are where global placement put them,
# so cells over a spare run or inside a macro are counted and not judged.
check-spares-place:
	@$(call need,$(PLACE_DEF))
	$(spare_list)
	$(call spare_figures,$(PLACE_DEF),$(SPARES)/place.log,--global-placement --clock --against $(SPARES)/floorplan.tsv); \
	$(call passed,$(SPARES)/place.log,^spare_figures:,^spare_figures: PASS$$)

# The check passes on a small layout of two groups written by
# tests/cases/spare_figures/two_groups.py, and fails on each fault of
# tests/cases/spare_faults/ planted in a copy of the placed DEF.
SPARE_FAULTS := missing_cell keepout_pin_strip keepout_blockage keepout_core_edge clock_trunk tie_broken
spare_fault = $(call spare_figures,$(SPARES)/faults/$(1).def,$(SPARES)/faults/$(1).log,--global-placement --clock)
test-check-spares:
	@mkdir -p $(SPARES)/faults
	@$(call need,$(PLACE_DEF))
	python3 tests/cases/spare_figures/two_groups.py > $(SPARES)/two_groups.def
	$(call spare_figures,$(SPARES)/two_groups.def,$(SPARES)/two_groups.log,--groups 2 --clock); \
	status=$$?; grep '^spare_figures:' $(SPARES)/two_groups.log | grep -v ': read '; \
	[ $$status -eq 0 ] || { echo "$@: FAIL, the check did not pass on the two-group case"; exit 1; }
	for fault in $(SPARE_FAULTS); do \
		echo "$@: read tests/cases/spare_faults/$$fault.sed"; \
		sed -f tests/cases/spare_faults/$$fault.sed $(PLACE_DEF) > $(SPARES)/faults/$$fault.def; \
		! cmp -s $(PLACE_DEF) $(SPARES)/faults/$$fault.def || { echo "$@: FAIL, the fault $$fault was not planted"; exit 1; }; \
	done
	$(call expect_failure,$(call spare_fault,missing_cell),$(SPARES)/faults/missing_cell.log,\
		'group r2_c4: 15 cells' 'nor2_2 missing' 'spare_figures: FAIL')
	$(call expect_failure,$(call spare_fault,keepout_pin_strip),$(SPARES)/faults/keepout_pin_strip.log,\
		'spare_r0_c8_nand2_1 in the strip in front of u_tstore.u_ram' 'spare_figures: FAIL')
	$(call expect_failure,$(call spare_fault,keepout_blockage),$(SPARES)/faults/keepout_blockage.log,\
		'spare_r2_c1_nand2_1 in the soft placement blockage' 'spare_figures: FAIL')
	$(call expect_failure,$(call spare_fault,keepout_core_edge),$(SPARES)/faults/keepout_core_edge.log,\
		'spare_b0_c1_nand2_1 in the band inside the south core edge' 'spare_figures: FAIL')
	$(call expect_failure,$(call spare_fault,clock_trunk),$(SPARES)/faults/clock_trunk.log,\
		'spare_r2_c4_sdfh_1 CLK on clk' 'the trunk of clk: no clock gate above it' 'spare_figures: FAIL')
	$(call expect_failure,$(call spare_fault,tie_broken),$(SPARES)/faults/tie_broken.log,\
		'spare_r2_c4_nand2_1 B not on spare_r2_c4_tie_low (open)' 'spare_figures: FAIL')
