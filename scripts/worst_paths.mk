# ----------------------------------------------------------------------------
# worst_paths.mk: worst setup and hold paths of the partition and a top
# ----------------------------------------------------------------------------

include scripts/sources.mk

WORST_DIR    ?= $(call top_results,worst_paths)
WORST_COUNT  ?= 5

# Mode and corner of each side, the worst of the sign-off runs
WORST_SETUP  ?= func slow_1p08V_125C
WORST_HOLD   ?= func fast_1p32V_m40C

# The partition and TOP, each from its sign-off run at the top's release
# grade
WORST_GRADE   = $(call release_grade,$(TOP))
WORST_LEVELS  = vgm_part $(TOP)

WORST_CELL_LIBS_slow_1p08V_125C := $(CELL_LIB_SLOW)
WORST_CELL_LIBS_typ_1p20V_25C   := $(CELL_LIB_TYP)
WORST_CELL_LIBS_fast_1p32V_m40C := $(CELL_LIB_FAST)
WORST_PART_LIB_slow_1p08V_125C := $(BUILD)/vgm_part/views/vgm_part_slow.lib
WORST_PART_LIB_typ_1p20V_25C   := $(BUILD)/vgm_part/views/vgm_part_typ.lib
WORST_PART_LIB_fast_1p32V_m40C := $(BUILD)/vgm_part/views/vgm_part_fast.lib

# SRAMs of a level
worst_srams = $(if $(filter vgm_part,$(1)),$(SRAMS),$(SRAMS_$(1)))

# The top is timed with the partition's views, as its sign-off does.
# $(1) level, $(2) mode, $(3) corner
worst_session = WORST_LEVEL=$(1) WORST_MODE=$(2) WORST_CORNER=$(3) WORST_COUNT=$(WORST_COUNT) \
  WORST_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach m,$(call worst_srams,$(1)),$(KIT_REF)/sg13g2_sram/lef/$(m).lef) \
    $(if $(filter-out vgm_part,$(1)),$(BUILD)/vgm_part/views/vgm_part.lef)" \
  WORST_LIBS="$(WORST_CELL_LIBS_$(3)) \
    $(foreach m,$(call worst_srams,$(1)),$(KIT_REF)/sg13g2_sram/lib/$(m)_$(SRAM_CORNER_$(3)).lib) \
    $(if $(filter-out vgm_part,$(1)),$(WORST_PART_LIB_$(3)))" \
  WORST_NETLIST=$(call signoff_out,$(1),$(WORST_GRADE))/layout/final.v \
  WORST_SPEF=$(call signoff_out,$(1),$(WORST_GRADE))/parasitics/$(3).spef \
  WORST_SDC="$(call config_sdc,$(call signoff_config,$(1),$(WORST_GRADE)),$(2))" \
  WORST_REPORT=$(WORST_DIR)/$(1)_$(2)_$(3).rpt \
  $(PNR) $(PNR_FLAGS) -log $(WORST_DIR)/$(1)_$(2)_$(3).log scripts/worst_paths.tcl > /dev/null \
  || { grep '^FAIL' $(WORST_DIR)/$(1)_$(2)_$(3).log; tail -5 $(WORST_DIR)/$(1)_$(2)_$(3).log; exit 1; }

.PHONY: worst-paths

worst-paths: check-top-name
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_DIR)/*.rpt $(WORST_DIR)/*.log
	@$(foreach level,$(WORST_LEVELS),\
	  $(call worst_session,$(level),$(word 1,$(WORST_SETUP)),$(word 2,$(WORST_SETUP)));\
	  $(call worst_session,$(level),$(word 1,$(WORST_HOLD)),$(word 2,$(WORST_HOLD)));)
	@grep -h '^setup\|^hold' $(WORST_DIR)/*.rpt
