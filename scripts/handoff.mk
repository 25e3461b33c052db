# ----------------------------------------------------------------------------
# handoff.mk: views of both levels for chip integration
# ----------------------------------------------------------------------------

include scripts/sources.mk

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_WORK     ?= $(BUILD)/handoff_work
HANDOFF_CORNERS  := slow typ fast

# Sign-off names of the corners
HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_typ  := typ_1p20V_25C
HANDOFF_CORNER_fast := fast_1p32V_m40C

# Grades of the release. The layout is built at 150 MHz, whose views carry
# plain names, and the 133 MHz grade adds its constraints with a suffix.
HANDOFF_GRADES      := 150 133
HANDOFF_SUFFIX_150  :=
HANDOFF_SUFFIX_133  := _133
HANDOFF_CONFIG_150   = signoff/$(1)_150.toml
HANDOFF_CONFIG_133   = signoff/$(1).toml

# Modes of a sign-off configuration as mode:file, nothing unless every mode
# names exactly one constraints file
handoff_modes = $(shell python3 -c 'import os, sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb")).get("mode", []); \
  single = all(len(mode.get("sdc", [])) == 1 for mode in modes); \
  print(*(mode["name"] + ":" + os.path.basename(mode["sdc"][0]) for mode in modes if single))' $(1))

$(foreach level,vgm_top vgm_part,$(foreach grade,$(HANDOFF_GRADES),\
  $(eval HANDOFF_MODES_$(level)_$(grade) := $(call handoff_modes,$(call HANDOFF_CONFIG_$(grade),$(level))))))

# $(1) level, $(2) grade, $(3) mode
handoff_sdc = $(HANDOFF)/$(1)_$(3)$(HANDOFF_SUFFIX_$(2)).sdc

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The results are named by absolute path, so that make takes them as they
# stand and never reaches into the layout rules, which would rerun stages.
# The layout rules name them $(BUILD)/..., so when BUILD is given as an
# absolute path a /. is added, which keeps the two names apart in make.
HANDOFF_FROM     := $(abspath $(BUILD))$(if $(filter $(abspath $(BUILD)),$(BUILD)),/.)
HANDOFF_TOP      := $(HANDOFF_FROM)/vgm_top
HANDOFF_PART     := $(HANDOFF_FROM)/vgm_part

$(HANDOFF_FROM)/%:
	@echo "handoff: missing input $@" >&2; exit 1

# $(1) level, $(2) corner
handoff_spef = $(HANDOFF_FROM)/signoff/$(1)/parasitics/$(HANDOFF_CORNER_$(2)).spef

HANDOFF_LIBS_slow := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
HANDOFF_LIBS_typ  := $(CELL_LIB_TYP) $(SRAM_LIBS_TYP)
HANDOFF_LIBS_fast := $(CELL_LIB_FAST) $(SRAM_LIBS_FAST)

# The top times the partitions by the partition's own views.
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_LIBS_vgm_part_$(corner) := $(HANDOFF_LIBS_$(corner)))\
  $(eval HANDOFF_LIBS_vgm_top_$(corner) := $(HANDOFF_LIBS_$(corner)) $(HANDOFF_PART)/views/vgm_part_$(corner).lib))

# $(1) level
handoff_env = FLOW_BLOCK=$(1) FLOW_INPUT=$(HANDOFF_FROM)/$(1)/final.odb FLOW_THREADS=$(THREADS) \
  FLOW_LIBS_SLOW="$(HANDOFF_LIBS_$(1)_slow)" FLOW_LIBS_TYP="$(HANDOFF_LIBS_$(1)_typ)" \
  FLOW_LIBS_FAST="$(HANDOFF_LIBS_$(1)_fast)" HANDOFF_SPEF_SLOW=$(call handoff_spef,$(1),slow) \
  HANDOFF_SPEF_TYP=$(call handoff_spef,$(1),typ) HANDOFF_SPEF_FAST=$(call handoff_spef,$(1),fast)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := $(foreach level,vgm_top vgm_part,\
  $(addprefix $(HANDOFF)/$(level),.gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach pair,$(HANDOFF_MODES_$(level)_$(grade)),\
    $(call handoff_sdc,$(level),$(grade),$(firstword $(subst :, ,$(pair))))))) \
  $(HANDOFF)/dac_pins.csv

.PHONY: handoff-views handoff-cases

