# ------------------------------------------------------------------------------
# eco.mk    Release 1.2 functional ECO on the routed 1.1 database
# ------------------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl tb model tests sim views

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# A copy of the frozen sources with the patches applied in name order. It is
# made again when the content of a patch or of a copied file changes.
$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@{ find $(ECO_TREES) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(ECO_SRC)/.applied: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
