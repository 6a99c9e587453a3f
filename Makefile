# Mamore-SOVA build

SHELL := /bin/bash
PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_DIR := build/flow
HASH_DIR := $(FLOW_DIR)/hash
THREADS ?= 8

# Synthesis
NUM_STATES ?= 8
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Floorplan
CORE_UTILIZATION = 0.52
ASPECT_RATIO = 2
PLL_WIDTH = 0.2
PLL_HEIGHT = 0.3
PLL_HALO = 3
CORE_MARGIN = 0.54
MIN_CHANNEL = 10
MACRO_HALO = 2
TAP_DISTANCE = 25
PIN_MARGIN = 2
REGION_MARGIN = 2
TRELLIS_UTILIZATION = 0.6
FITTER_UTILIZATION = 0.52
PACKET_STRIP = 20

# Scan
SCAN_CHAINS = 8

# Placement
PLACE_DENSITY = 0.7
GPL_TIMING_DRIVEN ?= 1
CELL_PAD = 0
SETUP_MARGIN = 0
SLVT_IN_REPAIR = 0
MIN_ROUTING_LAYER = M2
MIN_CLOCK_LAYER = M4
MAX_ROUTING_LAYER = M7

export FLOW_DIR THREADS NUM_STATES RTL_FILES CORE_UTILIZATION ASPECT_RATIO PLL_WIDTH PLL_HEIGHT \
	PLL_HALO CORE_MARGIN MIN_CHANNEL MACRO_HALO TAP_DISTANCE PIN_MARGIN REGION_MARGIN \
	TRELLIS_UTILIZATION FITTER_UTILIZATION PACKET_STRIP SCAN_CHAINS PLACE_DENSITY GPL_TIMING_DRIVEN CELL_PAD SETUP_MARGIN \
	SLVT_IN_REPAIR MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -threads $(THREADS) -exit

# Run a tool into a log, and show the log's end when it fails
run = $(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }

# Content stamps
# A stage reruns when the content of a script, source or setting changes, not
# when a file is only touched.
stamp = $(patsubst %,$(HASH_DIR)/%.md5,$(1))
$(HASH_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define settings_stamp
$(HASH_DIR)/$(1).settings: FORCE
	@mkdir -p $(HASH_DIR)
	@echo '$(2)' > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call settings_stamp,synth,$(NUM_STATES) $(RTL_FILES)))
$(eval $(call settings_stamp,floorplan,$(CORE_UTILIZATION) $(ASPECT_RATIO) $(PLL_WIDTH) $(PLL_HEIGHT) \
	$(PLL_HALO) $(CORE_MARGIN) $(MIN_CHANNEL) $(MACRO_HALO) $(TAP_DISTANCE) $(PIN_MARGIN) \
	$(REGION_MARGIN) $(TRELLIS_UTILIZATION) $(FITTER_UTILIZATION) $(PACKET_STRIP)))
$(eval $(call settings_stamp,place,$(SCAN_CHAINS) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(CELL_PAD) $(SETUP_MARGIN) \
	$(SLVT_IN_REPAIR) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER)))

PLATFORM_SCRIPTS := flow/platform.tcl constraints/sova_flow.sdc constraints/sova_func.sdc

.PHONY: synth floorplan pdn place ci-flow check-floorplan clean FORCE
FORCE:

# Synthesis
synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(call stamp,flow/synth.tcl $(RTL_FILES)) $(HASH_DIR)/synth.settings
	@echo "synthesis at NUM_STATES=$(NUM_STATES)"
	@$(call run,$(YOSYS) -c flow/synth.tcl,$(FLOW_DIR)/1_synth.log)
	@cat $(FLOW_DIR)/1_synth_cells.txt

# Floorplan
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(call stamp,flow/floorplan.tcl $(PLATFORM_SCRIPTS)) \
		$(HASH_DIR)/floorplan.settings
	@echo "floorplan"
	@$(call run,$(OPENROAD) flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)
	@grep -E "^(synthesized|outline|PLL|pin channels|trellis|fitter|utilization)" $(FLOW_DIR)/2_floorplan.log

# Scan swap and power grid
pdn: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/3_1_scan.odb: $(FLOW_DIR)/2_floorplan.odb $(call stamp,flow/scan_swap.py)
	@echo "scan swap"
	@$(call run,$(OPENROAD_PYTHON) flow/scan_swap.py $< $@,$(FLOW_DIR)/3_1_scan.log)
	@grep -E "^(swapping|scan flops)" $(FLOW_DIR)/3_1_scan.log
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_1_scan.odb $(call stamp,flow/pdn.tcl flow/platform.tcl)
	@echo "power grid"
	@$(call run,$(OPENROAD) flow/pdn.tcl,$(FLOW_DIR)/3_pdn.log)
	@grep -E "PSM-0040" $(FLOW_DIR)/3_pdn.log

# Placement, with the chains stitched after global placement
place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/3_pdn.odb $(call stamp,flow/global_place.tcl $(PLATFORM_SCRIPTS)) \
		$(HASH_DIR)/place.settings
	@echo "global placement"
	@$(call run,$(OPENROAD) flow/global_place.tcl,$(FLOW_DIR)/4_1_global.log)
$(FLOW_DIR)/4_2_stitch.odb: $(FLOW_DIR)/4_1_global.odb $(call stamp,flow/scan_stitch.py) $(HASH_DIR)/place.settings
	@echo "scan stitch"
	@$(call run,$(OPENROAD_PYTHON) flow/scan_stitch.py $< $@ $(FLOW_DIR)/4_scan_chains.txt,$(FLOW_DIR)/4_2_stitch.log)
	@cat $(FLOW_DIR)/4_scan_chains.txt
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_2_stitch.odb $(call stamp,flow/place.tcl $(PLATFORM_SCRIPTS)) \
		$(HASH_DIR)/place.settings
	@echo "placement repair and legalization"
	@$(call run,$(OPENROAD) flow/place.tcl,$(FLOW_DIR)/4_place.log)
	@cat $(FLOW_DIR)/4_place.summary.txt

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/4_place.odb
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/4_place.odb

# Synthesis through global placement, with its checks
ci-flow: place check-floorplan

clean:
	rm -rf $(FLOW_DIR)

# Tests that CI runs, in the order of the README
SIGNOFF_CORES ?= 6
.PHONY: ci test-model four-state signoff-rtl signoff-early

test-model:
	python3 -m pytest -q tests/test_model.py

four-state:
	bash tests/four_state/run.sh

signoff-rtl:
	signoff run signoff/sova.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/rtl

signoff-early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/sova.toml --early $(FLOW_DIR)/4_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

ci: test-model four-state signoff-rtl ci-flow signoff-early