# make handoff collects release 2.2 from the ECO's tree (eco/eco.mk).
handoff-views: $(HANDOFF_VIEWS)
	@$(foreach level,vgm_top vgm_part,$(foreach grade,$(HANDOFF_GRADES),$(if $(HANDOFF_MODES_$(level)_$(grade)),,\
	  echo "handoff: $(call HANDOFF_CONFIG_$(grade),$(level)) names no [[mode]] with one constraints file" >&2; exit 1;)))
	@echo "handoff: $(words $^) views in $(HANDOFF)"

# The bad-input cases of the read-back and of the activity run read the views
# and the activity of the hand-off above.
handoff-cases: handoff-readback-cases handoff-activity-cases

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# $(1) view, $(2) its source
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,$(HANDOFF)/vgm_top.gds,$(HANDOFF_TOP)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF)/vgm_part.gds,$(HANDOFF_PART)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF)/vgm_part.lef,$(HANDOFF_PART)/views/vgm_part.lef))
$(eval $(call handoff_copy,$(HANDOFF)/vgm_part.v,$(HANDOFF_PART)/views/vgm_part.v))

$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF)/vgm_part_$(corner).lib,$(HANDOFF_PART)/views/vgm_part_$(corner).lib)))

# Signed-off parasitics
$(foreach level,vgm_top vgm_part,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)_$(corner).spef,$(call handoff_spef,$(level),$(corner))))))

# ----------------------------------------------------------------------------
# Top abstract, netlist and timing models
# ----------------------------------------------------------------------------

$(HANDOFF)/vgm_top.lef $(HANDOFF)/vgm_top.v &: $(HANDOFF_TOP)/final.odb scripts/handoff/views.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	FLOW_VIEW=abstract HANDOFF_DIR=$(HANDOFF) $(call handoff_env,vgm_top) \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/vgm_top_abstract.log scripts/handoff/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/vgm_top_abstract.log; exit 1; }

