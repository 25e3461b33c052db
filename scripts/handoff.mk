# ----------------------------------------------------------------------------
# handoff.mk: views of the partition and both tops for chip integration
# ----------------------------------------------------------------------------

include scripts/sources.mk

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_WORK     ?= $(BUILD)/handoff_work
HANDOFF_CORNERS  := slow typ fast
HANDOFF_LEVELS   := vgm_part $(TOPS)

# Sign-off names of the corners
HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_typ  := typ_1p20V_25C
HANDOFF_CORNER_fast := fast_1p32V_m40C

# Each level's views are written from the sign-off run of its release grade,
# and each of its grades adds its constraints. The release grade's carry
# plain names, another grade's a suffix.
handoff_run    = $(SIGNOFF_RUN_$(1)_$(call release_grade,$(1)))
handoff_suffix = $(if $(filter-out $(call release_grade,$(1)),$(2)),_$(2))

# Modes of a sign-off configuration as mode:file, nothing unless every mode
# names exactly one constraints file
handoff_modes = $(shell python3 scripts/config_modes.py $(1) --pairs)

$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES_$(level)),\
  $(eval HANDOFF_MODES_$(level)_$(grade) := $(call handoff_modes,$(call signoff_config,$(level),$(grade))))))

# $(1) level, $(2) grade, $(3) mode
handoff_sdc = $(HANDOFF)/$(1)_$(3)$(call handoff_suffix,$(1),$(2)).sdc

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The results are named by absolute path, so that make takes them as they
# stand and never reaches into the layout rules, which would rerun stages.
# The layout rules name them $(BUILD)/..., so when BUILD is given as an
# absolute path a /. is added, which keeps the two names apart in make.
HANDOFF_FROM     := $(abspath $(BUILD))$(if $(filter $(abspath $(BUILD)),$(BUILD)),/.)
HANDOFF_PART     := $(HANDOFF_FROM)/vgm_part

$(HANDOFF_FROM)/%:
	@echo "handoff: missing input $@" >&2; exit 1

# $(1) level, $(2) corner
handoff_spef = $(HANDOFF_FROM)/signoff/$(call handoff_run,$(1))/parasitics/$(HANDOFF_CORNER_$(2)).spef

HANDOFF_CELL_LIB_slow := $(CELL_LIB_SLOW)
HANDOFF_CELL_LIB_typ  := $(CELL_LIB_TYP)
HANDOFF_CELL_LIB_fast := $(CELL_LIB_FAST)

# A top times the partitions by the partition's own views.
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_LIBS_vgm_part_$(corner) := $(HANDOFF_CELL_LIB_$(corner)) \
    $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_$(SRAM_CORNER_$(HANDOFF_CORNER_$(corner))).lib))\
  $(foreach top,$(TOPS),\
    $(eval HANDOFF_LIBS_$(top)_$(corner) := $(HANDOFF_CELL_LIB_$(corner)) \
      $(call top_sram_libs,$(top),$(HANDOFF_CORNER_$(corner))) $(HANDOFF_PART)/views/vgm_part_$(corner).lib)))

# $(1) level
handoff_env = FLOW_BLOCK=$(1) FLOW_INPUT=$(HANDOFF_FROM)/$(1)/final.odb FLOW_THREADS=$(THREADS) \
  FLOW_LIBS_SLOW="$(HANDOFF_LIBS_$(1)_slow)" FLOW_LIBS_TYP="$(HANDOFF_LIBS_$(1)_typ)" \
  FLOW_LIBS_FAST="$(HANDOFF_LIBS_$(1)_fast)" HANDOFF_SPEF_SLOW=$(call handoff_spef,$(1),slow) \
  HANDOFF_SPEF_TYP=$(call handoff_spef,$(1),typ) HANDOFF_SPEF_FAST=$(call handoff_spef,$(1),fast)

# Constraints of a top's timing models, by mode
handoff_views_sdc = $(CHECK_CONSTRAINTS)/$(1)/views$(if $(filter-out func,$(2)),_$(2)).sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF)/$(level),.gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
  $(foreach grade,$(GRADES_$(level)),$(foreach pair,$(HANDOFF_MODES_$(level)_$(grade)),\
    $(call handoff_sdc,$(level),$(grade),$(firstword $(subst :, ,$(pair))))))) \
  $(foreach top,$(TOPS),$(HANDOFF)/$(top)_dac_pins.csv)

.PHONY: handoff handoff-views handoff-cases

handoff: handoff-views

handoff-views: $(HANDOFF_VIEWS)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES_$(level)),\
	  $(if $(HANDOFF_MODES_$(level)_$(grade)),,\
	  echo "handoff: $(call signoff_config,$(level),$(grade)) names no [[mode]] with one constraints file" >&2; exit 1;)))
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

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(HANDOFF)/$(level).gds,$(HANDOFF_FROM)/$(level)/final.gds)))
$(eval $(call handoff_copy,$(HANDOFF)/vgm_part.lef,$(HANDOFF_PART)/views/vgm_part.lef))
$(eval $(call handoff_copy,$(HANDOFF)/vgm_part.v,$(HANDOFF_PART)/views/vgm_part.v))

$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF)/vgm_part_$(corner).lib,$(HANDOFF_PART)/views/vgm_part_$(corner).lib)))

# Signed-off parasitics
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF)/$(level)_$(corner).spef,$(call handoff_spef,$(level),$(corner))))))

# ----------------------------------------------------------------------------
# Top abstracts, netlists and timing models
# ----------------------------------------------------------------------------

# $(1) top
define handoff_abstract
$(HANDOFF)/$(1).lef $(HANDOFF)/$(1).v &: $(HANDOFF_FROM)/$(1)/final.odb scripts/handoff/views.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	FLOW_VIEW=abstract HANDOFF_DIR=$(HANDOFF) $(call handoff_env,$(1)) \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/$(1)_abstract.log scripts/handoff/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_abstract.log; exit 1; }
endef

$(foreach top,$(TOPS),$(eval $(call handoff_abstract,$(top))))

# Each corner in a session of its own, with its own parasitics. $(1) top,
# $(2) corner
define handoff_model
$(HANDOFF)/$(1)_$(2).lib: $(HANDOFF_FROM)/$(1)/final.odb $(call handoff_spef,$(1),$(2)) \
  $(HANDOFF_LIBS_$(1)_$(2)) $(call handoff_views_sdc,$(1),func) \
  $(SDC_HELPER_DIR)/sdc.tcl scripts/handoff/views.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@rm -f $$@
	FLOW_VIEW=$(2) FLOW_VIEWS_SDC=$(call handoff_views_sdc,$(1),func) HANDOFF_DIR=$(HANDOFF) \
	$(call handoff_env,$(1)) \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/$(1)_$(2).log scripts/handoff/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2).log; exit 1; }
	@grep '^views: ' $(HANDOFF_WORK)/$(1)_$(2).log
endef

$(foreach top,$(TOPS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(top),$(corner)))))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# One file a mode and grade, written from the design with all corners and
# their parasitics loaded. Another grade is timed on the same layout and
# parasitics. $(1) level, $(2) grade, $(3) mode, $(4) constraints file
define handoff_constraints
$(call handoff_sdc,$(1),$(2),$(3)): $(HANDOFF_FROM)/$(1)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(1)_$(corner))) \
  $(4) $(SDC_HELPER_DIR)/sdc.tcl scripts/handoff/constraints.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@rm -f $$@
	FLOW_SDC=$(4) HANDOFF_SDC=$$@ HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	HANDOFF_SDC_TITLE="$(1) $(3) mode, $(2) MHz grade" $(call handoff_env,$(1)) \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/$(1)_$(3)_$(2)_sdc.log scripts/handoff/constraints.tcl \
	  > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1)_$(3)_$(2)_sdc.log; exit 1; }
	@grep '^constraints: ' $(HANDOFF_WORK)/$(1)_$(3)_$(2)_sdc.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(GRADES_$(level)),$(foreach pair,$(HANDOFF_MODES_$(level)_$(grade)),\
  $(eval $(call handoff_constraints,$(level),$(grade),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))))

# ----------------------------------------------------------------------------
# Power-virus activity, power tables and IR maps
# ----------------------------------------------------------------------------

include scripts/handoff/activity.mk

handoff-views: $(ACTIVITY_OUTPUTS)

# For each top: the instance power that its own and the partition's sign-off
# solves used (at the virus power of its release grade), the flat solve's
# table (at 1.25 times it) and the maps. The flat solves and the maps are
# those of make flat-ir and make ir-maps, which run after sign-off, and are
# taken as they stand, so they must have run on the current layouts. The
# 512-word top's files carry the tag of its activity.
handoff_results = $(HANDOFF_FROM)/$(1)$(if $(filter-out vgm_top,$(2)),/$(2))

$(HANDOFF_FROM)/flat/% $(HANDOFF_FROM)/ir_maps/%:
	@echo "handoff: missing input $@" >&2; exit 1

# $(1) top
define handoff_power
$(call handoff_copy,$(HANDOFF)/$(1)_power.tsv,$(HANDOFF_FROM)/signoff/$(call handoff_run,$(1))/power/instances.tsv)
$(call handoff_copy,$(HANDOFF)/vgm_part_power$(ACTIVITY_TAG_$(1)).tsv,\
  $(HANDOFF_FROM)/signoff/$(SIGNOFF_RUN_vgm_part_$(call release_grade,$(1)))/power/instances.tsv)
