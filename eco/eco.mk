# Release 1.2 is a functional change made as an ECO on release 1.1's routed
# database. Release 1.1's RTL, model, bench and constraints stay as they are;
# eco/release_1_2.patch changes a copy of them under build/eco/src, which the
# release 1.2 targets build and test.
ECO_SRC := build/eco/src
ECO_PATCH := eco/release_1_2.patch
ECO_COPIED := rtl model tb tests constraints design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)

.PHONY: eco-copy
eco-copy: $(ECO_SRC)/patched.sha256

# the copy is made again whenever the patch or a copied file changes
$(ECO_SRC)/inputs.sha256: FORCE
	$(call input_hashes,$(ECO_PATCH) $(ECO_COPIED_FILES),release 1.2 copy)

$(ECO_SRC)/patched.sha256: $(ECO_SRC)/inputs.sha256
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	cd $(ECO_SRC) && find . -type f ! -name '*.sha256' | sort | xargs sha256sum > patched.sha256
