# Hand-off views
# Each design gets its own folder under VIEWS_DIR. The ECO design's database and
# GDS come from the ECO flow and can be pointed elsewhere on the command line.
VIEWS_DIR := build/views
VIEWS_DESIGNS := sova sova_eco $(VIEWS_GRADES)
VIEWS_DATABASE_sova ?= $(FLOW_DIR)/6_final.odb
VIEWS_GDS_sova ?= $(FLOW_DIR)/6_final.gds
VIEWS_DATABASE_sova_eco ?= build/eco/flow/6_final.odb
VIEWS_GDS_sova_eco ?= build/eco/flow/6_final.gds
VIEWS_PARASITICS ?= extract
# The scripts, the timing model's constraints and the platform files of each
# design; a speed grade names its own (grade/grade.mk)
VIEWS_SCRIPTS_sova := flow
VIEWS_SCRIPTS_sova_eco := flow
VIEWS_MODEL_SDC_sova := constraints/sova_views.sdc
VIEWS_MODEL_SDC_sova_eco := constraints/sova_views.sdc
VIEWS_PLATFORM_sova := $(PLATFORM_SCRIPTS)
VIEWS_PLATFORM_sova_eco := $(PLATFORM_SCRIPTS)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
export VIEWS_PARASITICS

.PHONY: views $(addprefix views-,$(VIEWS_DESIGNS))
views: $(addprefix views-,$(VIEWS_DESIGNS))

# Rules of one design
# The views are written first, then each is read back in a fresh session, and a
# read-back that warns or fails fails the target.
define views_rules
views_env_$(1) := VIEW_DESIGN=$(1) VIEWS_DIR=$(VIEWS_DIR)/$(1) VIEWS_DATABASE=$(VIEWS_DATABASE_$(1))
views_scripts_$(1) := $(VIEWS_SCRIPTS_$(1))

views-$(1): $(VIEWS_DIR)/$(1)/sova.gds $(VIEWS_DIR)/$(1)/sova.lef $(VIEWS_DIR)/$(1)/sova.v \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/sova_$(corner).lib $(VIEWS_DIR)/$(1)/sova_$(corner).spef) \
		$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/sova_$(mode).sdc $(VIEWS_DIR)/$(1)/layout_$(mode).txt) \
		$(VIEWS_DIR)/$(1)/read_gds.txt \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/read_model_$(corner).txt) \
		$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/read_netlist_$(mode).txt)
	@ls -l $$(filter-out %.txt,$$^)
	@cat $$(filter $(VIEWS_DIR)/$(1)/read_%,$$^)

$(VIEWS_DIR)/$(1)/sova.gds: $(VIEWS_GDS_$(1))
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/sova.lef $(VIEWS_DIR)/$(1)/sova.v &: $(VIEWS_DATABASE_$(1)) $(call stamp,$$(views_scripts_$(1))/views_physical.tcl)
	@mkdir -p $$(dir $$@)
	@echo "$(1): abstract and netlist"
	@$$(call run,$$(views_env_$(1)) $(OPENROAD) $$(views_scripts_$(1))/views_physical.tcl,$(VIEWS_DIR)/$(1)/physical.log)
	@grep -E "^(PLL|opened|wrote)" $(VIEWS_DIR)/$(1)/physical.log

# One session a corner
$(VIEWS_DIR)/$(1)/sova_%.lib $(VIEWS_DIR)/$(1)/sova_%.spef: $(VIEWS_DATABASE_$(1)) \
		$(call stamp,$$(views_scripts_$(1))/views_timing.tcl $(VIEWS_MODEL_SDC_$(1)) $(VIEWS_PLATFORM_$(1)))
	@mkdir -p $$(dir $$@)
	@echo "$(1): parasitics and timing model at $$*"
	@$$(call run,$$(views_env_$(1)) VIEW_CORNER=$$* $(OPENROAD) $$(views_scripts_$(1))/views_timing.tcl,$(VIEWS_DIR)/$(1)/timing_$$*.log)
	@grep -E "^(wrote|$$*)" $(VIEWS_DIR)/$(1)/timing_$$*.log

# The layout's slack of each mode is kept beside its SDC for the read-back
$(VIEWS_DIR)/$(1)/sova_%.sdc $(VIEWS_DIR)/$(1)/layout_%.txt: $(VIEWS_DATABASE_$(1)) \
		$(VIEWS_DIR)/$(1)/sova_SS.spef $(VIEWS_DIR)/$(1)/sova_FF.spef \
		$(call stamp,$$(views_scripts_$(1))/views_sdc.tcl $$(views_scripts_$(1))/stage.tcl constraints/sova_shift.sdc $(VIEWS_PLATFORM_$(1)))
	@echo "$(1): constraints of mode $$*"
	@$$(call run,$$(views_env_$(1)) VIEW_MODE=$$* $(OPENROAD) $$(views_scripts_$(1))/views_sdc.tcl,$(VIEWS_DIR)/$(1)/sdc_$$*.log)
	@grep -E "^($$*|wrote)" $(VIEWS_DIR)/$(1)/sdc_$$*.log

# Read-back
$(VIEWS_DIR)/$(1)/read_gds.txt: $(VIEWS_DIR)/$(1)/sova.gds $(VIEWS_DIR)/$(1)/sova.lef $(call stamp,$$(views_scripts_$(1))/views_read_gds.py)
	@echo "$(1): reading back the GDS"
	@$$(call run,$(PYTHON) $$(views_scripts_$(1))/views_read_gds.py $(VIEWS_DIR)/$(1)/sova.gds $(VIEWS_DIR)/$(1)/sova.lef $$@,$(VIEWS_DIR)/$(1)/read_gds.log)
	@cat $$@

$(VIEWS_DIR)/$(1)/read_model_%.txt: $(VIEWS_DIR)/$(1)/sova.lef $(VIEWS_DIR)/$(1)/sova_%.lib \
		$(call stamp,$$(views_scripts_$(1))/views_read.tcl $$(views_scripts_$(1))/platform.tcl)
	@echo "$(1): reading back the abstract and the model at $$*"
	@$$(call run,$$(views_env_$(1)) VIEW_READ=model VIEW_CORNER=$$* $(OPENROAD) $$(views_scripts_$(1))/views_read.tcl,$(VIEWS_DIR)/$(1)/read_model_$$*.log)

$(VIEWS_DIR)/$(1)/read_netlist_%.txt: $(VIEWS_DIR)/$(1)/sova.v $(VIEWS_DIR)/$(1)/sova_%.sdc $(VIEWS_DIR)/$(1)/layout_%.txt \
		$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/sova_$(corner).spef) \
		$(call stamp,$$(views_scripts_$(1))/views_read.tcl $$(views_scripts_$(1))/platform.tcl)
	@echo "$(1): reading back the netlist, parasitics and constraints of mode $$*"
	@$$(call run,$$(views_env_$(1)) VIEW_READ=netlist VIEW_MODE=$$* $(OPENROAD) $$(views_scripts_$(1))/views_read.tcl,$(VIEWS_DIR)/$(1)/read_netlist_$$*.log)
endef
$(foreach design,$(VIEWS_DESIGNS),$(eval $(call views_rules,$(design))))
