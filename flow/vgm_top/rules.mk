# ----------------------------------------------------------------------------
# rules.mk: top level views, synthesis and layout stages
# ----------------------------------------------------------------------------

B_vgm_top      := $(BUILD)/vgm_top
TOP_FLOW       := flow/vgm_top
SETTINGS_vgm_top := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/grid.tcl
STAGE_COMMON   := $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/regions.tcl

RTL_vgm_top    ?= $(RTL_vgm_part) rtl/vgm_sram_256x32.sv rtl/vgm_axi_slave.sv \
                  rtl/vgm_regs.sv rtl/vgm_sequencer.sv rtl/vgm_wave_reader.sv \
                  rtl/vgm_broadcast.sv rtl/vgm_top.sv
SDC_vgm_top    ?= constraints/vgm_top/flow.sdc

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The routed partition's views are used once they exist, else those of the
# placed partition. The routed ones are copied into the top's build folder
# on content, so that a partition run in progress never changes them under
# a top stage, and make never reaches into the partition's rules.
PART_ROUTED    := $(BUILD)/vgm_part/views
PART_ROUTED_FILES := vgm_part.lef vgm_part.v vgm_part_slow.lib vgm_part_typ.lib vgm_part_fast.lib
PART_DB        ?= $(BUILD)/vgm_part/3_place.odb
PART_SDC       ?= constraints/vgm_part/views.sdc
ifneq ($(wildcard $(PART_ROUTED)/vgm_part.lef),)
PART_VIEWS     := $(B_vgm_top)/part_routed
else
PART_VIEWS     := $(B_vgm_top)/part_views
endif
PART_LEF       := $(PART_VIEWS)/vgm_part.lef
PART_LIB_SLOW  := $(PART_VIEWS)/vgm_part_slow.lib
PART_LIB_TYP   := $(PART_VIEWS)/vgm_part_typ.lib
PART_LIB_FAST  := $(PART_VIEWS)/vgm_part_fast.lib
PART_VIEW_FILES := $(addprefix $(PART_VIEWS)/,$(PART_ROUTED_FILES))

.PHONY: views-vgm_part

views-vgm_part: $(PART_LEF)

ifneq ($(wildcard $(PART_ROUTED)/vgm_part.lef),)
$(B_vgm_top)/part_routed.stamp: FORCE
	$(call content_stamp,$(addprefix $(PART_ROUTED)/,$(PART_ROUTED_FILES)),copy)

$(PART_VIEW_FILES) &: $(B_vgm_top)/part_routed.stamp
	@for file in $(addprefix $(PART_ROUTED)/,$(PART_ROUTED_FILES)); do test -s $$file || { \
	  echo "top: no $$file; the partition's timing views follow its sign-off (make timing-views-vgm_part)"; \
	  exit 1; }; done
	@mkdir -p $(PART_VIEWS)
	cp $(addprefix $(PART_ROUTED)/,$(PART_ROUTED_FILES)) $(PART_VIEWS)/
else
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
endif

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
                      FLOW_RC=$(LAYER_RC) FLOW_WIRE_SCALE="$(FLOW_WIRE_SCALE)" FLOW_HOOKS=$(PNR_HOOKS)

TOP_LEFS       := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PART_LEF)

# Stages from the clock tree on read both corners, the partition's views of
# each included, and the extraction rules.
LATE_ENV_vgm_top := $(LAYOUT_ENV_vgm_top) FLOW_RCX=$(RCX_RULES) \
                    FLOW_RCX_OPTIONS="$(FLOW_RCX_OPTIONS)" FLOW_CAP_SCALE="$(FLOW_CAP_SCALE)" \
                    FLOW_LIBS_SLOW="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(PART_LIB_SLOW)" \
                    FLOW_LIBS_TYP="$(CELL_LIB_TYP) $(SRAM_LIBS_TYP) $(PART_LIB_TYP)" \
                    FLOW_LIBS_FAST="$(CELL_LIB_FAST) $(SRAM_LIBS_FAST) $(PART_LIB_FAST)"
LATE_COMMON    := $(STAGE_COMMON) $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/clock_report.tcl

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

# One stage behind the tree: $(1) is the database written, $(2) the database
# read, $(3) the stage script, $(4) is 1 once the tree stands, and $(5) names
# further scripts that the stage sources.
define top_late_stage
$(B_vgm_top)/$(1).stamp: $(B_vgm_top)/$(2).odb FORCE
	$$(call content_stamp,$$< $(SDC_vgm_top) $(3) $(5) $(LATE_COMMON) $(FLOW_LIB) $(SETTINGS_vgm_top) $(PNR_HOOKS) $(PART_VIEW_FILES),$(LATE_ENV_vgm_top) $(4))

