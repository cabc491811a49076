# A functional change after release is a patch of the RTL, model and benches
# (a unified diff from the project's root), applied by make to a copy of them
# under build/eco/src. The released sources stay as they are, so that make
# still rebuilds the released database.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCH ?= eco/release_1_4.patch
ECO_COPIED := rtl model tb tests/bench constraints design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)

.PHONY: eco-copy
eco-copy: $(ECO_SRC)/patched.sha256

# the copy is made again whenever the patch or a copied file changes
$(ECO_SRC)/inputs.sha256: FORCE
	$(call input_hashes,$(ECO_RTL_PATCH) $(ECO_COPIED_FILES),copy)

$(ECO_SRC)/patched.sha256: $(ECO_SRC)/inputs.sha256
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb constraints design.json $(ECO_SRC)/
	cp -r tests/bench $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_RTL_PATCH)
	! diff -rq rtl $(ECO_SRC)/rtl > /dev/null || { echo "eco-copy: $(ECO_RTL_PATCH) changes no RTL file"; exit 1; }
	cd $(ECO_SRC) && find . -type f ! -name '*.sha256' | sort | xargs sha256sum > patched.sha256
