# Mamore-SOVA build

SHELL := /bin/bash
PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_DIR := build/flow
HASH_DIR := $(FLOW_DIR)/hash
# A speed grade runs generated copies of the flow scripts and its own flow
# constraints (grade/grade.mk).
FLOW_SCRIPTS ?= flow
FLOW_CONSTRAINTS ?= constraints/sova_flow.sdc constraints/sova_func.sdc
THREADS ?= 8
# Detailed routing may take more threads than the other stages, once nothing runs beside it
ROUTE_THREADS ?= $(THREADS)

# Synthesis
NUM_STATES ?= 8
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Floorplan
# The outline was fixed at RTL freeze (52% utilization, 2:1); the utilization and
# aspect ratio stay as the targets that check_floorplan.py holds the outline to.
DIE_WIDTH = 362.340
DIE_HEIGHT = 181.170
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

# Scan
SCAN_CHAINS = 8

# Placement
PLACE_DENSITY = 0.7
GPL_TIMING_DRIVEN ?= 1
GPL_ROUTABILITY_DRIVEN ?= 0
CELL_PAD = 0
SETUP_MARGIN = 15
SLVT_IN_REPAIR = 1
MIN_ROUTING_LAYER = M2
MIN_CLOCK_LAYER = M4
MAX_ROUTING_LAYER = M7

# Clock tree and repair
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_SRAM_BUFFER = BUFx8_ASAP7_75t_L
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 40
HOLD_MARGIN = 10
SRAM_HOLD_MARGIN = 15
SLEW_MARGIN = 15

# Routing and finishing
GRT_ADJUSTMENT = 0.15
GRT_ADJUSTMENT_M2 = 0.15
DRT_END_ITERATION = 12
CLOSING_ECO ?= 1
FINAL_INPUT := $(if $(filter 1,$(CLOSING_ECO)),6_3_eco,6_2_droute)
# The closing ECO repairs hold only where the extraction shows a miss. Sign-off of
# the detailed route alone passed setup and hold in every mode at every corner (run
# noeco-1), while a 10 ps margin added 68 hold buffers there, and the 147 nets
# routed again left 38 corner-spacing violations against held nets (run release-2).
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 0
ECO_SLEW_MARGIN = 10
FILL_CELLS = $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
TAP_CELL = TAPCELL_ASAP7_75t_R
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

export FLOW_DIR THREADS NUM_STATES RTL_FILES DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION ASPECT_RATIO PLL_WIDTH PLL_HEIGHT \
	PLL_HALO CORE_MARGIN MIN_CHANNEL MACRO_HALO TAP_DISTANCE PIN_MARGIN REGION_MARGIN \
	TRELLIS_UTILIZATION SCAN_CHAINS PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CELL_PAD SETUP_MARGIN \
	SLVT_IN_REPAIR MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_SRAM_BUFFER \
	CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN SRAM_HOLD_MARGIN SLEW_MARGIN GRT_ADJUSTMENT GRT_ADJUSTMENT_M2 \
	DRT_END_ITERATION ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN FINAL_INPUT FILL_CELLS TAP_CELL
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -threads $(THREADS) -exit

# Memory
# A detailed route holds about 34 GB at 12 threads (6_2_droute and the late
# change's 7_3_2 and 7_5_2 in runs release-1 and release-6), and the machine has
# 47 GB: one beside a sign-off run was ended by the kernel's out-of-memory killer
# (a clean-checkout run of commit 25f5c91). Each detailed route and each sign-off
# run therefore holds MEMORY_LOCK while it runs, so that no two of them run side
# by side; the other jobs are small beside them. Every job that run starts, and
# each sign-off run and own-check batch, appends its peak resident memory (its
# whole process tree), its time and its exit status to MEMORY_TABLE
# (scripts/peak_memory.sh).
MEMORY_LOCK := build/.memory.lock
MEMORY_TABLE := build/memory.tsv
EXCLUSIVE := flock $(MEMORY_LOCK)
measure = scripts/peak_memory.sh $(1) $(MEMORY_TABLE) --

# Run a tool into a log, and show the log's end when it fails
# The job's name in MEMORY_TABLE is its log's path under build/.
run = $(call measure,$(patsubst build/%,%,$(basename $(2)))) env $(1) > $(2) 2>&1 \
	|| { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }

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
$(eval $(call settings_stamp,floorplan,$(DIE_WIDTH) $(DIE_HEIGHT) $(PLL_WIDTH) $(PLL_HEIGHT) \
	$(PLL_HALO) $(CORE_MARGIN) $(MIN_CHANNEL) $(MACRO_HALO) $(TAP_DISTANCE) $(PIN_MARGIN) \
	$(REGION_MARGIN) $(TRELLIS_UTILIZATION)))
