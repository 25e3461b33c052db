# ----------------------------------------------------------------------------
# readback.mk: each top's hand-off views read back in the open tools
# ----------------------------------------------------------------------------

include scripts/sources.mk

# Each top's views are read back. The 256-word top's results keep their
# names, and the 512-word top's carry its tag.
readback_tag             = $(ACTIVITY_TAG_$(1))
READBACK_WORK            ?= $(HANDOFF_WORK)/readback
READBACK_REPORT          ?= $(HANDOFF_WORK)/readback
READBACK_CASES           ?= $(HANDOFF_WORK)/readback_cases
READBACK_LAYOUT          ?= openroad
READBACK_TIMER           ?= sta
READBACK_TIMEOUT         ?= 900
READBACK_UNANNOTATED_MAX ?= 0
READBACK_SUPPLY_LAYER    ?= TopMetal2
READBACK_OBS_LAYERS      ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# Ports that each mode holds, so its models have no arc on them, and the
# inputs that have no hold check
READBACK_MODES           := func $(HANDOFF_SCAN_MODES)
READBACK_HELD_func       := scan_en test_mode
READBACK_HELD_shift      := test_mode
READBACK_NO_HOLD_func    := rst_core_n axi_aresetn

# $(1) top, $(2) mode, $(3) corner
readback_model = $(HANDOFF)/$(1)_$(if $(filter func,$(2)),,$(2)_)$(3).lib

# The netlist is timed with the functional constraints of each grade, whose
# clocks must have that grade's periods (ns).
READBACK_CLOCKS_150      := clk_core:6.666 axi_aclk:13.332
READBACK_CLOCKS_133      := clk_core:7.518 axi_aclk:15.036

# $(1) grade, $(2) constraints
readback_grade = --grade $(1) $(2) $(READBACK_CLOCKS_$(1))

# $(1) top
readback_grades = $(foreach grade,$(GRADES_$(1)),$(call readback_grade,$(grade),$(call handoff_sdc,$(1),$(grade),func)))

readback_views = $(addprefix $(HANDOFF)/$(1),.lef .gds .v) \
  $(foreach grade,$(GRADES_$(1)),$(call handoff_sdc,$(1),$(grade),func)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef $(HANDOFF)/vgm_part_$(corner).lib) \
  $(foreach mode,$(READBACK_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call readback_model,$(1),$(mode),$(corner))))

READBACK_SCRIPTS := $(addprefix scripts/handoff/,readback.py readback_lef.tcl readback_models.tcl readback_timing.tcl)

# $(1) top, $(2) abstract, $(3) report, $(4) work folder, $(5) grades
readback_run = python3 scripts/handoff/readback.py --top $(1) --lef $(2) \
  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --gds $(HANDOFF)/$(1).gds --layer-map $(LAYER_MAP) \
  --netlist $(HANDOFF)/$(1).v $(or $(5),$(call readback_grades,$(1))) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF)/$(1)_$(corner).spef \
    $(HANDOFF_CELL_LIB_$(corner)) $(call top_sram_libs,$(1),$(HANDOFF_CORNER_$(corner))) $(HANDOFF)/vgm_part_$(corner).lib) \
  $(foreach mode,$(READBACK_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    --model $(mode) $(corner) $(call readback_model,$(1),$(mode),$(corner)))) \
  $(foreach mode,$(READBACK_MODES),$(if $(READBACK_HELD_$(mode)),--held $(mode) $(READBACK_HELD_$(mode))) \
    $(if $(READBACK_NO_HOLD_$(mode)),--no-hold $(mode) $(READBACK_NO_HOLD_$(mode)))) \
  --supply-layer $(READBACK_SUPPLY_LAYER) --obs-layers $(READBACK_OBS_LAYERS) \
  --unannotated-max $(READBACK_UNANNOTATED_MAX) --layout $(READBACK_LAYOUT) --timer $(READBACK_TIMER) \
  --threads $(THREADS) --timeout $(READBACK_TIMEOUT) --work $(4) --report $(3)

.PHONY: handoff-readback handoff-readback-cases $(foreach top,$(TOPS),handoff-readback-$(top))

handoff-readback: $(foreach top,$(TOPS),handoff-readback-$(top))

