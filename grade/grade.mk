# 950 MHz speed grade
#
# The late change's RTL implemented from synthesis to GDS at a 1052.6 ps clock,
# in the frozen design's outline, pin placement and macro placement. The frozen
# flow's stages run in a folder of their own on generated copies of the flow
# scripts, which read constraints/sova_950_flow.sdc (grade/speed_grade.py). The
# speed grade's own settings are the make variables below; the frozen defaults
# stay as they are.
GRADE := sova_950
GRADE_DIR := build/$(GRADE)
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_SCRIPTS := $(GRADE_DIR)/src/flow
GRADE_PERIOD_PS := 1052.6

# Settings of the speed grade
# The clock tree is built of SLVT buffers, for less insertion delay and so less
# on-chip variation between launch and capture (run grade-1: 428 ps at the loop's
# launch register, 61 ps after its capture register).
GRADE_FLOW_SETTINGS := CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_SL \
	CTS_BUFFERS="BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL" CTS_SRAM_BUFFER=BUFx8_ASAP7_75t_SL

# The speed grade's flow runs beside the frozen design's in make signoff, so it
# takes fewer threads; a route takes ROUTE_THREADS, as the frozen flow's does.
GRADE_THREADS := 4

# The closing ECO swaps flavours only and routes nothing (grade/eco_vt.tcl), so
# fill starts from its database. Its margins are on the detailed route's
# extraction, which read the same setup slack as sign-off on the routed database
# and 2.2 ps less hold at the worst SRAM pin (run signoff-950-noeco).
GRADE_ECO_SETUP_MARGIN := 10
GRADE_ECO_HOLD_MARGIN := 5
GRADE_ECO_MAX_SWAPS := 500

GRADE_MAKE = $(MAKE) --no-print-directory THREADS=$(GRADE_THREADS) FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_SCRIPTS=$(GRADE_SCRIPTS) \
	FLOW_CONSTRAINTS="constraints/$(GRADE)_flow.sdc constraints/$(GRADE)_func.sdc" \
	RTL_FILES="$(ECO_RTL_FILES)" FINAL_INPUT=6_3_vt $(GRADE_FLOW_SETTINGS)

# Closing ECO by flavour swaps on the detailed route
# The frozen closing ECO's route of the nets that it changes, with every other
# net held, did not converge on the speed grade's route (run grade-2), so this
# stage changes masters between RVT, LVT and SLVT alone and leaves every wire as
# routed. Only the speed grade's make (GRADE_MAKE) builds it.
$(GRADE_FLOW_DIR)/6_3_vt.odb: $(GRADE_FLOW_DIR)/6_2_droute.odb $(GRADE_FLOW_DIR)/6_3_eco.before.spef \
		$(call stamp,grade/eco_vt.tcl $(FLOW_SCRIPTS)/stage.tcl $(PLATFORM_SCRIPTS))
	@echo "closing ECO by flavour swaps"
	@$(call run,SRAM_HOLD_MARGIN=0 ECO_INPUT=$< ECO_SPEF=$(word 2,$^) ECO_OUTPUT=$@ \
		ECO_SETUP_MARGIN=$(GRADE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) \
		ECO_MAX_SWAPS=$(GRADE_ECO_MAX_SWAPS) FLOW_SCRIPTS=$(FLOW_SCRIPTS) $(OPENROAD) grade/eco_vt.tcl,$(GRADE_FLOW_DIR)/6_3_vt.log)
	@grep -E "^(before|after|round|left|[0-9]+ cells|flavours)" $(GRADE_FLOW_DIR)/6_3_vt.log

# The committed constraints and design file equal the generator's
.PHONY: grade-check
grade-check:
	$(PYTHON) grade/speed_grade.py --name $(GRADE) --period-ps $(GRADE_PERIOD_PS) --check

.PHONY: grade-scripts grade-synth grade-floorplan grade-pdn grade-place grade-cts grade-groute grade-droute \
	grade-eco grade-final grade-gds grade-check-floorplan
grade-scripts:
	@$(PYTHON) grade/speed_grade.py --name $(GRADE) --period-ps $(GRADE_PERIOD_PS) --check --scripts $(GRADE_SCRIPTS)

# Each stage of the frozen flow, on the speed grade's folder
grade-synth grade-floorplan grade-pdn grade-place grade-cts grade-groute grade-droute grade-eco grade-final \
		grade-gds: grade-%: grade-scripts eco-rtl
	@$(GRADE_MAKE) $*