$(eval $(call settings_stamp,place,$(SCAN_CHAINS) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(CELL_PAD) $(SETUP_MARGIN) \
	$(SLVT_IN_REPAIR) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER)))

$(eval $(call settings_stamp,cts,$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_SRAM_BUFFER) $(CTS_CLUSTER_SIZE) \
	$(CTS_CLUSTER_DIAMETER) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) $(SLEW_MARGIN)))

$(eval $(call settings_stamp,route,$(GRT_ADJUSTMENT) $(GRT_ADJUSTMENT_M2)))
$(eval $(call settings_stamp,droute,$(DRT_END_ITERATION)))
$(eval $(call settings_stamp,eco,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(DRT_END_ITERATION)))
$(eval $(call settings_stamp,finish,$(FINAL_INPUT) $(FILL_CELLS) $(TAP_CELL)))

PLATFORM_SCRIPTS := $(FLOW_SCRIPTS)/platform.tcl $(FLOW_CONSTRAINTS)

.PHONY: synth floorplan pdn place cts groute droute eco final gds ci-flow check-floorplan clean FORCE
FORCE:

# Synthesis
synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(call stamp,$(FLOW_SCRIPTS)/synth.tcl $(RTL_FILES)) $(HASH_DIR)/synth.settings
	@echo "synthesis at NUM_STATES=$(NUM_STATES)"
	@$(call run,$(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl,$(FLOW_DIR)/1_synth.log)
	@cat $(FLOW_DIR)/1_synth_cells.txt

# Floorplan
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(call stamp,$(FLOW_SCRIPTS)/floorplan.tcl $(PLATFORM_SCRIPTS)) \
		$(HASH_DIR)/floorplan.settings
	@echo "floorplan"
	@$(call run,$(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)
	@grep -E "^(synthesized|outline|PLL|pin channels|trellis|utilization)" $(FLOW_DIR)/2_floorplan.log

# Scan swap and power grid
pdn: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/3_1_scan.odb: $(FLOW_DIR)/2_floorplan.odb $(call stamp,$(FLOW_SCRIPTS)/scan_swap.py)
	@echo "scan swap"
	@$(call run,$(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/scan_swap.py $< $@,$(FLOW_DIR)/3_1_scan.log)
	@grep -E "^(swapping|scan flops)" $(FLOW_DIR)/3_1_scan.log
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_1_scan.odb $(call stamp,$(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/platform.tcl)
	@echo "power grid"
	@$(call run,$(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl,$(FLOW_DIR)/3_pdn.log)
	@grep -E "PSM-0040" $(FLOW_DIR)/3_pdn.log

# Placement, with the chains stitched after global placement
place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/3_pdn.odb $(call stamp,$(FLOW_SCRIPTS)/global_place.tcl $(PLATFORM_SCRIPTS)) \
		$(HASH_DIR)/place.settings
	@echo "global placement"
	@$(call run,$(OPENROAD) $(FLOW_SCRIPTS)/global_place.tcl,$(FLOW_DIR)/4_1_global.log)
$(FLOW_DIR)/4_2_stitch.odb: $(FLOW_DIR)/4_1_global.odb $(call stamp,$(FLOW_SCRIPTS)/scan_stitch.py) $(HASH_DIR)/place.settings
	@echo "scan stitch"
	@$(call run,$(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/scan_stitch.py $< $@ $(FLOW_DIR)/4_scan_chains.txt,$(FLOW_DIR)/4_2_stitch.log)
	@cat $(FLOW_DIR)/4_scan_chains.txt
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_2_stitch.odb $(call stamp,$(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/stage.tcl $(PLATFORM_SCRIPTS)) \
		$(HASH_DIR)/place.settings
	@echo "placement repair and legalization"
	@$(call run,$(OPENROAD) $(FLOW_SCRIPTS)/place.tcl,$(FLOW_DIR)/4_place.log)
	@cat $(FLOW_DIR)/4_place.summary.txt

# Clock tree, then repair at both corners
cts: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/5_1_tree.odb: $(FLOW_DIR)/4_place.odb $(call stamp,$(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/stage.tcl $(PLATFORM_SCRIPTS)) \
		$(HASH_DIR)/cts.settings
	@echo "clock tree"
	@$(call run,$(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl,$(FLOW_DIR)/5_1_tree.log)
	@grep -E "^(took|before)| on clknet" $(FLOW_DIR)/5_1_tree.log
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_1_tree.odb $(call stamp,$(FLOW_SCRIPTS)/cts_repair.tcl $(FLOW_SCRIPTS)/stage.tcl $(PLATFORM_SCRIPTS)) \
		$(HASH_DIR)/cts.settings
	@echo "repair after the clock tree"
	@$(call run,$(OPENROAD) $(FLOW_SCRIPTS)/cts_repair.tcl,$(FLOW_DIR)/5_cts.log)
	@cat $(FLOW_DIR)/5_cts.summary.txt

# Global routing and repair
groute: $(FLOW_DIR)/6_1_groute.odb
$(FLOW_DIR)/6_1_groute.odb: $(FLOW_DIR)/5_cts.odb $(call stamp,$(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/stage.tcl $(PLATFORM_SCRIPTS)) \
		$(HASH_DIR)/cts.settings $(HASH_DIR)/route.settings
	@echo "global routing"
	@$(call run,$(OPENROAD) $(FLOW_SCRIPTS)/global_route.tcl,$(FLOW_DIR)/6_1_groute.log)
	@cat $(FLOW_DIR)/6_1_groute.summary.txt

# Detailed routing
droute: $(FLOW_DIR)/6_2_droute.odb
$(FLOW_DIR)/6_2_droute.odb: $(FLOW_DIR)/6_1_groute.odb $(call stamp,$(FLOW_SCRIPTS)/detail_route.tcl) $(HASH_DIR)/droute.settings
	@echo "detailed routing"
	@$(call run,THREADS=$(ROUTE_THREADS) $(EXCLUSIVE) openroad -no_init -threads $(ROUTE_THREADS) -exit $(FLOW_SCRIPTS)/detail_route.tcl,$(FLOW_DIR)/6_2_droute.log)
	@grep -E "DRT-0199|Number of violations" $(FLOW_DIR)/6_2_droute.log | tail -n 2

# Closing ECO on the routed database
# Extraction, repair with every unchanged cell locked, then the incremental route
# of the changed nets, each in a session of its own. The repair reads the mode's
# hold uncertainty at the SRAMs, since the extraction is close to sign-off's.
eco: $(FLOW_DIR)/6_3_eco.odb
$(FLOW_DIR)/6_3_eco.before.spef: $(FLOW_DIR)/6_2_droute.odb $(call stamp,$(FLOW_SCRIPTS)/extract.tcl)
	@echo "extraction of the routed design"
	@$(call run,EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) $(FLOW_SCRIPTS)/extract.tcl,$(FLOW_DIR)/6_3_0_extract.log)
$(FLOW_DIR)/6_3_1_eco.odb: $(FLOW_DIR)/6_2_droute.odb $(FLOW_DIR)/6_3_eco.before.spef \
		$(call stamp,$(FLOW_SCRIPTS)/eco_close.tcl $(FLOW_SCRIPTS)/stage.tcl $(PLATFORM_SCRIPTS)) \
		$(HASH_DIR)/cts.settings $(HASH_DIR)/route.settings $(HASH_DIR)/eco.settings
	@echo "closing ECO repair"
	@$(call run,SRAM_HOLD_MARGIN=0 $(OPENROAD) $(FLOW_SCRIPTS)/eco_close.tcl,$(FLOW_DIR)/6_3_1_eco.log)
	@grep -E "^(before|[0-9]+ (register|nets))" $(FLOW_DIR)/6_3_1_eco.log
$(FLOW_DIR)/6_3_eco.odb: $(FLOW_DIR)/6_3_1_eco.odb $(call stamp,$(FLOW_SCRIPTS)/eco_route.py) $(HASH_DIR)/droute.settings
	@echo "closing ECO route"
	@$(call run,$(EXCLUSIVE) $(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/eco_route.py $< $@ $(FLOW_DIR)/6_3_eco,$(FLOW_DIR)/6_3_eco.log)
	@grep -E "^(held|routed)|DRT-0199" $(FLOW_DIR)/6_3_eco.log | tail -n 3

# Fill, final database, netlist and DEF
final: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/$(FINAL_INPUT).odb $(call stamp,$(FLOW_SCRIPTS)/finish.tcl) $(HASH_DIR)/finish.settings
	@echo "fill"
	@$(call run,$(OPENROAD) $(FLOW_SCRIPTS)/finish.tcl,$(FLOW_DIR)/6_final.log)

# GDS, streamed from the DEF with the platform's layer map and the cells as instances
# The LEF paths in the layer technology count from the DEF's folder.
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	@echo "GDS"
	@$(call run,$(PYTHON) $(PLATFORM_DIR)/../../util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FLOW_DIR)/klayout.lyt \
		--lef-files $(LEF_FILES) --reference-dir $(FLOW_DIR),$(FLOW_DIR)/6_gds_tech.log)
	@$(call run,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sova \
		-rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$(FLOW_DIR)/6_final.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
		-r $(PLATFORM_DIR)/../../util/def2stream.py,$(FLOW_DIR)/6_gds.log)
	@grep -E "ERROR|WARNING|orphan|All LEF cells" $(FLOW_DIR)/6_gds.log || true

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/4_place.odb
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/4_place.odb

# Synthesis through global placement, with its checks
ci-flow: place check-floorplan

# Late change as an ECO
-include eco/eco.mk
-include eco/tb.mk

# 950 MHz speed grade
-include grade/grade.mk

# Own checks on the routed database and the sign-off power table
.PHONY: check-routed check-sram-power selftest-checks scan-shift own-checks signoff
# Each script runs whatever the one before it found, and the target fails after
# all have run if any failed: run release-6 stopped at the first failure and left
# the clock and macro checks of the late change unrun.
check-routed: $(FLOW_DIR)/6_final.odb
	@status=0; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --routed $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/6_final.odb || status=1; \
	CHECK_DATABASE=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/check_clock.tcl || status=1; \
	exit $$status
check-sram-power:
	@$(PYTHON) scripts/check_sram_power.py build/signoff/sova/power/instances.tsv

# Each own check on a bad input
selftest-checks: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/5_cts.odb
	@bash scripts/selftest_checks.sh

# Scan shift simulation through every chain, and the same on a broken chain
scan-shift: $(FLOW_DIR)/6_final.odb
	bash tests/scan_shift/run.sh $<
	bash tests/scan_shift/selftest.sh $<

own-checks: check-routed check-sram-power scan-shift four-state

# The same own checks on the late change, and its macro placement against the
# frozen design's
ECO_FINAL := $(ECO_DIR)/flow/6_final.odb
.PHONY: check-routed-eco check-sram-power-eco scan-shift-eco four-state-eco own-checks-eco
check-routed-eco: $(ECO_FINAL) $(FLOW_DIR)/6_final.odb
	@status=0; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --routed $(FLOW_DIR)/2_floorplan.odb $(ECO_FINAL) || status=1; \
	CHECK_DATABASE=$(ECO_FINAL) $(OPENROAD) scripts/check_clock.tcl || status=1; \
	$(OPENROAD_PYTHON) scripts/check_macros.py $(FLOW_DIR)/6_final.odb $(ECO_FINAL) || status=1; \
	exit $$status
check-sram-power-eco:
	@$(PYTHON) scripts/check_sram_power.py build/signoff/sova_eco/power/instances.tsv --config signoff/sova_eco.toml
scan-shift-eco: $(ECO_FINAL)
	SCAN_CHAIN_REPORT=$(ECO_DIR)/flow/patch/7_1_scan_chains.txt SCAN_SHIFT_OUT=build/scan_shift/eco \
		bash tests/scan_shift/run.sh $<
four-state-eco: eco-rtl
	DESIGN_JSON=eco/design.json FOUR_STATE_OUT=build/tb/four_state_eco bash tests/four_state/run.sh
own-checks-eco: check-routed-eco check-sram-power-eco scan-shift-eco four-state-eco

# Sign-off
# Three levels, each signed off with SIGNOFF_CORES and followed by the
# project's own scripts on it. The speed grade's flow starts at once beside the
# frozen design's, since it needs nothing of it until its sign-off. Once the
# frozen GDS is there, its sign-off starts and the late change is built beside
# it, then signed off. A sign-off run, a detailed route and the closing ECO's
# route never run side by side (MEMORY_LOCK), so at most one of them and a few
# jobs of under 4 GB share the memory (run release-8: 34, 31 and 22 GB for the
# three kinds). A failure of any fails the target, after all have run.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv. The
# peak memory of every job is in MEMORY_TABLE at the end. The late change's
# patched RTL and bench are made first, because the speed grade's sign-off
# reads that bench too: in run release-9 it started before the late change's
# branch had patched it, and its design check failed.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := sova sova_eco sova_950
signoff:
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory eco-rtl eco-tb
	@status=0; \
	$(MAKE) --no-print-directory grade-gds > build/signoff/sova_950_flow.log 2>&1 & grade=$$!; \
	if $(MAKE) --no-print-directory gds; then \
		{ $(EXCLUSIVE) $(call measure,signoff/sova) signoff run signoff/sova.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
			> build/signoff/sova.log 2>&1; \
		  frozen=$$?; \
		  $(call measure,own-checks/sova) $(MAKE) --no-print-directory -k own-checks > build/signoff/sova_own.log 2>&1 || frozen=1; \
		  exit $$frozen; } & frozen=$$!; \
		{ if $(MAKE) --no-print-directory eco-gds eco-tb; then \
			eco=0; \
			$(EXCLUSIVE) $(call measure,signoff/sova_eco) signoff run signoff/sova_eco.toml -j $(SIGNOFF_CORES) \
				$(SIGNOFF_FLAGS) > build/signoff/sova_eco.log 2>&1 || eco=1; \
			$(call measure,own-checks/sova_eco) $(MAKE) --no-print-directory -k own-checks-eco \
				> build/signoff/sova_eco_own.log 2>&1 || eco=1; \
		  else \
			echo "the late change's flow failed, so sova_eco is not signed off" > build/signoff/sova_eco.log; eco=1; \
			: > build/signoff/sova_eco_own.log; \
		  fi; \
		  exit $$eco; } & eco=$$!; \
		if wait $$grade; then \
			$(EXCLUSIVE) $(call measure,signoff/sova_950) signoff run signoff/sova_950.toml -j $(SIGNOFF_CORES) \
				$(SIGNOFF_FLAGS) > build/signoff/sova_950.log 2>&1 || status=1; \
			$(call measure,own-checks/sova_950) $(MAKE) --no-print-directory -k own-checks-950 \
				> build/signoff/sova_950_own.log 2>&1 || status=1; \
		else \
			echo "the speed grade's flow failed, so sova_950 is not signed off" > build/signoff/sova_950.log; status=1; \
			: > build/signoff/sova_950_own.log; \
		fi; \
		wait $$frozen || status=1; \
		wait $$eco || status=1; \
	else \
		status=1; wait $$grade; \
		for level in $(SIGNOFF_LEVELS); do \
			echo "the frozen design's flow failed, so $$level is not signed off" > build/signoff/$$level.log; \
			: > build/signoff/$${level}_own.log; \
		done; \
	fi; \
	for level in $(SIGNOFF_LEVELS); do \
		echo "$$level:"; grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)|not signed off" build/signoff/$$level.log; \
		grep -E "^FAIL|checks passed|checks failed|[0-9]+ failed|(SCAN_SHIFT|FOUR_STATE) (PASS|FAIL)|\*\*\*" build/signoff/$${level}_own.log; \
	done; \
	echo "peak memory (MB), seconds and status of each job, $(MEMORY_TABLE):"; \
	sort -t$$'\t' -k2,2nr $(MEMORY_TABLE) | head -n 12; \
	exit $$status

# Hand-off views
include flow/views.mk

clean:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR)

# Tests that CI runs, in the order of the README
SIGNOFF_CORES ?= 6
.PHONY: ci test-model four-state signoff-rtl signoff-rtl-eco signoff-early

test-model:
	python3 -m pytest -q tests/test_model.py

four-state:
	bash tests/four_state/run.sh

signoff-rtl:
	signoff run signoff/sova.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/rtl

# The late change's patched RTL and bench, which sova_eco and sova_950 are built from
signoff-rtl-eco: eco-rtl eco-tb
	signoff run signoff/sova_eco.toml --only design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/rtl-eco

signoff-early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/sova.toml --early $(FLOW_DIR)/4_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# CI places in a folder of its own, with wirelength-driven global placement, which
# takes about a minute against some twenty for the timing-driven one of the sign-off
# flow. Every step on that folder must get the same settings, because the place
# stage's stamp holds GPL_TIMING_DRIVEN and a step without it places the design again.
CI_FLOW_DIR := build/ci
CI_SETTINGS = FLOW_DIR=$(CI_FLOW_DIR) GPL_TIMING_DRIVEN=0 THREADS=$(THREADS)
.PHONY: ci-layout
ci-layout:
	$(MAKE) --no-print-directory ci-flow signoff-early $(CI_SETTINGS)

# Start the layout first, as the longest job, and run the other checks beside it
ci:
	$(MAKE) --no-print-directory -j4 -O ci-layout signoff-rtl signoff-rtl-eco test-model four-state grade-check
