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

LAYOUT_VIEWER ?= openroad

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
                   FLOW_RC=$(LAYER_RC) FLOW_HOOKS=$(PNR_HOOKS)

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

# global placement, scan stitch, repair and detailed placement
$$(B_$(1))/place.stamp: $$(B_$(1))/2_floorplan.odb FORCE
	$$(call content_stamp,$$< $$(SDC_$(1)) flow/stages/place.tcl $$(FLOW_LIB) $$(SETTINGS_$(1)) $(PNR_HOOKS),$$(LAYOUT_ENV_$(1)))

$$(B_$(1))/3_place.odb: $$(B_$(1))/place.stamp
	$$(LAYOUT_ENV_$(1)) $(PNR) $(PNR_FLAGS) -log $$(B_$(1))/3_place.log flow/stages/place.tcl > /dev/null \
	  || { tail -20 $$(B_$(1))/3_place.log; exit 1; }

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
endef

$(eval $(call block_rules,vgm_part))

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-vgm_part

check-floorplan: check-floorplan-vgm_part

check-floorplan-vgm_part: $(BUILD)/vgm_part/3_place.odb
	CHECK_BLOCK=vgm_part CHECK_DEF=$(BUILD)/vgm_part/3_place.def \
	CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	CHECK_SETTINGS=flow/vgm_part/setup.tcl \
	$(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl
