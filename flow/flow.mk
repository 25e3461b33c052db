# ----------------------------------------------------------------------------
# flow.mk: synthesis and layout rules per block
# ----------------------------------------------------------------------------

BUILD         ?= build

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LAYER_RC      := $(PLATFORM_DIR)/setRC.tcl

# The SRAM views come from the kit itself, because the platform copy of the
# 256x64 slow library gives max_capacitance a thousand times too small.
SRAMS         := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS     := $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
SRAM_LIBS_SLOW := $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# Other corners, extraction and layout of the late stages
CELL_LIB_TYP   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIBS_TYP  := $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
SRAM_LIBS_FAST := $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
RCX_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
LAYOUT_TECH    := $(PLATFORM_DIR)/sg13g2.lyt
LAYER_MAP      := $(PLATFORM_DIR)/sg13g2.map
CELL_GDS       := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS       := $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)

# The SRAM layouts hold empty placeholder cells of their bit array.
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Wire values of the estimates, as factors on the platform's resistance and
# capacitance. Fitted on the routed layouts of release 1.1 against their
# extraction at sign-off's corner scales (run 020).
FLOW_WIRE_SCALE ?= 0.5 1.06

# Extraction as sign-off has it: the kit's rules, the technology LEF's
# resistance with its vias, and the capacitance scaled by corner in the
# SPEF header.
FLOW_RCX_OPTIONS ?= -lef_res
FLOW_CAP_SCALE  ?= slow 1.12 typ 1.00 fast 0.88

LAYOUT_VIEWER ?= openroad

# The tops' antenna list after routing is read by the open OpenROAD's
# checker (flow/vgm_top/antenna_nets.tcl).
ANTENNA_CHECKER ?= openroad
GDS_MERGE     ?= klayout

# The constraints take the port reference from the sign-off helper.
SDC_HELPER_DIR ?= /opt/signoff

# ----------------------------------------------------------------------------
# Sources per block
# ----------------------------------------------------------------------------

RTL_COMMON    := rtl/vgm_sram_256x64.sv rtl/vgm_clock_gate.sv rtl/vgm_reset_sync.sv

RTL_vgm_part  ?= rtl/vgm_pkg.sv rtl/vgm_part_cfg.sv rtl/vgm_coef_store.sv \
                 rtl/vgm_dot_product.sv rtl/vgm_fir.sv rtl/vgm_part.sv $(RTL_COMMON)
SDC_vgm_part  ?= constraints/vgm_part/flow.sdc

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and settings. It is rewritten
# only when they change, so make reruns a stage on content, never on dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages of one block
# ----------------------------------------------------------------------------

