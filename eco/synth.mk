# Synthesis of the patched copy with the release's own settings: the same
# script, block setup, constraints and do-not-use list as the synth stage, on
# the copy's sources. The source list is read from the copy's design.json once
# the copy is made, so the variable is expanded in the recipe only. This
# netlist is the one that sign-off and the proof compare the change with.
ECO_SYNTH := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/$(DESIGN).v
ECO_RTL_SOURCES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))

.PHONY: eco-synth eco-spare-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/patched.sha256 $(DONT_USE_LIST) FORCE
	$(call input_hashes,$(ECO_RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(BLOCK_DIR)/setup.tcl $(DONT_USE_LIST),$(SYNTHESIS_VERSION) $(ECO_RTL_SOURCES))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH)/inputs.sha256
	printf '%s\n' $(ECO_RTL_SOURCES) > $(ECO_SYNTH)/sources.txt
	$(call synthesis,$(ECO_SYNTH),$(ECO_SYNTH)/sources.txt,constraints/flow.sdc) || { tail -n 30 $(ECO_SYNTH)/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH)/synthesis.log

# The same synthesis with a do-not-use list that leaves only the functions of
# the spare groups, each as the master that a group holds, with the flop and
# clock gate that synthesis maps registers and the gate wrappers to. The patch
# generator takes its new logic from this netlist in metal-only mode, so that
# each new cell has a spare of its master.
ECO_SPARE_SYNTH := $(ECO_DIR)/spare_synth
ECO_SPARE_SYNTH_NETLIST := $(ECO_SPARE_SYNTH)/$(DESIGN).v
ECO_SPARE_DONT_USE := $(ECO_SPARE_SYNTH)/dont_use.txt
ECO_SPARE_MASTERS := $(addsuffix _ASAP7_75t_L,INVx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 AOI21x1 OAI21x1 AO22x1 SDFHx1 TIELOx1 TIEHIx1)
ECO_SPARE_SYNTH_KEPT := $(addsuffix _ASAP7_75t_L,DFFHQNx1 ICGx1)

eco-spare-synth: $(ECO_SPARE_SYNTH_NETLIST)

$(ECO_SPARE_DONT_USE): $(ALLOWED_LIST) $(DONT_USE_LIST)
	@mkdir -p $(@D)
	for master in $(ECO_SPARE_MASTERS) $(ECO_SPARE_SYNTH_KEPT); do \
		grep -qxF $$master $(ALLOWED_LIST) || { echo "eco-spare-synth: $$master is not on the restricted list"; exit 1; }; \
	done
	sort -u $(ALLOWED_LIST) $(DONT_USE_LIST) | grep -vxF $(addprefix -e ,$(ECO_SPARE_MASTERS) $(ECO_SPARE_SYNTH_KEPT)) > $@
	echo "eco-spare-synth: $$(wc -l < $@) masters left out, $(words $(ECO_SPARE_MASTERS) $(ECO_SPARE_SYNTH_KEPT)) kept"

$(ECO_SPARE_SYNTH)/inputs.sha256: $(ECO_SRC)/patched.sha256 $(ECO_SPARE_DONT_USE) FORCE
	$(call input_hashes,$(ECO_RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(BLOCK_DIR)/setup.tcl $(ECO_SPARE_DONT_USE),$(SYNTHESIS_VERSION) $(ECO_RTL_SOURCES))

$(ECO_SPARE_SYNTH_NETLIST): private DONT_USE_LIST = $(ECO_SPARE_DONT_USE)
$(ECO_SPARE_SYNTH_NETLIST): $(ECO_SPARE_SYNTH)/inputs.sha256
	printf '%s\n' $(ECO_RTL_SOURCES) > $(ECO_SPARE_SYNTH)/sources.txt
	$(call synthesis,$(ECO_SPARE_SYNTH),$(ECO_SPARE_SYNTH)/sources.txt,constraints/flow.sdc) || { tail -n 30 $(ECO_SPARE_SYNTH)/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SPARE_SYNTH)/synthesis.log
	grep -ohE '^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $@ | sort | uniq -c | sort -rn
