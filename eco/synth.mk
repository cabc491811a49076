ECO_DIR ?= build/eco

# the change's RTL
# ECO_CHANGE, a diff of rtl/ from the root, is applied to a copy, because make
# must still rebuild the released database from rtl/
ECO_CHANGE ?=
ECO_RTL := $(ECO_DIR)/rtl
ECO_RTL_SOURCES := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_SOURCES))

.PHONY: eco-rtl eco-synth eco-spare-synth
eco-rtl: $(ECO_RTL)/changed.sha256

$(ECO_RTL)/inputs.sha256: FORCE
	$(call input_hashes,$(ECO_CHANGE) $(RTL_SOURCES),$(ECO_CHANGE))

$(ECO_RTL)/changed.sha256: $(ECO_RTL)/inputs.sha256
	@test -n "$(ECO_CHANGE)" || { echo "eco-rtl: FAIL, ECO_CHANGE names no patch of rtl/"; exit 1; }
	find $(ECO_RTL) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
	cp -r rtl/. $(ECO_RTL)/
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch --quiet < $(ECO_CHANGE)
	! diff -rq rtl $(ECO_RTL) -x '*.sha256' > /dev/null || { echo "eco-rtl: FAIL, $(ECO_CHANGE) changes no RTL file"; exit 1; }
	diff -rq rtl $(ECO_RTL) -x '*.sha256' | sed 's/^/eco-rtl: /'
	cd $(ECO_RTL) && find . -type f ! -name '*.sha256' | sort | xargs sha256sum > changed.sha256

# synthesis with the release's settings
ECO_SYNTH := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/$(DESIGN).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH)/inputs.sha256: $(ECO_RTL)/changed.sha256 $(DONT_USE_LIST) FORCE
	$(call input_hashes,$(ECO_RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(BLOCK_DIR)/setup.tcl $(DONT_USE_LIST),$(SYNTHESIS_VERSION) CLK_PERIOD=$(CLK_PERIOD) $(ECO_RTL_SOURCES))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH)/inputs.sha256
	printf '%s\n' $(ECO_RTL_SOURCES) > $(ECO_SYNTH)/sources.txt
	$(call synthesis,$(ECO_SYNTH),$(ECO_SYNTH)/sources.txt,constraints/flow.sdc) || { tail -n 30 $(ECO_SYNTH)/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH)/synthesis.log

# synthesis on the spare functions
# the flop and clock gate that registers and gate wrappers map to are kept
# beside the spare masters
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

$(ECO_SPARE_SYNTH)/inputs.sha256: $(ECO_RTL)/changed.sha256 $(ECO_SPARE_DONT_USE) FORCE
	$(call input_hashes,$(ECO_RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(BLOCK_DIR)/setup.tcl $(ECO_SPARE_DONT_USE),$(SYNTHESIS_VERSION) CLK_PERIOD=$(CLK_PERIOD) $(ECO_RTL_SOURCES))

$(ECO_SPARE_SYNTH_NETLIST): private DONT_USE_LIST = $(ECO_SPARE_DONT_USE)
$(ECO_SPARE_SYNTH_NETLIST): $(ECO_SPARE_SYNTH)/inputs.sha256
	printf '%s\n' $(ECO_RTL_SOURCES) > $(ECO_SPARE_SYNTH)/sources.txt
	$(call synthesis,$(ECO_SPARE_SYNTH),$(ECO_SPARE_SYNTH)/sources.txt,constraints/flow.sdc) || { tail -n 30 $(ECO_SPARE_SYNTH)/synthesis.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SPARE_SYNTH)/synthesis.log
	grep -ohE '^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' $@ | sort | uniq -c | sort -rn
