# ----------------------------------------------------------------------------
# rules.mk: derivative top with the 512-word waveform memory
# ----------------------------------------------------------------------------

# FLOW_OUTLINE=base builds the trial in the outline of vgm_top in a folder
# of its own (make trial-base-outline-vgm_top_w512).
W512_BASE_BUILD    := $(BUILD)/vgm_top_w512_base
ifeq ($(FLOW_OUTLINE),base)
B_vgm_top_w512     := $(W512_BASE_BUILD)
else
B_vgm_top_w512     := $(BUILD)/vgm_top_w512
endif
W512_FLOW          := flow/vgm_top_w512
SETTINGS_vgm_top_w512 := $(W512_FLOW)/setup.tcl $(W512_FLOW)/floorplan.tcl $(W512_FLOW)/grid.tcl \
                      flow/vgm_top/grid.tcl
# The derivative runs the stage scripts of vgm_top with its own settings and
# the steps of its read path.
W512_STAGE_COMMON  := $(TOP_FLOW)/stage.tcl $(W512_FLOW)/clock.tcl $(W512_FLOW)/steps.tcl \
                      $(W512_FLOW)/read_path.tcl $(TOP_FLOW)/regions.tcl

W512_DESIGN        := designs/vgm_top_w512.json
RTL_vgm_top_w512   ?= $(if $(wildcard $(W512_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(W512_DESIGN)"))["files"]))'))
SDC_vgm_top_w512   ?= constraints/vgm_top_w512/flow.sdc
W512_SDC_FILES     := $(SDC_vgm_top_w512) $(wildcard constraints/vgm_top/*.sdc)

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

# The lists of flow.mk stay those of the partition and the 256-word top.
W512_SRAMS          := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
W512_SRAM_LEFS      := $(foreach m,$(W512_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
W512_SRAM_LIBS_SLOW := $(foreach m,$(W512_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
W512_SRAM_LIBS_TYP  := $(foreach m,$(W512_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
W512_SRAM_LIBS_FAST := $(foreach m,$(W512_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
W512_SRAM_GDS       := $(foreach m,$(W512_SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The routed partition's views, signed off at both grades, copied on
# content so that a partition run in progress never changes them under a
# stage of this top.
W512_PART_ROUTED   := $(BUILD)/vgm_part/views
W512_PART_FILES    := vgm_part.lef vgm_part.v vgm_part_slow.lib vgm_part_typ.lib vgm_part_fast.lib
# Before the partition is routed, synthesis and the early run take the views
# of the placed partition that the 256-word top writes (make views-vgm_part).
ifneq ($(wildcard $(W512_PART_ROUTED)/vgm_part.lef),)
W512_PART_VIEWS    := $(B_vgm_top_w512)/part_routed
else
W512_PART_VIEWS    := $(B_vgm_top)/part_views
endif
W512_PART_LEF      := $(W512_PART_VIEWS)/vgm_part.lef
W512_PART_LIB_SLOW := $(W512_PART_VIEWS)/vgm_part_slow.lib
W512_PART_LIB_TYP  := $(W512_PART_VIEWS)/vgm_part_typ.lib
W512_PART_LIB_FAST := $(W512_PART_VIEWS)/vgm_part_fast.lib
W512_PART_VIEW_FILES := $(addprefix $(W512_PART_VIEWS)/,$(W512_PART_FILES))
W512_PART_GDS      ?= $(BUILD)/vgm_part/final.gds

.PHONY: views-vgm_top_w512

views-vgm_top_w512: $(W512_PART_VIEW_FILES)

ifneq ($(wildcard $(W512_PART_ROUTED)/vgm_part.lef),)
$(B_vgm_top_w512)/part_routed.stamp: FORCE
	@for file in $(addprefix $(W512_PART_ROUTED)/,$(W512_PART_FILES)); do test -s $$file || { \
	  echo "vgm_top_w512: no $$file; the partition's views follow its sign-off (make timing-views-vgm_part)"; \
	  exit 1; }; done
	$(call content_stamp,$(addprefix $(W512_PART_ROUTED)/,$(W512_PART_FILES)),copy)

$(W512_PART_VIEW_FILES) &: $(B_vgm_top_w512)/part_routed.stamp
	@mkdir -p $(W512_PART_VIEWS)
	cp $(addprefix $(W512_PART_ROUTED)/,$(W512_PART_FILES)) $(W512_PART_VIEWS)/
endif

# ----------------------------------------------------------------------------
# Environments
# ----------------------------------------------------------------------------

W512_LEFS          := $(TECH_LEF) $(CELL_LEF) $(W512_SRAM_LEFS) $(W512_PART_LEF)

# The partition is a black box in synthesis, timed by its own view. The
# constraints source those of vgm_top, and synthesis lets an SDC file read
# only below its own folder and the design folder, so that names theirs.
SYNTH_ENV_vgm_top_w512 := SYNTH_TOP=vgm_top_w512 SYNTH_OUT=$(B_vgm_top_w512) SYNTH_THREADS=$(THREADS) \
                     DESIGN_DIR=$(CURDIR)/constraints/vgm_top \
                     SYNTH_RTL="$(RTL_vgm_top_w512)" SYNTH_SDC=$(SDC_vgm_top_w512) \
                     SYNTH_BLACKBOX=vgm_part \
                     SYNTH_LIBS="$(CELL_LIB_SLOW) $(W512_SRAM_LIBS_SLOW) $(W512_PART_LIB_SLOW)" \
                     SYNTH_LEFS="$(W512_LEFS)" \
                     SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_DIR=$(SDC_HELPER_DIR)

LAYOUT_ENV_vgm_top_w512 := FLOW_BLOCK=vgm_top_w512 FLOW_BUILD=$(B_vgm_top_w512) \
                      FLOW_SDC=$(SDC_vgm_top_w512) FLOW_THREADS=$(THREADS) FLOW_TECH_LEF=$(TECH_LEF) \
                      FLOW_LEFS="$(CELL_LEF) $(W512_SRAM_LEFS) $(W512_PART_LEF)" \
                      FLOW_LIBS="$(CELL_LIB_SLOW) $(W512_SRAM_LIBS_SLOW) $(W512_PART_LIB_SLOW)" \
                      FLOW_RC=$(LAYER_RC) FLOW_WIRE_SCALE="$(FLOW_WIRE_SCALE)" FLOW_HOOKS=$(PNR_HOOKS)
ifeq ($(FLOW_OUTLINE),base)
LAYOUT_ENV_vgm_top_w512 += FLOW_OUTLINE=base
endif

# Stages from the clock tree on read both corners, the partition's views of
# each included, and the extraction rules.
LATE_ENV_vgm_top_w512 := $(LAYOUT_ENV_vgm_top_w512) FLOW_RCX=$(RCX_RULES) \
                    FLOW_RCX_OPTIONS="$(FLOW_RCX_OPTIONS)" FLOW_CAP_SCALE="$(FLOW_CAP_SCALE)" \
                    FLOW_LIBS_SLOW="$(CELL_LIB_SLOW) $(W512_SRAM_LIBS_SLOW) $(W512_PART_LIB_SLOW)" \
                    FLOW_LIBS_TYP="$(CELL_LIB_TYP) $(W512_SRAM_LIBS_TYP) $(W512_PART_LIB_TYP)" \
                    FLOW_LIBS_FAST="$(CELL_LIB_FAST) $(W512_SRAM_LIBS_FAST) $(W512_PART_LIB_FAST)"
W512_LATE_COMMON   := $(W512_STAGE_COMMON) flow/vgm_top/clock_report.tcl

# One layout stage: $(1) is the database written, $(2) the database read,
# $(3) the stage script.
define w512_stage
$(B_vgm_top_w512)/$(1).stamp: $(B_vgm_top_w512)/$(2).odb FORCE
	$$(call content_stamp,$$< $(W512_SDC_FILES) $(3) $(W512_STAGE_COMMON) $(FLOW_LIB) $(SETTINGS_vgm_top_w512) $(PNR_HOOKS),$(LAYOUT_ENV_vgm_top_w512))

$(B_vgm_top_w512)/$(1).odb: $(B_vgm_top_w512)/$(1).stamp
	FLOW_INPUT=$(B_vgm_top_w512)/$(2).odb FLOW_STAGE=$(1) $(LAYOUT_ENV_vgm_top_w512) \
	$(PNR) $(PNR_FLAGS) -log $(B_vgm_top_w512)/$(1).log $(3) > /dev/null \
	  || { tail -20 $(B_vgm_top_w512)/$(1).log; exit 1; }
endef

# One stage behind the tree: $(1) is the database written, $(2) the database
# read, $(3) the stage script, $(4) is 1 once the tree stands, and $(5) names
# further scripts that the stage sources.
define w512_late_stage
$(B_vgm_top_w512)/$(1).stamp: $(B_vgm_top_w512)/$(2).odb FORCE
	$$(call content_stamp,$$< $(W512_SDC_FILES) $(3) $(5) $(W512_LATE_COMMON) $(FLOW_LIB) $(SETTINGS_vgm_top_w512) $(PNR_HOOKS) $(W512_PART_VIEW_FILES),$(LATE_ENV_vgm_top_w512) $(4))

$(B_vgm_top_w512)/$(1).odb: $(B_vgm_top_w512)/$(1).stamp
	FLOW_INPUT=$(B_vgm_top_w512)/$(2).odb FLOW_STAGE=$(1) $(if $(filter 1,$(4)),FLOW_TREE_BUILT=1) \
	$(LATE_ENV_vgm_top_w512) $(PNR) $(PNR_FLAGS) -log $(B_vgm_top_w512)/$(1).log $(3) > /dev/null \
	  || { tail -20 $(B_vgm_top_w512)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth-vgm_top_w512 floorplan-vgm_top_w512 place-vgm_top_w512 trial-route-vgm_top_w512 \
        picture-vgm_top_w512 dac-pins-vgm_top_w512 check-floorplan-vgm_top_w512 \
        check-floorplan-final-vgm_top_w512 check-floorplan-cases-vgm_top_w512

synth-vgm_top_w512: $(B_vgm_top_w512)/synth.v

$(B_vgm_top_w512)/synth.stamp: $(W512_PART_LIB_SLOW) FORCE
	@test -n "$(RTL_vgm_top_w512)" || { echo "vgm_top_w512: no source list in $(W512_DESIGN)"; exit 1; }
	$(call content_stamp,$(RTL_vgm_top_w512) $(W512_SDC_FILES) $(W512_PART_LIB_SLOW) $(W512_PART_LEF) $(SYNTH_SCRIPT) $(SYNTH_HIER_SCRIPT),$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_DONT_USE) $(RTL_vgm_top_w512))

$(B_vgm_top_w512)/synth.v: $(B_vgm_top_w512)/synth.stamp
	$(SYNTH_ENV_vgm_top_w512) $(SYNTH) $(SYNTH_FLAGS) > $(B_vgm_top_w512)/synth.log 2>&1 \
	  || { tail -20 $(B_vgm_top_w512)/synth.log; exit 1; }
	$(SYNTH_ENV_vgm_top_w512) $(SYNTH) $(SYNTH_HIER_FLAGS) > $(B_vgm_top_w512)/synth_hierarchy.log 2>&1 \
	  || { tail -20 $(B_vgm_top_w512)/synth_hierarchy.log; exit 1; }
	@cat $(B_vgm_top_w512)/synth_counts.txt

# ----------------------------------------------------------------------------
# Floorplan, scan flop swap and grid
# ----------------------------------------------------------------------------

floorplan-vgm_top_w512: $(B_vgm_top_w512)/2_floorplan.odb

$(B_vgm_top_w512)/floorplan.stamp: $(B_vgm_top_w512)/synth.v $(W512_PART_LEF) FORCE
	$(call content_stamp,$< $(W512_PART_LEF) $(W512_SDC_FILES) flow/stages/floorplan.tcl $(FLOW_LIB) $(SETTINGS_vgm_top_w512) $(PNR_HOOKS),$(LAYOUT_ENV_vgm_top_w512))

$(B_vgm_top_w512)/2_floorplan.odb: $(B_vgm_top_w512)/floorplan.stamp
	$(LAYOUT_ENV_vgm_top_w512) $(PNR) $(PNR_FLAGS) -log $(B_vgm_top_w512)/2_floorplan.log flow/stages/floorplan.tcl > /dev/null \
	  || { tail -20 $(B_vgm_top_w512)/2_floorplan.log; exit 1; }
	@grep '^floorplan: die' $(B_vgm_top_w512)/2_floorplan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place-vgm_top_w512: $(B_vgm_top_w512)/3_place.odb

$(eval $(call w512_stage,3_1_global,2_floorplan,$(TOP_FLOW)/global_place.tcl))
$(eval $(call w512_stage,3_2_scan,3_1_global,$(TOP_FLOW)/scan_stitch.tcl))
$(eval $(call w512_stage,3_3_repair,3_2_scan,$(TOP_FLOW)/repair.tcl))
$(eval $(call w512_stage,3_place,3_3_repair,$(TOP_FLOW)/detail_place.tcl))

# Trial global route of the placed layout, with its overflow and a picture
# of the congestion
trial-route-vgm_top_w512: $(B_vgm_top_w512)/trial_route.png

$(B_vgm_top_w512)/trial_route.def: $(B_vgm_top_w512)/3_place.odb $(W512_FLOW)/trial_route.tcl $(W512_STAGE_COMMON) \
                                   $(SETTINGS_vgm_top_w512)
	FLOW_INPUT=$< FLOW_STAGE=trial_route $(LAYOUT_ENV_vgm_top_w512) \
	$(PNR) $(PNR_FLAGS) -log $(B_vgm_top_w512)/trial_route.log $(W512_FLOW)/trial_route.tcl > /dev/null \
	  || { tail -20 $(B_vgm_top_w512)/trial_route.log; exit 1; }
	@grep '^trial route:' $(B_vgm_top_w512)/trial_route.log

$(B_vgm_top_w512)/trial_route.png: $(B_vgm_top_w512)/trial_route.def $(W512_FLOW)/congestion_map.py
	python3 $(W512_FLOW)/congestion_map.py $< $(B_vgm_top_w512)/trial_route_congestion.rpt $@ $(W512_LEFS)

# ----------------------------------------------------------------------------
# Clock trees, routing and finish
# ----------------------------------------------------------------------------

.PHONY: clock-vgm_top_w512 global-route-vgm_top_w512 route-vgm_top_w512 eco-vgm_top_w512 \
        final-vgm_top_w512 gds-vgm_top_w512 final-picture-vgm_top_w512 congestion-vgm_top_w512

clock-vgm_top_w512: $(B_vgm_top_w512)/4_clock.odb
global-route-vgm_top_w512: $(B_vgm_top_w512)/5_1_global_route.odb
route-vgm_top_w512: $(B_vgm_top_w512)/5_route.odb
eco-vgm_top_w512: $(B_vgm_top_w512)/5_eco.odb
gds-vgm_top_w512: $(B_vgm_top_w512)/final.gds
final-picture-vgm_top_w512: $(B_vgm_top_w512)/final.png
final-vgm_top_w512: $(B_vgm_top_w512)/final.gds $(B_vgm_top_w512)/final.png

$(eval $(call w512_late_stage,4_clock,3_place,$(TOP_FLOW)/clock_tree.tcl,0))
$(eval $(call w512_late_stage,5_1_global_route,4_clock,$(TOP_FLOW)/global_route.tcl,1))
$(eval $(call w512_late_stage,5_route,5_1_global_route,$(TOP_FLOW)/detail_route.tcl,1))
$(eval $(call w512_late_stage,5_eco,5_route,$(TOP_FLOW)/eco_route.tcl,1,flow/vgm_top/eco.tcl))
$(eval $(call w512_late_stage,5_eco_setup,5_eco,$(TOP_FLOW)/eco_route.tcl,1,flow/vgm_top/eco_setup.tcl))
$(eval $(call w512_late_stage,5_eco_antenna,5_eco_setup,$(TOP_FLOW)/eco_route.tcl,1,flow/vgm_top/eco_antenna.tcl $(B_vgm_top_w512)/5_eco_setup_antenna.txt))
$(eval $(call w512_late_stage,final,5_eco_antenna,$(TOP_FLOW)/finish.tcl,1))
$(eval $(call antenna_list,$(B_vgm_top_w512),5_eco_setup,$(W512_LEFS)))
$(eval $(call antenna_list,$(B_vgm_top_w512),5_eco_antenna,$(W512_LEFS)))

$(B_vgm_top_w512)/5_eco_antenna.stamp: $(B_vgm_top_w512)/5_eco_setup_antenna.txt
$(B_vgm_top_w512)/final.stamp: $(B_vgm_top_w512)/5_eco_antenna_antenna.clear

# Picture of the overflow left where detailed routing starts
congestion-vgm_top_w512: $(B_vgm_top_w512)/5_1_congestion.png

$(B_vgm_top_w512)/5_1_congestion.png: $(B_vgm_top_w512)/5_1_global_route.odb $(W512_FLOW)/congestion_map.py
	python3 $(W512_FLOW)/congestion_map.py $(B_vgm_top_w512)/5_1_global_route.def \
	  $(B_vgm_top_w512)/5_1_congestion.rpt $@ $(W512_LEFS)

# Trial in the outline of vgm_top, from the derivative's netlist up to the
# global route with its repairs and the picture of its overflow
.PHONY: trial-base-outline-vgm_top_w512

trial-base-outline-vgm_top_w512: $(B_vgm_top_w512)/synth.v
	@mkdir -p $(W512_BASE_BUILD)
	cp $< $(B_vgm_top_w512)/reset_sync.txt $(W512_BASE_BUILD)/
	$(MAKE) --no-print-directory FLOW_OUTLINE=base -o $(W512_BASE_BUILD)/synth.v congestion-vgm_top_w512
	@grep '^floorplan: die' $(W512_BASE_BUILD)/2_floorplan.log
	@echo "global route: $$(grep -c '^violation type:' $(W512_BASE_BUILD)/5_1_congestion.rpt)" \
	  "gcell edges over capacity after repair, picture $(W512_BASE_BUILD)/5_1_congestion.png"

# Layout stream with the kit's cells and SRAMs and the partition's layout
$(B_vgm_top_w512)/gds.stamp: $(B_vgm_top_w512)/final.odb FORCE
	$(call content_stamp,$(B_vgm_top_w512)/final.def $(W512_PART_GDS) flow/vgm_top/gds_merge.py $(LAYOUT_TECH) $(LAYER_MAP) $(CELL_GDS) $(W512_SRAM_GDS),$(GDS_MERGE) $(W512_LEFS))

$(B_vgm_top_w512)/final.gds: $(B_vgm_top_w512)/gds.stamp
	$(GDS_MERGE) -zz -r flow/vgm_top/gds_merge.py -rd design=vgm_top_w512 -rd def_file=$(B_vgm_top_w512)/final.def \
	  -rd tech_file=$(LAYOUT_TECH) -rd map_file=$(LAYER_MAP) -rd lef_files="$(W512_LEFS)" \
	  -rd gds_files="$(CELL_GDS) $(W512_SRAM_GDS)" -rd block_gds="$(W512_PART_GDS)" -rd block=vgm_part \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@.new > $(B_vgm_top_w512)/final_gds.log 2>&1 \
	  || { tail -20 $(B_vgm_top_w512)/final_gds.log; exit 1; }
	@mv $@.new $@
	@grep '^gds_merge' $(B_vgm_top_w512)/final_gds.log

$(B_vgm_top_w512)/final.png: $(B_vgm_top_w512)/final.odb flow/vgm_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B_vgm_top_w512)/final.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(W512_LEFS)" PICTURE_WIDTH=1450 \
	$(LAYOUT_VIEWER) -threads $(THREADS) -no_init -no_splash -gui -exit flow/vgm_top/picture.tcl \
	  > $(B_vgm_top_w512)/final_picture.log 2>&1 \
	  || { tail -20 $(B_vgm_top_w512)/final_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Products and checks
# ----------------------------------------------------------------------------

picture-vgm_top_w512: $(B_vgm_top_w512)/3_place.png

$(B_vgm_top_w512)/3_place.png: $(B_vgm_top_w512)/3_place.odb flow/vgm_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B_vgm_top_w512)/3_place.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(W512_LEFS)" PICTURE_WIDTH=1450 \
	$(LAYOUT_VIEWER) -threads $(THREADS) -no_init -no_splash -gui -exit flow/vgm_top/picture.tcl \
	  > $(B_vgm_top_w512)/3_place_picture.log 2>&1 \
	  || { tail -20 $(B_vgm_top_w512)/3_place_picture.log; exit 1; }

# Pin order of the DAC buses, for the DAC interface
dac-pins-vgm_top_w512: $(B_vgm_top_w512)/dac_pin_order.txt

$(B_vgm_top_w512)/dac_pin_order.txt: $(B_vgm_top_w512)/2_floorplan.odb scripts/dac_pin_order.tcl
	PINS_DEF=$(B_vgm_top_w512)/2_floorplan.def PINS_LEFS="$(W512_LEFS)" PINS_OUT=$@ \
	$(PNR) $(PNR_FLAGS) -log $(B_vgm_top_w512)/dac_pin_order.log scripts/dac_pin_order.tcl > /dev/null \
	  || { tail -20 $(B_vgm_top_w512)/dac_pin_order.log; exit 1; }

check-floorplan: check-floorplan-vgm_top_w512

W512_CHECK_ENV := CHECK_LEFS="$(W512_LEFS)" CHECK_SETTINGS=$(W512_FLOW)/setup.tcl \
                  CHECK_TAPS=$(B_vgm_top_w512)/power_taps.txt

check-floorplan-vgm_top_w512: $(B_vgm_top_w512)/3_place.odb
	$(W512_CHECK_ENV) CHECK_DEF=$(B_vgm_top_w512)/3_place.def \
	$(PNR) $(PNR_FLAGS) scripts/check_floorplan_top.tcl

# The same targets on the final layout
check-floorplan-final-vgm_top_w512:
	$(W512_CHECK_ENV) CHECK_DEF=$(B_vgm_top_w512)/final.def \
	$(PNR) $(PNR_FLAGS) scripts/check_floorplan_top.tcl

# A cell moved into the south band off the DAC paths must fail the check.
W512_CASES := $(BUILD)/checks/cases/floorplan_top_w512

check-floorplan-cases-vgm_top_w512:
	@mkdir -p $(W512_CASES)/south
	cp $(B_vgm_top_w512)/reset_sync.txt $(B_vgm_top_w512)/power_taps.txt $(W512_CASES)/south/
	CASE_LEFS="$(W512_LEFS)" CASE_DEF=$(B_vgm_top_w512)/3_place.def CASE_OUT=$(W512_CASES)/south/3_place.def \
	$(PNR) $(PNR_FLAGS) tests/cases/check_floorplan/cell_in_south_band.tcl > /dev/null
	! $(W512_CHECK_ENV) CHECK_DEF=$(W512_CASES)/south/3_place.def \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan_top.tcl > $(W512_CASES)/south.log
	grep '^FAIL  keep-outs  *1 cells outside' $(W512_CASES)/south.log
	@echo "derivative floorplan check failed on its bad input"
