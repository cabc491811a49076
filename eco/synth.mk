# Synthesis of the patched copy with the release's own settings: the same
# script, block setup, constraints and do-not-use list as the synth stage, on
# the copy's sources. The source list is read from the copy's design.json once
# the copy is made, so the variable is expanded in the recipe only.
ECO_SYNTH := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/$(DESIGN).v
ECO_RTL_SOURCES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/patched.sha256 $(DONT_USE_LIST) FORCE
	$(call input_hashes,$(ECO_RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(BLOCK_DIR)/setup.tcl $(DONT_USE_LIST),$(SYNTHESIS_VERSION) $(ECO_RTL_SOURCES))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH)/inputs.sha256
	printf '%s\n' $(ECO_RTL_SOURCES) > $(ECO_SYNTH)/sources.txt
	$(call synthesis,$(ECO_SYNTH),$(ECO_SYNTH)/sources.txt,constraints/flow.sdc) || { tail -n 30 $(ECO_SYNTH)/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH)/synthesis.log
