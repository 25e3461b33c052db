# ----------------------------------------------------------------------------
# rules.mk: top level views, synthesis and layout stages
# ----------------------------------------------------------------------------

B_vgm_top      := $(BUILD)/vgm_top
TOP_FLOW       := flow/vgm_top
SETTINGS_vgm_top := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl
STAGE_COMMON   := $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/regions.tcl

RTL_vgm_top    ?= $(RTL_vgm_part) rtl/vgm_sram_256x32.sv rtl/vgm_axi_slave.sv \
                  rtl/vgm_regs.sv rtl/vgm_sequencer.sv rtl/vgm_wave_reader.sv \
                  rtl/vgm_broadcast.sv rtl/vgm_top.sv
SDC_vgm_top    ?= constraints/vgm_top/flow.sdc

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

PART_DB        ?= $(BUILD)/vgm_part/3_place.odb
PART_SDC       ?= constraints/vgm_part/views.sdc
PART_VIEWS     := $(B_vgm_top)/part_views
PART_LEF       := $(PART_VIEWS)/vgm_part.lef
PART_LIB_SLOW  := $(PART_VIEWS)/vgm_part_slow.lib
PART_VIEW_FILES := $(PART_LEF) $(PART_VIEWS)/vgm_part.v $(PART_LIB_SLOW) \
                   $(PART_VIEWS)/vgm_part_typ.lib $(PART_VIEWS)/vgm_part_fast.lib

.PHONY: views-vgm_part

views-vgm_part: $(PART_LEF)

# Views of the placed partition, each timing view in a session of its own
$(PART_VIEW_FILES) &: $(PART_DB) $(PART_SDC) $(TOP_FLOW)/part_views.tcl
	@mkdir -p $(PART_VIEWS)
	for view in abstract slow typ fast; do \
	  VIEWS_VIEW=$$view VIEWS_DB=$(PART_DB) VIEWS_DIR=$(PART_VIEWS) VIEWS_SDC=$(PART_SDC) \
	  FLOW_THREADS=$(THREADS) FLOW_TECH_LEF=$(TECH_LEF) FLOW_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	  FLOW_LIBS_SLOW="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" \
	  FLOW_LIBS_TYP="$(CELL_LIB_TYP) $(SRAM_LIBS_TYP)" \
	  FLOW_LIBS_FAST="$(CELL_LIB_FAST) $(SRAM_LIBS_FAST)" FLOW_RC=$(LAYER_RC) \
	  $(PNR) $(PNR_FLAGS) -log $(PART_VIEWS)/$$view.log $(TOP_FLOW)/part_views.tcl > /dev/null \
	    || { tail -20 $(PART_VIEWS)/$$view.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Environments
# ----------------------------------------------------------------------------

# The partition is a black box in synthesis, timed by its own view.
SYNTH_ENV_vgm_top := SYNTH_TOP=vgm_top SYNTH_OUT=$(B_vgm_top) SYNTH_THREADS=$(THREADS) \
                     SYNTH_RTL="$(RTL_vgm_top)" SYNTH_SDC=$(SDC_vgm_top) \
                     SYNTH_BLACKBOX=vgm_part \
                     SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(PART_LIB_SLOW)" \
                     SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PART_LEF)" \
                     SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_DIR=$(SDC_HELPER_DIR)

LAYOUT_ENV_vgm_top := FLOW_BLOCK=vgm_top FLOW_BUILD=$(B_vgm_top) FLOW_SDC=$(SDC_vgm_top) \
                      FLOW_THREADS=$(THREADS) FLOW_TECH_LEF=$(TECH_LEF) \
                      FLOW_LEFS="$(CELL_LEF) $(SRAM_LEFS) $(PART_LEF)" \
                      FLOW_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(PART_LIB_SLOW)" \
                      FLOW_RC=$(LAYER_RC) FLOW_HOOKS=$(PNR_HOOKS)

TOP_LEFS       := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PART_LEF)

# One layout stage: $(1) is the database written, $(2) the database read,
# $(3) the stage script.
define top_stage
$(B_vgm_top)/$(1).stamp: $(B_vgm_top)/$(2).odb FORCE
	$$(call content_stamp,$$< $(SDC_vgm_top) $(3) $(STAGE_COMMON) $(FLOW_LIB) $(SETTINGS_vgm_top) $(PNR_HOOKS),$(LAYOUT_ENV_vgm_top))

$(B_vgm_top)/$(1).odb: $(B_vgm_top)/$(1).stamp
	FLOW_INPUT=$(B_vgm_top)/$(2).odb FLOW_STAGE=$(1) $(LAYOUT_ENV_vgm_top) \
	$(PNR) $(PNR_FLAGS) -log $(B_vgm_top)/$(1).log $(3) > /dev/null \
	  || { tail -20 $(B_vgm_top)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth-vgm_top floorplan-vgm_top place-vgm_top strip-route-vgm_top \
        picture-vgm_top dac-pins-vgm_top check-floorplan-vgm_top

synth-vgm_top: $(B_vgm_top)/synth.v

$(B_vgm_top)/synth.stamp: $(PART_LIB_SLOW) FORCE
	$(call content_stamp,$(RTL_vgm_top) $(SDC_vgm_top) $(PART_LIB_SLOW) $(PART_LEF) $(SYNTH_SCRIPT) $(SYNTH_HIER_SCRIPT),$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_DONT_USE) $(RTL_vgm_top))