$(call handoff_copy,$(HANDOFF)/flat_power$(ACTIVITY_TAG_$(1)).tsv,$(call handoff_results,flat,$(1))/ir/power.tsv)
handoff-views: $(HANDOFF)/$(1)_power.tsv $(HANDOFF)/vgm_part_power$(ACTIVITY_TAG_$(1)).tsv \
  $(HANDOFF)/flat_power$(ACTIVITY_TAG_$(1)).tsv
endef

$(foreach top,$(TOPS),$(eval $(call handoff_power,$(top))))

# $(1) top, $(2) map: flat, the top or vgm_part
handoff_map = $(HANDOFF)/ir_$(if $(filter $(1),$(2)),$(2),$(2)$(ACTIVITY_TAG_$(1)))

define handoff_maps
$(foreach map,flat $(1) vgm_part,$(foreach rail,VDD VSS,\
  $(eval $(call handoff_copy,$(call handoff_map,$(1),$(map))_$(rail).png,$(call handoff_results,ir_maps,$(1))/$(map)/$(rail).png))\
  $(eval $(call handoff_copy,$(call handoff_map,$(1),$(map))_$(rail).csv,$(call handoff_results,ir_maps,$(1))/$(map)/$(rail).tiles.csv))))
handoff-views: $(foreach map,flat $(1) vgm_part,$(foreach rail,VDD VSS,\
  $(call handoff_map,$(1),$(map))_$(rail).png $(call handoff_map,$(1),$(map))_$(rail).csv))
endef

$(foreach top,$(TOPS),$(eval $(call handoff_maps,$(top))))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Instance, cell and location of each spare, from the final layout, written
# by the spare check. An item that the check fails on an open miss (the
# derivative's reach) is copied into the table's head, so the table goes out
# with it. The check itself stands in make signoff.
define handoff_spares
$(HANDOFF)/$(1)_spares.txt: $(HANDOFF_FROM)/$(1)/final.def $(HANDOFF_FROM)/$(1)/5_1_congestion.rpt \
  scripts/spares/check_spares.py flow/$(1)/setup.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@rm -f $$@ $$@.new
	$(SPARE_CHECK) --def $(HANDOFF_FROM)/$(1)/final.def --lefs $(SPARE_LEFS_$(1)) --settings flow/$(1)/setup.tcl \
	  --congestion $(HANDOFF_FROM)/$(1)/5_1_congestion.rpt --table $$@.new > $(HANDOFF_WORK)/$(1)_spares.log; \
	  test -s $$@.new || { cat $(HANDOFF_WORK)/$(1)_spares.log; exit 1; }
	@{ head -1 $$@.new; sed -n 's/^FAIL  /# spare check failed: /p' $(HANDOFF_WORK)/$(1)_spares.log; tail -n +2 $$@.new; } > $$@
	@rm -f $$@.new
	@tail -1 $(HANDOFF_WORK)/$(1)_spares.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spares,$(level))))

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_spares.txt)

# ----------------------------------------------------------------------------
# DAC pin order
# ----------------------------------------------------------------------------

# Taken from the final layout rather than the floorplan, so that it always
# matches the abstract and the layout handed off. The tables for the
# integration notes name the run that the layout came from (HANDOFF_RUN).
HANDOFF_RUN ?= the current build

# $(1) top
define handoff_dac_pins
$(HANDOFF_WORK)/$(1)_dac_pin_order.txt: $(HANDOFF_FROM)/$(1)/final.def $(HANDOFF_PART)/views/vgm_part.lef \
  scripts/dac_pin_order.tcl
	@mkdir -p $(HANDOFF_WORK)
	PINS_DEF=$(HANDOFF_FROM)/$(1)/final.def PINS_OUT=$$@ \
	PINS_LEFS="$(TECH_LEF) $(CELL_LEF) $(call top_sram_lefs,$(1)) $(HANDOFF_PART)/views/vgm_part.lef" \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/$(1)_dac_pin_order.log scripts/dac_pin_order.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_dac_pin_order.log; exit 1; }

$(HANDOFF)/$(1)_dac_pins.csv $(HANDOFF)/$(1)_dac_pins.rst &: $(HANDOFF_WORK)/$(1)_dac_pin_order.txt \
  scripts/handoff/dac_pins.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff/dac_pins.py $$< $(HANDOFF)/$(1)_dac_pins.csv $(HANDOFF)/$(1)_dac_pins.rst "$(HANDOFF_RUN)" \
	  $(PREFIX_$(1))
endef

$(foreach top,$(TOPS),$(eval $(call handoff_dac_pins,$(top))))