# $(1) top
define readback_rules
handoff-readback-$(1): $(call readback_views,$(1)) $(READBACK_SCRIPTS)
	@mkdir -p $(READBACK_WORK)$(call readback_tag,$(1))
	$(call readback_run,$(1),$(HANDOFF)/$(1).lef,$(READBACK_REPORT)$(call readback_tag,$(1)).txt,\
	  $(READBACK_WORK)$(call readback_tag,$(1)))
endef

$(foreach top,$(TOPS),$(eval $(call readback_rules,$(top))))

# ----------------------------------------------------------------------------
# The read-back on its bad inputs
# ----------------------------------------------------------------------------

# The abstract of TOP without its VDD and VSS pins, then the constraints of
# the two grades of vgm_top swapped, which must fail on the clocks of every
# corner. The 512-word top has one grade, so the 133 MHz file stands for
# its 150 MHz grade there, and the clocks fail at its three corners.
READBACK_CASE_CASES      = $(READBACK_CASES)$(call readback_tag,$(TOP))
READBACK_SWAPPED_vgm_top := $(call readback_grade,150,$(call handoff_sdc,vgm_top,133,func)) \
                            $(call readback_grade,133,$(call handoff_sdc,vgm_top,150,func))
READBACK_SWAPPED_vgm_top_w512 := $(call readback_grade,150,$(call handoff_sdc,vgm_top_w512,133,func))
READBACK_SWAPPED_FAILS_vgm_top      := 6
READBACK_SWAPPED_FAILS_vgm_top_w512 := 3
READBACK_SWAPPED_LAST_vgm_top       := FAIL fast_133: clocks axi_aclk 13.332 ns, clk_core 6.666 ns, grade 133 has axi_aclk 15.036 ns, clk_core 7.518 ns
READBACK_SWAPPED_LAST_vgm_top_w512  := FAIL fast_150: clocks axi_aclk 15.036 ns, clk_core 7.518 ns, grade 150 has axi_aclk 13.332 ns, clk_core 6.666 ns

handoff-readback-cases: check-top-name $(call readback_views,$(TOP)) $(READBACK_SCRIPTS) \
  $(CHECK_CASES)/handoff_readback/drop_supply_pins.py
	@mkdir -p $(READBACK_CASE_CASES)
	python3 $(CHECK_CASES)/handoff_readback/drop_supply_pins.py $(HANDOFF)/$(TOP).lef \
	  $(READBACK_CASE_CASES)/no_supply/$(TOP).lef
	! $(call readback_run,$(TOP),$(READBACK_CASE_CASES)/no_supply/$(TOP).lef,$(READBACK_CASE_CASES)/no_supply.txt,\
	  $(READBACK_CASE_CASES)/no_supply) > $(READBACK_CASE_CASES)/no_supply.log
	grep '^FAIL abstract has a POWER pin (none)$$' $(READBACK_CASE_CASES)/no_supply.log
	grep '^FAIL abstract has a GROUND pin (none)$$' $(READBACK_CASE_CASES)/no_supply.log
	grep '^FAIL every label names a pin of the abstract (2 others: VDD VSS)$$' $(READBACK_CASE_CASES)/no_supply.log
	grep '^readback: 3 of [0-9]* checks failed' $(READBACK_CASE_CASES)/no_supply.log
	! $(call readback_run,$(TOP),$(HANDOFF)/$(TOP).lef,$(READBACK_CASE_CASES)/swapped.txt,\
	  $(READBACK_CASE_CASES)/swapped,$(READBACK_SWAPPED_$(TOP))) > $(READBACK_CASE_CASES)/swapped.log
	grep -F 'FAIL slow_150: clocks axi_aclk 15.036 ns, clk_core 7.518 ns, grade 150 has axi_aclk 13.332 ns, clk_core 6.666 ns' \
	  $(READBACK_CASE_CASES)/swapped.log
	grep -F '$(READBACK_SWAPPED_LAST_$(TOP))' $(READBACK_CASE_CASES)/swapped.log
	grep '^readback: $(READBACK_SWAPPED_FAILS_$(TOP)) of [0-9]* checks failed' $(READBACK_CASE_CASES)/swapped.log
	@echo "read-back failed on both bad inputs"