FLOW_LIB      := $(wildcard flow/lib/*.tcl)

# $(1) is the block
define block_rules
B_$(1)        := $(BUILD)/$(1)
SETTINGS_$(1) := $(wildcard flow/$(1)/*.tcl)

SYNTH_ENV_$(1) := SYNTH_TOP=$(1) SYNTH_OUT=$$(B_$(1)) SYNTH_THREADS=$(THREADS) \
                  SYNTH_RTL="$$(RTL_$(1))" SYNTH_SDC=$$(SDC_$(1)) \
                  SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" \
                  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
                  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_DIR=$(SDC_HELPER_DIR)

LAYOUT_ENV_$(1) := FLOW_BLOCK=$(1) FLOW_BUILD=$$(B_$(1)) FLOW_SDC=$$(SDC_$(1)) \
                   FLOW_THREADS=$(THREADS) FLOW_TECH_LEF=$(TECH_LEF) \
                   FLOW_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
                   FLOW_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" \
                   FLOW_RC=$(LAYER_RC) FLOW_WIRE_SCALE="$(FLOW_WIRE_SCALE)" FLOW_HOOKS=$(PNR_HOOKS)

LATE_ENV_$(1)   := $$(LAYOUT_ENV_$(1)) FLOW_RCX=$(RCX_RULES) \
                   FLOW_RCX_OPTIONS="$(FLOW_RCX_OPTIONS)" FLOW_CAP_SCALE="$(FLOW_CAP_SCALE)" \
                   FLOW_LIBS_SLOW="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" \
                   FLOW_LIBS_TYP="$(CELL_LIB_TYP) $(SRAM_LIBS_TYP)" \
                   FLOW_LIBS_FAST="$(CELL_LIB_FAST) $(SRAM_LIBS_FAST)" \
                   FLOW_VIEWS_SDC=constraints/$(1)/views.sdc

ABSTRACT_$(1)   := $$(B_$(1))/views/$(1).lef $$(B_$(1))/views/$(1).v
TIMING_VIEWS_$(1) := $$(B_$(1))/views/$(1)_slow.lib $$(B_$(1))/views/$(1)_typ.lib \
                   $$(B_$(1))/views/$(1)_fast.lib
VIEWS_$(1)      := $$(ABSTRACT_$(1)) $$(TIMING_VIEWS_$(1))

.PHONY: synth-$(1) floorplan-$(1) place-$(1) equiv-$(1) picture-$(1)

synth-$(1): $$(B_$(1))/synth.v
floorplan-$(1): $$(B_$(1))/2_floorplan.odb
place-$(1): $$(B_$(1))/3_place.odb
picture-$(1): $$(B_$(1))/3_place.png
equiv-$(1): $$(B_$(1))/equiv/pass

# synthesis
$$(B_$(1))/synth.stamp: FORCE
	$$(call content_stamp,$$(RTL_$(1)) $$(SDC_$(1)) $(SYNTH_SCRIPT) $(SYNTH_HIER_SCRIPT),$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_DONT_USE) $$(RTL_$(1)))

$$(B_$(1))/synth.v: $$(B_$(1))/synth.stamp
	$$(SYNTH_ENV_$(1)) $(SYNTH) $(SYNTH_FLAGS) > $$(B_$(1))/synth.log 2>&1 \
	  || { tail -20 $$(B_$(1))/synth.log; exit 1; }
	$$(SYNTH_ENV_$(1)) $(SYNTH) $(SYNTH_HIER_FLAGS) > $$(B_$(1))/synth_hierarchy.log 2>&1 \
	  || { tail -20 $$(B_$(1))/synth_hierarchy.log; exit 1; }
	@cat $$(B_$(1))/synth_counts.txt

# floorplan, scan flop swap and grid
$$(B_$(1))/floorplan.stamp: $$(B_$(1))/synth.v FORCE
	$$(call content_stamp,$$< $$(SDC_$(1)) flow/stages/floorplan.tcl $$(FLOW_LIB) $$(SETTINGS_$(1)) $(PNR_HOOKS),$$(LAYOUT_ENV_$(1)))

$$(B_$(1))/2_floorplan.odb: $$(B_$(1))/floorplan.stamp
	$$(LAYOUT_ENV_$(1)) $(PNR) $(PNR_FLAGS) -log $$(B_$(1))/2_floorplan.log flow/stages/floorplan.tcl > /dev/null \
	  || { tail -20 $$(B_$(1))/2_floorplan.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing)' $$(B_$(1))/2_floorplan.log; then \
	  echo "floorplan: a constraint names nothing in the design"; rm -f $$@; exit 1; fi

# global placement, scan stitch, repair and detailed placement
$$(B_$(1))/place.stamp: $$(B_$(1))/2_floorplan.odb FORCE
	$$(call content_stamp,$$< $$(SDC_$(1)) flow/stages/place.tcl $$(FLOW_LIB) $$(SETTINGS_$(1)) $(PNR_HOOKS),$$(LAYOUT_ENV_$(1)))

$$(B_$(1))/3_place.odb: $$(B_$(1))/place.stamp
	$$(LAYOUT_ENV_$(1)) $(PNR) $(PNR_FLAGS) -log $$(B_$(1))/3_place.log flow/stages/place.tcl > /dev/null \
	  || { tail -20 $$(B_$(1))/3_place.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing)' $$(B_$(1))/3_place.log; then \
	  echo "place: a constraint names nothing in the design"; rm -f $$@; exit 1; fi

# picture of the placed layout
$$(B_$(1))/picture.stamp: $$(B_$(1))/3_place.odb FORCE
	$$(call content_stamp,$$(B_$(1))/3_place.def scripts/layout_picture.tcl,$(LAYOUT_VIEWER))

$$(B_$(1))/3_place.png: $$(B_$(1))/picture.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$(B_$(1))/3_place.def PICTURE_PNG=$$@ \
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	$(LAYOUT_VIEWER) -no_init -no_splash -exit scripts/layout_picture.tcl > $$(B_$(1))/3_place_picture.log 2>&1 \
	  || { tail -20 $$(B_$(1))/3_place_picture.log; exit 1; }

# equivalence of the placed netlist with the RTL
$$(B_$(1))/equiv.stamp: $$(B_$(1))/3_place.odb FORCE
	$$(call content_stamp,$$(B_$(1))/3_place.v $$(B_$(1))/synth.v $$(RTL_$(1)) $(EQUIV_SCRIPT),$(EQUIV) $(EQUIV_WALL))

$$(B_$(1))/equiv/pass: $$(B_$(1))/equiv.stamp
	@rm -f $$@
	EQUIV_TOP=$(1) EQUIV_RTL="$$(RTL_$(1))" EQUIV_NETLIST=$$(B_$(1))/3_place.v \
	EQUIV_STAGES=$$(B_$(1))/stages EQUIV_DIR=$$(B_$(1))/equiv \
	EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" EQUIV_WALL=$(EQUIV_WALL) \
	$(EQUIV_JOB)
	@touch $$@

.PHONY: clock-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) handoff-$(1) final-picture-$(1) \
        timing-views-$(1)

clock-$(1): $$(B_$(1))/4_clock.odb
route-$(1): $$(B_$(1))/5_route.odb
eco-$(1): $$(B_$(1))/5_eco.odb
gds-$(1): $$(B_$(1))/final.gds
handoff-$(1): $$(VIEWS_$(1))
final-picture-$(1): $$(B_$(1))/final.png
final-$(1): $$(B_$(1))/final.gds $$(ABSTRACT_$(1)) $$(B_$(1))/final.png
timing-views-$(1): $$(TIMING_VIEWS_$(1))

# clock tree and repair at both corners
$$(B_$(1))/clock.stamp: $$(B_$(1))/3_place.odb FORCE
	$$(call content_stamp,$$< $$(SDC_$(1)) flow/stages/clock.tcl $$(FLOW_LIB) $$(SETTINGS_$(1)) $(PNR_HOOKS),$$(LATE_ENV_$(1)))

$$(B_$(1))/4_clock.odb: $$(B_$(1))/clock.stamp
	$$(LATE_ENV_$(1)) $(PNR) $(PNR_FLAGS) -log $$(B_$(1))/4_clock.log flow/stages/clock.tcl > /dev/null \
	  || { tail -20 $$(B_$(1))/4_clock.log; exit 1; }

# global route, repair, antennas and detailed route
$$(B_$(1))/route.stamp: $$(B_$(1))/4_clock.odb FORCE
	$$(call content_stamp,$$< $$(SDC_$(1)) flow/stages/route.tcl $$(FLOW_LIB) $$(SETTINGS_$(1)) $(PNR_HOOKS),$$(LATE_ENV_$(1)))

$$(B_$(1))/5_route.odb: $$(B_$(1))/route.stamp
	$$(LATE_ENV_$(1)) $(PNR) $(PNR_FLAGS) -log $$(B_$(1))/5_route.log flow/stages/route.tcl > /dev/null \
	  || { tail -20 $$(B_$(1))/5_route.log; exit 1; }

# block edits on the routed database
$$(B_$(1))/eco.stamp: $$(B_$(1))/5_route.odb FORCE
	$$(call content_stamp,$$< $$(SDC_$(1)) flow/stages/eco.tcl $$(FLOW_LIB) $$(SETTINGS_$(1)) $(PNR_HOOKS),$$(LATE_ENV_$(1)))

$$(B_$(1))/5_eco.odb: $$(B_$(1))/eco.stamp
	$$(LATE_ENV_$(1)) $(PNR) $(PNR_FLAGS) -log $$(B_$(1))/5_eco.log flow/stages/eco.tcl > /dev/null \
	  || { tail -20 $$(B_$(1))/5_eco.log; exit 1; }

# fill, supplies, final database, netlist and parasitics
$$(B_$(1))/finish.stamp: $$(B_$(1))/5_eco.odb FORCE
	$$(call content_stamp,$$< $$(SDC_$(1)) flow/stages/finish.tcl $$(FLOW_LIB) $$(SETTINGS_$(1)) $(PNR_HOOKS),$$(LATE_ENV_$(1)))

$$(B_$(1))/final.odb: $$(B_$(1))/finish.stamp
	FLOW_INPUT=$$(B_$(1))/5_eco.odb $$(LATE_ENV_$(1)) \
	$(PNR) $(PNR_FLAGS) -log $$(B_$(1))/final.log flow/stages/finish.tcl > /dev/null \
	  || { tail -20 $$(B_$(1))/final.log; exit 1; }

# layout stream with the kit's cells and SRAMs
$$(B_$(1))/gds.stamp: $$(B_$(1))/final.odb FORCE
	$$(call content_stamp,$$(B_$(1))/final.def scripts/gds_merge.py $(LAYOUT_TECH) $(LAYER_MAP) $(CELL_GDS) $(SRAM_GDS),$(GDS_MERGE) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))

$$(B_$(1))/final.gds: $$(B_$(1))/gds.stamp
	$(GDS_MERGE) -zz -r scripts/gds_merge.py -rd design=$(1) -rd def_file=$$(B_$(1))/final.def \
	  -rd tech_file=$(LAYOUT_TECH) -rd map_file=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out_file=$$@.new > $$(B_$(1))/final_gds.log 2>&1 \
	  || { tail -20 $$(B_$(1))/final_gds.log; exit 1; }
	@mv $$@.new $$@
	@grep '^gds_merge' $$(B_$(1))/final_gds.log

# abstract and netlist for the level above
$$(B_$(1))/abstract.stamp: $$(B_$(1))/final.odb FORCE
	$$(call content_stamp,$$(B_$(1))/final.def flow/stages/views.tcl $$(FLOW_LIB) $$(SETTINGS_$(1)) $(PNR_HOOKS),$$(LATE_ENV_$(1)))

$$(ABSTRACT_$(1)) &: $$(B_$(1))/abstract.stamp
	@mkdir -p $$(B_$(1))/views
	FLOW_VIEW=abstract $$(LATE_ENV_$(1)) $(PNR) $(PNR_FLAGS) -log $$(B_$(1))/views/abstract.log \
	  flow/stages/views.tcl > /dev/null || { tail -20 $$(B_$(1))/views/abstract.log; exit 1; }

# picture of the final layout
$$(B_$(1))/final_picture.stamp: $$(B_$(1))/final.odb FORCE
	$$(call content_stamp,$$(B_$(1))/final.def scripts/layout_picture.tcl,$(LAYOUT_VIEWER))

$$(B_$(1))/final.png: $$(B_$(1))/final_picture.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$(B_$(1))/final.def PICTURE_PNG=$$@ \
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	$(LAYOUT_VIEWER) -no_init -no_splash -exit scripts/layout_picture.tcl > $$(B_$(1))/final_picture.log 2>&1 \
	  || { tail -20 $$(B_$(1))/final_picture.log; exit 1; }
endef

$(eval $(call block_rules,vgm_part))

# ----------------------------------------------------------------------------
# Timing views from the signed-off parasitics
# ----------------------------------------------------------------------------

# Each corner's view reads the parasitics that sign-off extracted for that
# corner (slow with the largest RC, fast with the smallest), so the level
# above is timed with what was signed off. Each is written in a session of
# its own, because with several corners loaded every view would get the
# slow corner's clock-to-output.
SIGNOFF_DIR         ?= $(BUILD)/signoff
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# $(1) is the block, $(2) the corner
define timing_view_rules
VIEW_SPEF_$(1)_$(2) := $(SIGNOFF_DIR)/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef

$$(B_$(1))/views_$(2).stamp: $$(B_$(1))/final.odb FORCE
	@test -s $$(VIEW_SPEF_$(1)_$(2)) || { echo "views: no $$(VIEW_SPEF_$(1)_$(2)); run the sign-off of $(1) first"; exit 1; }
	$$(call content_stamp,$$(B_$(1))/final.def $$(VIEW_SPEF_$(1)_$(2)) $$(wildcard constraints/$(1)/*.sdc) flow/stages/views.tcl $$(FLOW_LIB) $$(SETTINGS_$(1)) $(PNR_HOOKS),$$(LATE_ENV_$(1)))

$$(B_$(1))/views/$(1)_$(2).lib: $$(B_$(1))/views_$(2).stamp
	@mkdir -p $$(B_$(1))/views
	FLOW_VIEW=$(2) FLOW_VIEWS_SPEF=$$(VIEW_SPEF_$(1)_$(2)) $$(LATE_ENV_$(1)) $(PNR) $(PNR_FLAGS) \
	  -log $$(B_$(1))/views/$(2).log flow/stages/views.tcl > /dev/null \
	  || { tail -20 $$(B_$(1))/views/$(2).log; exit 1; }
	@grep '^views: ' $$(B_$(1))/views/$(2).log
endef

$(foreach corner,slow typ fast,$(eval $(call timing_view_rules,vgm_part,$(corner))))

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-vgm_part check-floorplan-final-vgm_part \
        check-floorplan-cases-vgm_part

check-floorplan: check-floorplan-vgm_part

PART_CHECK_ENV := CHECK_BLOCK=vgm_part CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
                  CHECK_SETTINGS=flow/vgm_part/setup.tcl

check-floorplan-vgm_part: $(BUILD)/vgm_part/3_place.odb
	$(PART_CHECK_ENV) CHECK_DEF=$(BUILD)/vgm_part/3_place.def \
	$(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

# The same targets on the final layout, which make signoff runs
check-floorplan-final-vgm_part:
	$(PART_CHECK_ENV) CHECK_DEF=$(BUILD)/vgm_part/final.def \
	$(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

# Each bad input must fail on the check that it breaks.
PART_CASES := $(BUILD)/checks/cases/floorplan_part

check-floorplan-cases-vgm_part:
	@mkdir -p $(PART_CASES)/rotate $(PART_CASES)/layer
	cp $(BUILD)/vgm_part/reset_sync.txt $(PART_CASES)/rotate/
	cp $(BUILD)/vgm_part/reset_sync.txt $(PART_CASES)/layer/
	CASE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" CASE_DEF=$(BUILD)/vgm_part/3_place.def \
	CASE_OUT=$(PART_CASES)/rotate/3_place.def \
	$(PNR) $(PNR_FLAGS) tests/cases/check_floorplan/rotate_bank1.tcl > /dev/null
	! $(PART_CHECK_ENV) CHECK_DEF=$(PART_CASES)/rotate/3_place.def \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(PART_CASES)/rotate.log
	grep '^FAIL  macro orientation' $(PART_CASES)/rotate.log
	python3 tests/cases/check_floorplan/signal_on_topmetal1.py $(BUILD)/vgm_part/final.def \
	  $(PART_CASES)/layer/final.def
	! $(PART_CHECK_ENV) CHECK_DEF=$(PART_CASES)/layer/final.def \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(PART_CASES)/layer.log
	grep '^FAIL  signal layers .* 1 signal shapes above it' $(PART_CASES)/layer.log
	@echo "floorplan check failed on both bad inputs"
