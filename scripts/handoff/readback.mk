# ----------------------------------------------------------------------------
# readback.mk: the top's hand-off views read back in the open tools
# ----------------------------------------------------------------------------

include scripts/sources.mk

READBACK_WORK            ?= $(HANDOFF_WORK)/readback
READBACK_REPORT          ?= $(HANDOFF_WORK)/readback.txt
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

# $(1) mode, $(2) corner
readback_model = $(HANDOFF)/vgm_top_$(if $(filter func,$(1)),,$(1)_)$(2).lib

# The netlist is timed with the functional constraints of each grade, whose
# clocks must have that grade's periods (ns).
READBACK_CLOCKS_150      := clk_core:6.666 axi_aclk:13.332
READBACK_CLOCKS_133      := clk_core:7.518 axi_aclk:15.036

# $(1) grade, $(2) constraints
readback_grade = --grade $(1) $(2) $(READBACK_CLOCKS_$(1))

READBACK_GRADES := $(foreach grade,$(HANDOFF_GRADES),\
  $(call readback_grade,$(grade),$(call handoff_sdc,vgm_top,$(grade),func)))

READBACK_VIEWS := $(addprefix $(HANDOFF)/vgm_top,.lef .gds .v) \
  $(foreach grade,$(HANDOFF_GRADES),$(call handoff_sdc,vgm_top,$(grade),func)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vgm_top_$(corner).spef $(HANDOFF)/vgm_part_$(corner).lib) \
  $(foreach mode,$(READBACK_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call readback_model,$(mode),$(corner))))

READBACK_SCRIPTS := $(addprefix scripts/handoff/,readback.py readback_lef.tcl readback_models.tcl readback_timing.tcl)

# $(1) abstract, $(2) report, $(3) work folder, $(4) grades
readback_run = python3 scripts/handoff/readback.py --top vgm_top --lef $(1) \
  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --gds $(HANDOFF)/vgm_top.gds --layer-map $(LAYER_MAP) \
  --netlist $(HANDOFF)/vgm_top.v $(or $(4),$(READBACK_GRADES)) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF)/vgm_top_$(corner).spef \
    $(HANDOFF_LIBS_$(corner)) $(HANDOFF)/vgm_part_$(corner).lib) \
  $(foreach mode,$(READBACK_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    --model $(mode) $(corner) $(call readback_model,$(mode),$(corner)))) \
  $(foreach mode,$(READBACK_MODES),$(if $(READBACK_HELD_$(mode)),--held $(mode) $(READBACK_HELD_$(mode))) \
    $(if $(READBACK_NO_HOLD_$(mode)),--no-hold $(mode) $(READBACK_NO_HOLD_$(mode)))) \
  --supply-layer $(READBACK_SUPPLY_LAYER) --obs-layers $(READBACK_OBS_LAYERS) \
  --unannotated-max $(READBACK_UNANNOTATED_MAX) --layout $(READBACK_LAYOUT) --timer $(READBACK_TIMER) \
  --threads $(THREADS) --timeout $(READBACK_TIMEOUT) --work $(3) --report $(2)

.PHONY: handoff-readback handoff-readback-cases

handoff-readback: $(READBACK_VIEWS) $(READBACK_SCRIPTS)
	@mkdir -p $(READBACK_WORK)
	$(call readback_run,$(HANDOFF)/vgm_top.lef,$(READBACK_REPORT),$(READBACK_WORK))

# ----------------------------------------------------------------------------
# The read-back on its bad inputs
# ----------------------------------------------------------------------------

# The abstract without its VDD and VSS pins, then the constraints of the two
# grades swapped, which must fail on the clocks of every corner
READBACK_SWAPPED := $(call readback_grade,150,$(call handoff_sdc,vgm_top,133,func)) \
                    $(call readback_grade,133,$(call handoff_sdc,vgm_top,150,func))

handoff-readback-cases: $(READBACK_VIEWS) $(READBACK_SCRIPTS) \
  $(CHECK_CASES)/handoff_readback/drop_supply_pins.py
	@mkdir -p $(READBACK_CASES)
	python3 $(CHECK_CASES)/handoff_readback/drop_supply_pins.py $(HANDOFF)/vgm_top.lef \
	  $(READBACK_CASES)/no_supply/vgm_top.lef
	! $(call readback_run,$(READBACK_CASES)/no_supply/vgm_top.lef,$(READBACK_CASES)/no_supply.txt,\
	  $(READBACK_CASES)/no_supply) > $(READBACK_CASES)/no_supply.log
	grep '^FAIL abstract has a POWER pin (none)$$' $(READBACK_CASES)/no_supply.log
	grep '^FAIL abstract has a GROUND pin (none)$$' $(READBACK_CASES)/no_supply.log
	grep '^FAIL every label names a pin of the abstract (2 others: VDD VSS)$$' $(READBACK_CASES)/no_supply.log
	grep '^readback: 3 of [0-9]* checks failed' $(READBACK_CASES)/no_supply.log
	! $(call readback_run,$(HANDOFF)/vgm_top.lef,$(READBACK_CASES)/swapped.txt,\
	  $(READBACK_CASES)/swapped,$(READBACK_SWAPPED)) > $(READBACK_CASES)/swapped.log
	grep -F 'FAIL slow_150: clocks axi_aclk 15.036 ns, clk_core 7.518 ns, grade 150 has axi_aclk 13.332 ns, clk_core 6.666 ns' \
	  $(READBACK_CASES)/swapped.log
	grep -F 'FAIL fast_133: clocks axi_aclk 13.332 ns, clk_core 6.666 ns, grade 133 has axi_aclk 15.036 ns, clk_core 7.518 ns' \
	  $(READBACK_CASES)/swapped.log
	grep '^readback: 6 of [0-9]* checks failed' $(READBACK_CASES)/swapped.log
	@echo "read-back failed on both bad inputs"