grade-check-floorplan: grade-place
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py $(GRADE_FLOW_DIR)/2_floorplan.odb $(GRADE_FLOW_DIR)/4_place.odb

# Own checks on the speed grade
# The floorplan check reads the frozen floorplan for the outline and its
# starting utilization, since the speed grade keeps the frozen outline; its own
# netlist fills 52.78% of it (run grade-1). The macro placement is compared with
# the frozen design's.
GRADE_FINAL := $(GRADE_FLOW_DIR)/6_final.odb
.PHONY: check-routed-950 check-sram-power-950 scan-shift-950 own-checks-950
check-routed-950: $(FLOW_DIR)/6_final.odb
	@status=0; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --routed $(FLOW_DIR)/2_floorplan.odb $(GRADE_FINAL) || status=1; \
	CHECK_DATABASE=$(GRADE_FINAL) CHECK_SDC=constraints/$(GRADE)_func.sdc $(OPENROAD) scripts/check_clock.tcl || status=1; \
	$(OPENROAD_PYTHON) scripts/check_macros.py $(FLOW_DIR)/6_final.odb $(GRADE_FINAL) || status=1; \
	exit $$status
check-sram-power-950:
	@$(PYTHON) scripts/check_sram_power.py build/signoff/$(GRADE)/power/instances.tsv \
		--config signoff/$(GRADE).toml --clock-mhz 950
scan-shift-950:
	SCAN_SHIFT_OUT=build/scan_shift/$(GRADE) bash tests/scan_shift/run.sh $(GRADE_FINAL)
own-checks-950: check-routed-950 check-sram-power-950 scan-shift-950 four-state-eco

# The closing ECO's own checks, seen failing on bad input: one run swaps a cell
# to another size, the other removes a wire, after the swaps; each must stop the
# stage with its own message. Each run reads the detailed route (about 4 minutes).
.PHONY: selftest-eco-vt
selftest-eco-vt: grade-scripts
	@status=0; \
	for bad in resize:differ.in.layout wire:changed.the.wires; do \
		case=$${bad%%:*}; expected=$$(echo $${bad#*:} | tr . ' '); \
		log=$(GRADE_FLOW_DIR)/selftest_eco_vt_$$case.log; \
		if $(GRADE_MAKE) --eval 'selftest-run: ; $$(OPENROAD) grade/eco_vt.tcl' selftest-run \
				SRAM_HOLD_MARGIN=0 ECO_VT_SELFTEST=$$case ECO_INPUT=$(GRADE_FLOW_DIR)/6_2_droute.odb \
				ECO_SPEF=$(GRADE_FLOW_DIR)/6_3_eco.before.spef ECO_OUTPUT=$(GRADE_FLOW_DIR)/selftest_eco_vt.odb \
				ECO_SETUP_MARGIN=$(GRADE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) \
				ECO_MAX_SWAPS=$(GRADE_ECO_MAX_SWAPS) > $$log 2>&1; then \
			echo "FAIL $$case: the stage passed a bad database"; status=1; \
		elif grep -q "$$expected" $$log; then \
			echo "pass $$case: $$(grep -m1 -o "Error: .*" $$log)"; \
		else \
			echo "FAIL $$case: the stage failed without '$$expected', see $$log"; status=1; \
		fi; \
	done; \
	rm -f $(GRADE_FLOW_DIR)/selftest_eco_vt.odb; exit $$status

# Views of the speed grade (flow/views.mk)
# They are written by the generated copies of the view scripts, which read the
# speed grade's constraints (constraints/sova_950_views.sdc for the timing
# models) and time the model's read-back at its clock. Each copy is written
# before make takes its stamp.
VIEWS_GRADES := $(GRADE)
VIEWS_SCRIPTS_$(GRADE) := $(GRADE_SCRIPTS)
VIEWS_MODEL_SDC_$(GRADE) := constraints/$(GRADE)_views.sdc
VIEWS_PLATFORM_$(GRADE) := $(GRADE_SCRIPTS)/platform.tcl constraints/$(GRADE)_flow.sdc constraints/$(GRADE)_func.sdc
VIEWS_DATABASE_$(GRADE) ?= $(GRADE_FINAL)
VIEWS_GDS_$(GRADE) ?= $(GRADE_FLOW_DIR)/6_final.gds
$(patsubst %,$(HASH_DIR)/$(GRADE_SCRIPTS)/%.md5,views_physical.tcl views_timing.tcl views_sdc.tcl views_read.tcl \
	views_read_gds.py stage.tcl platform.tcl): | grade-scripts