# Each corner in a session of its own, with its own parasitics
define handoff_model
$(HANDOFF)/vgm_top_$(1).lib: $(HANDOFF_TOP)/final.odb $(call handoff_spef,vgm_top,$(1)) \
  $(HANDOFF_LIBS_vgm_top_$(1)) $(wildcard $(CHECK_CONSTRAINTS)/vgm_top/*.sdc) \
  $(SDC_HELPER_DIR)/sdc.tcl scripts/handoff/views.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@rm -f $$@
	FLOW_VIEW=$(1) FLOW_VIEWS_SDC=$(CHECK_CONSTRAINTS)/vgm_top/views.sdc HANDOFF_DIR=$(HANDOFF) \
	$(call handoff_env,vgm_top) \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/vgm_top_$(1).log scripts/handoff/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/vgm_top_$(1).log; exit 1; }
	@grep '^views: ' $(HANDOFF_WORK)/vgm_top_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# One file a mode and grade, written from the design with all corners and
# their parasitics loaded. The 133 MHz grade is timed on the same layout and
# parasitics. $(1) level, $(2) grade, $(3) mode, $(4) constraints file
define handoff_constraints
$(call handoff_sdc,$(1),$(2),$(3)): $(HANDOFF_FROM)/$(1)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(1)_$(corner))) \
  $(wildcard $(CHECK_CONSTRAINTS)/$(1)/*.sdc) $(SDC_HELPER_DIR)/sdc.tcl scripts/handoff/constraints.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@rm -f $$@
	FLOW_SDC=$(CHECK_CONSTRAINTS)/$(1)/$(4) HANDOFF_SDC=$$@ HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	HANDOFF_SDC_TITLE="$(1) $(3) mode, $(2) MHz grade" $(call handoff_env,$(1)) \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/$(1)_$(3)$(HANDOFF_SUFFIX_$(2))_sdc.log scripts/handoff/constraints.tcl \
	  > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1)_$(3)$(HANDOFF_SUFFIX_$(2))_sdc.log; exit 1; }
	@grep '^constraints: ' $(HANDOFF_WORK)/$(1)_$(3)$(HANDOFF_SUFFIX_$(2))_sdc.log
endef

$(foreach level,vgm_top vgm_part,$(foreach grade,$(HANDOFF_GRADES),$(foreach pair,$(HANDOFF_MODES_$(level)_$(grade)),\
  $(eval $(call handoff_constraints,$(level),$(grade),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))))

# ----------------------------------------------------------------------------
# Power-virus activity, power tables and IR maps
# ----------------------------------------------------------------------------

include scripts/handoff/activity.mk

handoff-views: $(ACTIVITY_OUTPUTS)

# The instance power that each level's sign-off solve used (at the virus
# power) and the flat solve's table (at 1.25 times it)
$(eval $(call handoff_copy,$(HANDOFF)/vgm_top_power.tsv,$(HANDOFF_FROM)/signoff/vgm_top/power/instances.tsv))
$(eval $(call handoff_copy,$(HANDOFF)/vgm_part_power.tsv,$(HANDOFF_FROM)/signoff/vgm_part/power/instances.tsv))

# The flat solve and the maps are those of make flat-ir and make ir-maps,
# which run after sign-off. They are taken as they stand, so they must have
# run on the current layouts.
HANDOFF_FLAT_IR   ?= $(HANDOFF_FROM)/flat/ir
HANDOFF_MAPS_FROM ?= $(HANDOFF_FROM)/ir_maps

$(HANDOFF_FLAT_IR)/% $(HANDOFF_MAPS_FROM)/%:
	@echo "handoff: missing input $@" >&2; exit 1

$(eval $(call handoff_copy,$(HANDOFF)/flat_power.tsv,$(HANDOFF_FLAT_IR)/power.tsv))

HANDOFF_IR_MAPS := $(foreach case,flat vgm_top vgm_part,$(foreach rail,VDD VSS,\
  $(HANDOFF)/ir_$(case)_$(rail).png $(HANDOFF)/ir_$(case)_$(rail).csv))

$(foreach case,flat vgm_top vgm_part,$(foreach rail,VDD VSS,\
  $(eval $(call handoff_copy,$(HANDOFF)/ir_$(case)_$(rail).png,$(HANDOFF_MAPS_FROM)/$(case)/$(rail).png))\
  $(eval $(call handoff_copy,$(HANDOFF)/ir_$(case)_$(rail).csv,$(HANDOFF_MAPS_FROM)/$(case)/$(rail).tiles.csv))))

handoff-views: $(HANDOFF)/vgm_top_power.tsv $(HANDOFF)/vgm_part_power.tsv $(HANDOFF)/flat_power.tsv $(HANDOFF_IR_MAPS)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Instance, cell and location of each spare, from the final layout, written
# by the spare check, which must pass on it
define handoff_spares
$(HANDOFF)/$(1)_spares.txt: $(HANDOFF_FROM)/$(1)/final.def $(HANDOFF_FROM)/$(1)/5_1_congestion.rpt \
  scripts/spares/check_spares.py flow/$(1)/setup.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@rm -f $$@
	$(SPARE_CHECK) --def $(HANDOFF_FROM)/$(1)/final.def --lefs $(SPARE_LEFS_$(1)) --settings flow/$(1)/setup.tcl \
	  --congestion $(HANDOFF_FROM)/$(1)/5_1_congestion.rpt --table $$@.new \
	  $(if $(wildcard $(HANDOFF_FROM)/$(1)/spares_used.txt),--used $(HANDOFF_FROM)/$(1)/spares_used.txt) \
	  > $(HANDOFF_WORK)/$(1)_spares.log \
	  || { cat $(HANDOFF_WORK)/$(1)_spares.log; exit 1; }
	@mv $$@.new $$@
	@tail -1 $(HANDOFF_WORK)/$(1)_spares.log
endef

$(foreach level,vgm_top vgm_part,$(eval $(call handoff_spares,$(level))))

handoff-views: $(HANDOFF)/vgm_top_spares.txt $(HANDOFF)/vgm_part_spares.txt

# ----------------------------------------------------------------------------
# DAC pin order
# ----------------------------------------------------------------------------

# Taken from the final layout rather than the floorplan, so that it always
# matches the abstract and the layout handed off.
$(HANDOFF_WORK)/dac_pin_order.txt: $(HANDOFF_TOP)/final.def $(HANDOFF_PART)/views/vgm_part.lef \
  scripts/dac_pin_order.tcl
	@mkdir -p $(HANDOFF_WORK)
	PINS_DEF=$(HANDOFF_TOP)/final.def PINS_OUT=$@ \
	PINS_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(HANDOFF_PART)/views/vgm_part.lef" \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/dac_pin_order.log scripts/dac_pin_order.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/dac_pin_order.log; exit 1; }

# The tables for the integration notes name the run that the layout came
# from (HANDOFF_RUN).
HANDOFF_RUN ?= the current build

$(HANDOFF)/dac_pins.csv $(HANDOFF)/dac_pins.rst &: $(HANDOFF_WORK)/dac_pin_order.txt scripts/handoff/dac_pins.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff/dac_pins.py $< $(HANDOFF)/dac_pins.csv $(HANDOFF)/dac_pins.rst "$(HANDOFF_RUN)"