$(B_vgm_top)/synth.v: $(B_vgm_top)/synth.stamp
	$(SYNTH_ENV_vgm_top) $(SYNTH) $(SYNTH_FLAGS) > $(B_vgm_top)/synth.log 2>&1 \
	  || { tail -20 $(B_vgm_top)/synth.log; exit 1; }
	$(SYNTH_ENV_vgm_top) $(SYNTH) $(SYNTH_HIER_FLAGS) > $(B_vgm_top)/synth_hierarchy.log 2>&1 \
	  || { tail -20 $(B_vgm_top)/synth_hierarchy.log; exit 1; }
	@cat $(B_vgm_top)/synth_counts.txt

# ----------------------------------------------------------------------------
# Floorplan, scan flop swap and grid
# ----------------------------------------------------------------------------

floorplan-vgm_top: $(B_vgm_top)/2_floorplan.odb

$(B_vgm_top)/floorplan.stamp: $(B_vgm_top)/synth.v $(PART_LEF) FORCE
	$(call content_stamp,$< $(PART_LEF) $(SDC_vgm_top) flow/stages/floorplan.tcl $(FLOW_LIB) $(SETTINGS_vgm_top) $(PNR_HOOKS),$(LAYOUT_ENV_vgm_top))

$(B_vgm_top)/2_floorplan.odb: $(B_vgm_top)/floorplan.stamp
	$(LAYOUT_ENV_vgm_top) $(PNR) $(PNR_FLAGS) -log $(B_vgm_top)/2_floorplan.log flow/stages/floorplan.tcl > /dev/null \
	  || { tail -20 $(B_vgm_top)/2_floorplan.log; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place-vgm_top: $(B_vgm_top)/3_place.odb

$(eval $(call top_stage,3_1_global,2_floorplan,$(TOP_FLOW)/global_place.tcl))
$(eval $(call top_stage,3_2_scan,3_1_global,$(TOP_FLOW)/scan_stitch.tcl))
$(eval $(call top_stage,3_3_repair,3_2_scan,$(TOP_FLOW)/repair.tcl))
$(eval $(call top_stage,3_place,3_3_repair,$(TOP_FLOW)/detail_place.tcl))

# Trial global route, for the track use of the north strip only
strip-route-vgm_top: $(B_vgm_top)/strip_tracks.txt

$(B_vgm_top)/strip_tracks.txt: $(B_vgm_top)/3_place.odb $(TOP_FLOW)/strip_route.tcl $(STAGE_COMMON) $(TOP_FLOW)/setup.tcl
	FLOW_INPUT=$< $(LAYOUT_ENV_vgm_top) \
	$(PNR) $(PNR_FLAGS) -log $(B_vgm_top)/strip_route.log $(TOP_FLOW)/strip_route.tcl > /dev/null \
	  || { tail -20 $(B_vgm_top)/strip_route.log; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Products and checks
# ----------------------------------------------------------------------------

picture-vgm_top: $(B_vgm_top)/3_place.png

$(B_vgm_top)/3_place.png: $(B_vgm_top)/3_place.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B_vgm_top)/3_place.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_WIDTH=2900 \
	$(LAYOUT_VIEWER) -threads $(THREADS) -no_init -no_splash -gui -exit $(TOP_FLOW)/picture.tcl > $(B_vgm_top)/3_place_picture.log 2>&1 \
	  || { tail -20 $(B_vgm_top)/3_place_picture.log; exit 1; }

# Pin order of the DAC buses, for the DAC interface
dac-pins-vgm_top: $(B_vgm_top)/dac_pin_order.txt

$(B_vgm_top)/dac_pin_order.txt: $(B_vgm_top)/2_floorplan.odb scripts/dac_pin_order.tcl
	PINS_DEF=$(B_vgm_top)/2_floorplan.def PINS_LEFS="$(TOP_LEFS)" PINS_OUT=$@ \
	$(PNR) $(PNR_FLAGS) -log $(B_vgm_top)/dac_pin_order.log scripts/dac_pin_order.tcl > /dev/null \
	  || { tail -20 $(B_vgm_top)/dac_pin_order.log; exit 1; }

check-floorplan: check-floorplan-vgm_top

check-floorplan-vgm_top: $(B_vgm_top)/3_place.odb
	CHECK_DEF=$(B_vgm_top)/3_place.def CHECK_LEFS="$(TOP_LEFS)" \
	CHECK_SETTINGS=$(TOP_FLOW)/setup.tcl CHECK_TAPS=$(B_vgm_top)/power_taps.txt \
	$(PNR) $(PNR_FLAGS) scripts/check_floorplan_top.tcl
