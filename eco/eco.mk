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

# Late change on the frozen routed database
# The patch copies the changed cones of the new netlist into the frozen design's
# routed database before fill, with every frozen cell locked, and removes the wires
# of the nets that it changes. The patched database is extracted, repaired with
# every unchanged cell locked (flow/eco_close.tcl), its signal nets are routed
# again (eco/eco_reroute.tcl), then extracted, repaired and routed so once more.
# Fill, the final database and the GDS then come from the frozen flow's stages on the ECO's folder. The patch writes
# its new scan chain report, changed nets and summary to $(ECO_FLOW_DIR)/patch, and
# its database reaches the stage's name only when the patch passes.
ECO_FLOW_DIR := $(ECO_DIR)/flow
# The frozen design's folder is named as such, since the ECO's own stages run make
# again with FLOW_DIR on the ECO's folder.
ECO_FROZEN_DIR := build/flow
ECO_START := $(ECO_FROZEN_DIR)/$(if $(filter 1,$(CLOSING_ECO)),6_3_eco,6_2_droute).odb
eco_stamp = $(patsubst %,$(ECO_HASH_DIR)/%.md5,$(1))

.PHONY: eco-patch eco-route eco-gds
eco-patch: eco-synth
	@$(MAKE) --no-print-directory $(ECO_FLOW_DIR)/7_1_patch.odb
eco-route: eco-synth
	@$(MAKE) --no-print-directory $(ECO_FLOW_DIR)/7_5_2_droute.odb
eco-gds: eco-synth
	@$(MAKE) --no-print-directory $(ECO_FLOW_DIR)/7_5_2_droute.odb
	@$(MAKE) --no-print-directory gds FLOW_DIR=$(ECO_FLOW_DIR) FINAL_INPUT=7_5_2_droute

# The ECO's stages are rules of the frozen flow's make only. The make that fills
# and streams the ECO's folder (FLOW_DIR on it) then takes the routed database
# as it is: with these rules, it followed them back to a synthesis of the frozen
# RTL into the ECO's folder (run release-1).
ifeq ($(FLOW_DIR),$(ECO_FROZEN_DIR))
$(ECO_FLOW_DIR)/7_1_patch.odb: $(ECO_START) $(ECO_FROZEN_DIR)/1_synth.v $(ECO_FLOW_DIR)/1_synth.v \
		$(ECO_FROZEN_DIR)/4_scan_chains.txt $(call eco_stamp,eco/eco_patch.py)
	@echo "late change: netlist patch on $(ECO_START)"
	@rm -rf $(ECO_FLOW_DIR)/patch
	@$(call run,$(OPENROAD_PYTHON) eco/eco_patch.py --database $(ECO_START) --frozen $(ECO_FROZEN_DIR)/1_synth.v \
		--netlist $(ECO_FLOW_DIR)/1_synth.v --chains $(ECO_FROZEN_DIR)/4_scan_chains.txt --out $(ECO_FLOW_DIR)/patch,$(ECO_FLOW_DIR)/7_1_patch.log)
	@grep -vE "^endpoint" $(ECO_FLOW_DIR)/patch/7_1_patch.summary.txt
	@mv $(ECO_FLOW_DIR)/patch/7_1_patch.odb $@

$(ECO_FLOW_DIR)/7_2_extract.spef: $(ECO_FLOW_DIR)/7_1_patch.odb $(call eco_stamp,flow/extract.tcl)
	@echo "late change: extraction of the patched database"
	@$(call run,EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,$(ECO_FLOW_DIR)/7_2_extract.log)

$(ECO_FLOW_DIR)/7_2_repair.odb: $(ECO_FLOW_DIR)/7_1_patch.odb $(ECO_FLOW_DIR)/7_2_extract.spef \
		$(call eco_stamp,flow/eco_close.tcl flow/stage.tcl $(PLATFORM_SCRIPTS))
	@echo "late change: repair with the frozen cells locked"
	@$(call run,SRAM_HOLD_MARGIN=0 ECO_INPUT=$< ECO_SPEF=$(ECO_FLOW_DIR)/7_2_extract.spef ECO_OUTPUT=$@ \
		$(OPENROAD) flow/eco_close.tcl,$(ECO_FLOW_DIR)/7_2_repair.log)
	@grep -E "^(before|[0-9]+ (register|nets))" $(ECO_FLOW_DIR)/7_2_repair.log

# Signal route of the patched database (eco/eco_reroute.tcl): every signal wire
# again, from pin access and global route, in sessions of their own, the placement
# as the repair left it.
$(ECO_FLOW_DIR)/7_3_1_groute.odb: $(ECO_FLOW_DIR)/7_2_repair.odb $(call eco_stamp,eco/eco_reroute.tcl) \
		$(HASH_DIR)/route.settings
	@echo "late change: global route"
	@$(call run,ECO_REROUTE_STEP=global ECO_REROUTE_INPUT=$< ECO_REROUTE_OUTPUT=$@ \
		$(OPENROAD) eco/eco_reroute.tcl,$(ECO_FLOW_DIR)/7_3_1_groute.log)
	@grep -E "^removed|GRT-0096|Final congestion|overflow" $(ECO_FLOW_DIR)/7_3_1_groute.log | tail -n 4
$(ECO_FLOW_DIR)/7_3_2_droute.odb: $(ECO_FLOW_DIR)/7_3_1_groute.odb $(call eco_stamp,eco/eco_reroute.tcl) \
		$(HASH_DIR)/droute.settings
	@echo "late change: detailed route"
	@$(call run,THREADS=$(ROUTE_THREADS) ECO_REROUTE_STEP=detail ECO_REROUTE_INPUT=$< ECO_REROUTE_OUTPUT=$@ \
		$(EXCLUSIVE) openroad -no_init -threads $(ROUTE_THREADS) -exit eco/eco_reroute.tcl,$(ECO_FLOW_DIR)/7_3_2_droute.log)
	@grep -E "DRT-0199" $(ECO_FLOW_DIR)/7_3_2_droute.log | tail -n 1

# Closing ECO on the routed patch: extraction, repair with every unchanged cell
# locked, and the same signal route again. The frozen flow's route of the
# repaired nets with every other net held left 6, 6, 11, 13 and 13 violations
# after rounds 1 to 5 for the 16 nets of this repair (run release-6), for the
# reason that eco/eco_reroute.tcl gives. The repair keeps ECO_LATE_HOLD_MARGIN
# of hold, since the route that follows it is a new one: the first route of
# the patch moved hold at FF from +1.1 to -0.5 ps against the repair's
# estimate (run release-6).
ECO_LATE_HOLD_MARGIN := 4
$(eval $(call settings_stamp,eco_late,$(ECO_LATE_HOLD_MARGIN)))
$(ECO_FLOW_DIR)/7_4_extract.spef: $(ECO_FLOW_DIR)/7_3_2_droute.odb $(call eco_stamp,flow/extract.tcl)
	@echo "late change: extraction of the routed patch"
	@$(call run,EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl,$(ECO_FLOW_DIR)/7_4_extract.log)
$(ECO_FLOW_DIR)/7_4_1_repair.odb: $(ECO_FLOW_DIR)/7_3_2_droute.odb $(ECO_FLOW_DIR)/7_4_extract.spef \
		$(call eco_stamp,flow/eco_close.tcl flow/stage.tcl $(PLATFORM_SCRIPTS)) $(HASH_DIR)/eco.settings \
		$(HASH_DIR)/eco_late.settings
	@echo "late change: closing repair with the frozen cells locked"
	@$(call run,SRAM_HOLD_MARGIN=0 ECO_HOLD_MARGIN=$(ECO_LATE_HOLD_MARGIN) ECO_INPUT=$< \
		ECO_SPEF=$(ECO_FLOW_DIR)/7_4_extract.spef ECO_OUTPUT=$@ \
		$(OPENROAD) flow/eco_close.tcl,$(ECO_FLOW_DIR)/7_4_1_repair.log)
	@grep -E "^(before|[0-9]+ (register|nets|buffers))" $(ECO_FLOW_DIR)/7_4_1_repair.log
$(ECO_FLOW_DIR)/7_5_1_groute.odb: $(ECO_FLOW_DIR)/7_4_1_repair.odb $(call eco_stamp,eco/eco_reroute.tcl) \
		$(HASH_DIR)/route.settings
	@echo "late change: global route after the closing repair"
	@$(call run,ECO_REROUTE_STEP=global ECO_REROUTE_INPUT=$< ECO_REROUTE_OUTPUT=$@ \
		$(OPENROAD) eco/eco_reroute.tcl,$(ECO_FLOW_DIR)/7_5_1_groute.log)
	@grep -E "^removed|overflow" $(ECO_FLOW_DIR)/7_5_1_groute.log | tail -n 2
$(ECO_FLOW_DIR)/7_5_2_droute.odb: $(ECO_FLOW_DIR)/7_5_1_groute.odb $(call eco_stamp,eco/eco_reroute.tcl) \
		$(HASH_DIR)/droute.settings
	@echo "late change: detailed route after the closing repair"
	@$(call run,THREADS=$(ROUTE_THREADS) ECO_REROUTE_STEP=detail ECO_REROUTE_INPUT=$< ECO_REROUTE_OUTPUT=$@ \
		$(EXCLUSIVE) openroad -no_init -threads $(ROUTE_THREADS) -exit eco/eco_reroute.tcl,$(ECO_FLOW_DIR)/7_5_2_droute.log)
	@grep -E "DRT-0199" $(ECO_FLOW_DIR)/7_5_2_droute.log | tail -n 1
endif
