# Tools of the flow: gatesyn for synthesis, laypnr (OpenROAD's command line and
# Tcl) from floorplan to the final layout, klayout for the GDS, openroad for
# pictures.

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# synthesis OUT_DIR SOURCE_LIST SDC
synthesis = gatesyn tools/synth.tcl setup $(BLOCK_DIR)/setup.tcl sources $(2) sdc $(3) \
	dont_use $(DONT_USE_LIST) $(if $(RTL_DEFINES),defines "$(RTL_DEFINES)") out $(1) > $(1)/synthesis.log 2>&1

# layout SCRIPT LOG
layout = laypnr -exit $(1) > $(2) 2>&1

# stream LAYER_MAP LEFS GDS_FILES DEF TOP EMPTY_MASTERS GDS
stream = klayout -zz -r flow/stream.py -rd tech=$(1) -rd lefs="$(2)" -rd gds_files="$(3)" \
	-rd def_file=$(4) -rd top=$(5) -rd allow_empty='$(6)' -rd out=$(7) > $(7).log 2>&1

# grid_drop LOG: the static drop of one net for scripts/grid_estimate.tcl, whose
# inputs come from the environment
grid_drop = openroad -no_splash -threads 1 -exit scripts/grid_estimate.tcl > $(1) 2>&1

# picture DEF PNG
picture = DEF=$(1) IMAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(2).log 2>&1

# unit_picture LEFS DEF PNG
unit_picture = klayout -zz -r flow/unit_picture.py -rd lefs="$(1)" -rd def_file=$(2) -rd out=$(3) > $(3).log 2>&1

# messages of a layout log that fail a stage: constraints that match nothing,
# and errors
layout_faults = grep -E '^\[(ERROR|WARNING) STA-[0-9]+\].*(not found|does nothing|matches nothing)|^\[ERROR ' $(1)

# the installed tools that CI runs, each with its version; a missing tool fails
CI_TOOLS := gatesyn:--version laypnr:-version poppy:--version eqcheck:--version verilator:--version signoff:--version
.PHONY: tool-versions
tool-versions:
	@status=0; for entry in $(CI_TOOLS); do \
		tool=$${entry%%:*}; option=$${entry#*:}; \
		if command -v $$tool > /dev/null; then echo "tools: $$($$tool $$option 2>&1 | head -n 1)"; \
		else echo "tools: FAIL, $$tool is not installed"; status=1; fi; \
	done; exit $$status
