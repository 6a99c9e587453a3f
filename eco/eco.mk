# Late change RTL

# The patched copy of rtl/ is rebuilt when the content of the patch or of any
# frozen source changes. A hunk that needs an offset or fuzz fails like a
# rejected one, because the patch must match the frozen source exactly.
ECO_DIR := build/eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_HASH_DIR := $(ECO_DIR)/hash
ECO_RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))

$(ECO_HASH_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-rtl eco-synth
eco-rtl: $(ECO_RTL_DIR)/.patched
$(ECO_RTL_DIR)/.patched: $(patsubst %,$(ECO_HASH_DIR)/%.md5,$(ECO_RTL_PATCH) $(ECO_RTL_SOURCES))
	@echo "patching a copy of rtl/ with $(ECO_RTL_PATCH)"
	@rm -rf $(ECO_RTL_DIR)
	@mkdir -p $(ECO_RTL_DIR)
	@cp $(ECO_RTL_SOURCES) $(ECO_RTL_DIR)/
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_RTL_DIR) \
		-i $(CURDIR)/$(ECO_RTL_PATCH) > $(ECO_DIR)/rtl_patch.log 2>&1 \
		&& ! grep -qE "offset|fuzz|FAILED|ignored" $(ECO_DIR)/rtl_patch.log \
		|| { cat $(ECO_DIR)/rtl_patch.log; rm -rf $(ECO_RTL_DIR); echo "$(ECO_RTL_PATCH) does not apply cleanly"; exit 1; }
	@cat $(ECO_DIR)/rtl_patch.log
	@touch $@

# Synthesis of the patched copy, in a flow folder of its own
eco-synth: eco-rtl
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_DIR)/flow RTL_FILES="$(ECO_RTL_FILES)"