$(B_vgm_top)/$(1).odb: $(B_vgm_top)/$(1).stamp
	FLOW_INPUT=$(B_vgm_top)/$(2).odb FLOW_STAGE=$(1) $(if $(filter 1,$(4)),FLOW_TREE_BUILT=1) \
	$(LATE_ENV_vgm_top) $(PNR) $(PNR_FLAGS) -log $(B_vgm_top)/$(1).log $(3) > /dev/null \
	  || { tail -20 $(B_vgm_top)/$(1).log; exit 1; }
endef

# Gate pins over an antenna ratio on a routed stage, by the open checker,
# which reads the SRAM pins' partial metal areas as sign-off does where the
# router's checker credits them away (runs 039 and 042): $(1) is the build
# folder, $(2) the stage and $(3) the views. The list after the diodes must
# be empty.
define antenna_list
$(1)/$(2)_antenna.txt: $(1)/$(2).odb $(TOP_FLOW)/antenna_nets.tcl
	ANTENNA_DEF=$(1)/$(2).def ANTENNA_LEFS="$(3)" ANTENNA_REPORT=$(1)/$(2)_antenna.rpt \
	ANTENNA_OUT=$$@.new $(ANTENNA_CHECKER) -threads $(THREADS) -no_init -no_splash -exit \
	  $(TOP_FLOW)/antenna_nets.tcl > $(1)/$(2)_antenna.log 2>&1 \
	  || { tail -20 $(1)/$(2)_antenna.log; exit 1; }
	@mv $$@.new $$@
	@grep '^antenna nets:' $(1)/$(2)_antenna.log

$(1)/$(2)_antenna.clear: $(1)/$(2)_antenna.txt
	@if [ -s $$< ]; then echo "antenna: gate pins still over a ratio on $(2):"; cat $$<; exit 1; fi
	@touch $$@
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth-vgm_top floorplan-vgm_top place-vgm_top strip-route-vgm_top \
        picture-vgm_top dac-pins-vgm_top check-floorplan-vgm_top \
        check-floorplan-final-vgm_top check-floorplan-cases-vgm_top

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
# Clock trees, routing and finish
# ----------------------------------------------------------------------------

.PHONY: clock-vgm_top global-route-vgm_top route-vgm_top eco-vgm_top final-vgm_top \
        gds-vgm_top final-picture-vgm_top

clock-vgm_top: $(B_vgm_top)/4_clock.odb
global-route-vgm_top: $(B_vgm_top)/5_1_global_route.odb
route-vgm_top: $(B_vgm_top)/5_route.odb
eco-vgm_top: $(B_vgm_top)/5_eco.odb
gds-vgm_top: $(B_vgm_top)/final.gds
final-picture-vgm_top: $(B_vgm_top)/final.png
final-vgm_top: $(B_vgm_top)/final.gds $(B_vgm_top)/final.png

$(eval $(call top_late_stage,4_clock,3_place,$(TOP_FLOW)/clock_tree.tcl,0))
$(eval $(call top_late_stage,5_1_global_route,4_clock,$(TOP_FLOW)/global_route.tcl,1))
$(eval $(call top_late_stage,5_route,5_1_global_route,$(TOP_FLOW)/detail_route.tcl,1))
$(eval $(call top_late_stage,5_eco,5_route,$(TOP_FLOW)/eco_route.tcl,1,$(TOP_FLOW)/eco.tcl))
$(eval $(call top_late_stage,5_eco_setup,5_eco,$(TOP_FLOW)/eco_route.tcl,1,$(TOP_FLOW)/eco_setup.tcl))
$(eval $(call top_late_stage,5_eco_antenna,5_eco_setup,$(TOP_FLOW)/eco_route.tcl,1,$(TOP_FLOW)/eco_antenna.tcl $(B_vgm_top)/5_eco_setup_antenna.txt))
$(eval $(call top_late_stage,final,5_eco_antenna,$(TOP_FLOW)/finish.tcl,1))
$(eval $(call antenna_list,$(B_vgm_top),5_eco_setup,$(TOP_LEFS)))
$(eval $(call antenna_list,$(B_vgm_top),5_eco_antenna,$(TOP_LEFS)))

$(B_vgm_top)/5_eco_antenna.stamp: $(B_vgm_top)/5_eco_setup_antenna.txt
$(B_vgm_top)/final.stamp: $(B_vgm_top)/5_eco_antenna_antenna.clear

# Layout stream with the kit's cells and SRAMs and the partition's layout
PART_GDS       ?= $(BUILD)/vgm_part/final.gds

