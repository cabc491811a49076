# A functional change after release is a patch of the RTL, model and bench
# (with a unified diff from the project's root), applied by make to a copy of
# them under build/trial/src. The released sources stay as they are, so that
# make still rebuilds the released database. The trial patch raises ID to
# 0x444D4D03.
ECO_DIR := build/trial
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCH ?= tests/cases/trial_id03.patch
ECO_COPIED := rtl model tb constraints design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)

.PHONY: trial-copy
trial-copy: $(ECO_SRC)/patched.sha256

# the copy is made again whenever the patch or a copied file changes
$(ECO_SRC)/inputs.sha256: FORCE
	$(call input_hashes,$(ECO_RTL_PATCH) $(ECO_COPIED_FILES),copy)

$(ECO_SRC)/patched.sha256: $(ECO_SRC)/inputs.sha256
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_RTL_PATCH)
	! diff -rq rtl $(ECO_SRC)/rtl > /dev/null || { echo "trial-copy: $(ECO_RTL_PATCH) changes no RTL file"; exit 1; }
	cd $(ECO_SRC) && find . -type f ! -name '*.sha256' | sort | xargs sha256sum > patched.sha256
