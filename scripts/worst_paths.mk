# ----------------------------------------------------------------------------
# worst_paths.mk: worst setup and hold paths of each level
# ----------------------------------------------------------------------------

include scripts/sources.mk

WORST_DIR    ?= $(BUILD)/worst_paths
WORST_COUNT  ?= 5

# Mode and corner of each side, the worst of the sign-off runs
WORST_SETUP  ?= func slow_1p08V_125C
WORST_HOLD   ?= func fast_1p32V_m40C

WORST_LIBS_slow_1p08V_125C := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
WORST_LIBS_typ_1p20V_25C   := $(CELL_LIB_TYP) $(SRAM_LIBS_TYP)
WORST_LIBS_fast_1p32V_m40C := $(CELL_LIB_FAST) $(SRAM_LIBS_FAST)
WORST_PART_LIB_slow_1p08V_125C := $(BUILD)/vgm_part/views/vgm_part_slow.lib
WORST_PART_LIB_typ_1p20V_25C   := $(BUILD)/vgm_part/views/vgm_part_typ.lib
WORST_PART_LIB_fast_1p32V_m40C := $(BUILD)/vgm_part/views/vgm_part_fast.lib

# The top is timed with the partition's views, as its sign-off does.
# $(1) level, $(2) mode, $(3) corner
worst_session = WORST_LEVEL=$(1) WORST_MODE=$(2) WORST_CORNER=$(3) WORST_COUNT=$(WORST_COUNT) \
  WORST_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(if $(filter vgm_top,$(1)),$(BUILD)/vgm_part/views/vgm_part.lef)" \
  WORST_LIBS="$(WORST_LIBS_$(3)) $(if $(filter vgm_top,$(1)),$(WORST_PART_LIB_$(3)))" \
  WORST_NETLIST=$(BUILD)/signoff/$(1)/layout/final.v \
  WORST_SPEF=$(BUILD)/signoff/$(1)/parasitics/$(3).spef \
  WORST_SDC=$(CHECK_CONSTRAINTS)/$(1)/$(2).sdc WORST_REPORT=$(WORST_DIR)/$(1)_$(2)_$(3).rpt \
  $(PNR) $(PNR_FLAGS) -log $(WORST_DIR)/$(1)_$(2)_$(3).log scripts/worst_paths.tcl > /dev/null \
  || { grep '^FAIL' $(WORST_DIR)/$(1)_$(2)_$(3).log; tail -5 $(WORST_DIR)/$(1)_$(2)_$(3).log; exit 1; }

.PHONY: worst-paths

worst-paths:
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_DIR)/*.rpt $(WORST_DIR)/*.log
	@$(foreach level,vgm_part vgm_top,\
	  $(call worst_session,$(level),$(word 1,$(WORST_SETUP)),$(word 2,$(WORST_SETUP)));\
	  $(call worst_session,$(level),$(word 1,$(WORST_HOLD)),$(word 2,$(WORST_HOLD)));)
	@grep -h '^setup\|^hold' $(WORST_DIR)/*.rpt
