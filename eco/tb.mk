# Late change testbench

# The frozen testbench stays as it is; the ECO's bench is a patched copy of it,
# rebuilt like the RTL copy when the patch or the frozen bench changes.
ECO_TB_PATCH := eco/tb.patch
ECO_TB_DIR := $(ECO_DIR)/tb

.PHONY: eco-tb
eco-tb: $(ECO_TB_DIR)/.patched
$(ECO_TB_DIR)/.patched: $(patsubst %,$(ECO_HASH_DIR)/%.md5,$(ECO_TB_PATCH) tb/sova_tb.sv)
	@echo "patching a copy of tb/sova_tb.sv with $(ECO_TB_PATCH)"
	@rm -rf $(ECO_TB_DIR)
	@mkdir -p $(ECO_TB_DIR)
	@cp tb/sova_tb.sv $(ECO_TB_DIR)/
	@patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_TB_DIR) \
		-i $(CURDIR)/$(ECO_TB_PATCH) > $(ECO_DIR)/tb_patch.log 2>&1 \
		&& ! grep -qE "offset|fuzz|FAILED|ignored" $(ECO_DIR)/tb_patch.log \
		|| { cat $(ECO_DIR)/tb_patch.log; rm -rf $(ECO_TB_DIR); echo "$(ECO_TB_PATCH) does not apply cleanly"; exit 1; }
	@cat $(ECO_DIR)/tb_patch.log
	@touch $@