$(B_vgm_top)/gds.stamp: $(B_vgm_top)/final.odb FORCE
	$(call content_stamp,$(B_vgm_top)/final.def $(PART_GDS) $(TOP_FLOW)/gds_merge.py $(LAYOUT_TECH) $(LAYER_MAP) $(CELL_GDS) $(SRAM_GDS),$(GDS_MERGE) $(TOP_LEFS))

$(B_vgm_top)/final.gds: $(B_vgm_top)/gds.stamp
	$(GDS_MERGE) -zz -r $(TOP_FLOW)/gds_merge.py -rd design=vgm_top -rd def_file=$(B_vgm_top)/final.def \
	  -rd tech_file=$(LAYOUT_TECH) -rd map_file=$(LAYER_MAP) -rd lef_files="$(TOP_LEFS)" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd block_gds="$(PART_GDS)" -rd block=vgm_part \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@.new > $(B_vgm_top)/final_gds.log 2>&1 \
	  || { tail -20 $(B_vgm_top)/final_gds.log; exit 1; }
	@mv $@.new $@
	@grep '^gds_merge' $(B_vgm_top)/final_gds.log

# The README shows the final top at this width.
TOP_PICTURE_WIDTH ?= 1450

$(B_vgm_top)/final.png: $(B_vgm_top)/final.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B_vgm_top)/final.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) \
	$(LAYOUT_VIEWER) -threads $(THREADS) -no_init -no_splash -gui -exit $(TOP_FLOW)/picture.tcl > $(B_vgm_top)/final_picture.log 2>&1 \
	  || { tail -20 $(B_vgm_top)/final_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Products and checks
# ----------------------------------------------------------------------------

picture-vgm_top: $(B_vgm_top)/3_place.png

$(B_vgm_top)/3_place.png: $(B_vgm_top)/3_place.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B_vgm_top)/3_place.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_WIDTH=1450 \
	$(LAYOUT_VIEWER) -threads $(THREADS) -no_init -no_splash -gui -exit $(TOP_FLOW)/picture.tcl > $(B_vgm_top)/3_place_picture.log 2>&1 \
	  || { tail -20 $(B_vgm_top)/3_place_picture.log; exit 1; }

# Pin order of the DAC buses, for the DAC interface
dac-pins-vgm_top: $(B_vgm_top)/dac_pin_order.txt

$(B_vgm_top)/dac_pin_order.txt: $(B_vgm_top)/2_floorplan.odb scripts/dac_pin_order.tcl
	PINS_DEF=$(B_vgm_top)/2_floorplan.def PINS_LEFS="$(TOP_LEFS)" PINS_OUT=$@ \
	$(PNR) $(PNR_FLAGS) -log $(B_vgm_top)/dac_pin_order.log scripts/dac_pin_order.tcl > /dev/null \
	  || { tail -20 $(B_vgm_top)/dac_pin_order.log; exit 1; }

check-floorplan: check-floorplan-vgm_top

TOP_CHECK_ENV := CHECK_LEFS="$(TOP_LEFS)" CHECK_SETTINGS=$(TOP_FLOW)/setup.tcl \
                 CHECK_TAPS=$(B_vgm_top)/power_taps.txt

check-floorplan-vgm_top: $(B_vgm_top)/3_place.odb
	$(TOP_CHECK_ENV) CHECK_DEF=$(B_vgm_top)/3_place.def \
	$(PNR) $(PNR_FLAGS) scripts/check_floorplan_top.tcl

# The same targets on the final layout, which make signoff runs
check-floorplan-final-vgm_top:
	$(TOP_CHECK_ENV) CHECK_DEF=$(B_vgm_top)/final.def \
	$(PNR) $(PNR_FLAGS) scripts/check_floorplan_top.tcl

TOP_CASES := $(BUILD)/checks/cases/floorplan_top

check-floorplan-cases-vgm_top:
	@mkdir -p $(TOP_CASES)/south
	cp $(B_vgm_top)/reset_sync.txt $(TOP_CASES)/south/
	CASE_LEFS="$(TOP_LEFS)" CASE_DEF=$(B_vgm_top)/3_place.def CASE_OUT=$(TOP_CASES)/south/3_place.def \
	$(PNR) $(PNR_FLAGS) tests/cases/check_floorplan/cell_in_south_band.tcl > /dev/null
	! $(TOP_CHECK_ENV) CHECK_DEF=$(TOP_CASES)/south/3_place.def \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan_top.tcl > $(TOP_CASES)/south.log
	grep '^FAIL  keep-outs  *1 cells outside' $(TOP_CASES)/south.log
	@echo "top floorplan check failed on its bad input"
