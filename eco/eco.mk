# ----------------------------------------------------------------------------
# eco.mk: release 1.2 as a patch on the routed release 1.1
# ----------------------------------------------------------------------------

# The ECO's results stand under a build tree of their own, laid out as the
# release's, so that the own checks and the hand-off run on it unchanged
# with BUILD set to it.
ECO_BUILD     ?= $(BUILD)/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCH     := eco/clip.patch
ECO_SOURCES   := $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py tests/cases/*.prog \
                 tests/cases/*.exp) doc/interface.rst doc/specification.rst
ECO_PYTHON    ?= python3

# The release's routed layouts are taken as they stand, by absolute path,
# so that make never reaches into the release's stages from here.
ECO_FROM      := $(abspath $(BUILD))
ECO_OUT       := $(abspath $(ECO_BUILD))

.PHONY: eco-source eco-synth eco-vgm_part eco-views-vgm_part eco-vgm_top eco-signoff

$(ECO_FROM)/vgm_part/%:
	@echo "eco: missing release result $@" >&2; exit 1

$(ECO_FROM)/vgm_top/%:
	@echo "eco: missing release result $@" >&2; exit 1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/source.stamp: FORCE
	$(call content_stamp,$(ECO_PATCH) $(ECO_SOURCES),copy)

# The patch must apply exactly, without offsets or fuzz.
$(ECO_SRC)/applied: $(ECO_SRC)/source.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/doc $@
	mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/doc
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cp doc/interface.rst doc/specification.rst $(ECO_SRC)/doc/
	patch -p1 -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_SRC)/patch.log
	@if grep -E 'offset|fuzz|FAILED|rej' $(ECO_SRC)/patch.log; then echo "eco: the patch no longer applies cleanly"; exit 1; fi
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO_PART      := $(ECO_BUILD)/vgm_part
ECO_TOP       := $(ECO_BUILD)/vgm_top
ECO_PART_RTL  := $(addprefix $(ECO_SRC)/,$(RTL_vgm_part))
ECO_TOP_RTL   := $(addprefix $(ECO_SRC)/,$(RTL_vgm_top))

# The top's synthesis times the partitions by the release's views, whose
# pins the ECO keeps.
ECO_SYNTH_PART_ENV := SYNTH_TOP=vgm_part SYNTH_OUT=$(ECO_PART) SYNTH_THREADS=$(THREADS) \
  SYNTH_RTL="$(ECO_PART_RTL)" SYNTH_SDC=$(SDC_vgm_part) \
  SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_DIR=$(SDC_HELPER_DIR)

ECO_SYNTH_TOP_ENV := SYNTH_TOP=vgm_top SYNTH_OUT=$(ECO_TOP) SYNTH_THREADS=$(THREADS) \
  SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_SDC=$(SDC_vgm_top) SYNTH_BLACKBOX=vgm_part \
  SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(ECO_FROM)/vgm_part/views/vgm_part_slow.lib" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ECO_FROM)/vgm_part/views/vgm_part.lef" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_DIR=$(SDC_HELPER_DIR)

eco-synth: $(ECO_PART)/synth.v $(ECO_TOP)/synth.v

# $(1) level
define eco_synth_rule
$(ECO_BUILD)/$(1)/synth.stamp: $(ECO_SRC)/applied FORCE
	$$(call content_stamp,$$(ECO_$(2)_RTL) $$(SDC_$(1)) $(SYNTH_SCRIPT) $(SYNTH_HIER_SCRIPT),$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_DONT_USE))

$(ECO_BUILD)/$(1)/synth.v: $(ECO_BUILD)/$(1)/synth.stamp
	$$(ECO_SYNTH_$(2)_ENV) $(SYNTH) $(SYNTH_FLAGS) > $(ECO_BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$(1)/synth.log; exit 1; }
	$$(ECO_SYNTH_$(2)_ENV) $(SYNTH) $(SYNTH_HIER_FLAGS) > $(ECO_BUILD)/$(1)/synth_hierarchy.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$(1)/synth_hierarchy.log; exit 1; }
	@cat $(ECO_BUILD)/$(1)/synth_counts.txt
endef

$(eval $(call eco_synth_rule,vgm_part,PART))
$(eval $(call eco_synth_rule,vgm_top,TOP))

# ----------------------------------------------------------------------------
# Patch netlists
# ----------------------------------------------------------------------------

# $(1) level, $(2) further LEF views of black boxes
define eco_patch_rule
$(ECO_BUILD)/$(1)/patch.tcl: $(ECO_BUILD)/$(1)/synth.v $(ECO_FROM)/$(1)/final.v eco/cones.py
	$(ECO_PYTHON) eco/cones.py --old $(ECO_FROM)/$(1)/final.v --new $(ECO_BUILD)/$(1)/synth.v \
	  $(foreach lib,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),--liberty $(lib)) $(foreach lef,$(2),--lef $(lef)) \
	  --out $$@ --report $(ECO_BUILD)/$(1)/patch.txt
	@cat $(ECO_BUILD)/$(1)/patch.txt
endef

$(eval $(call eco_patch_rule,vgm_part,))
$(eval $(call eco_patch_rule,vgm_top,$(ECO_FROM)/vgm_part/views/vgm_part.lef))

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

ECO_PART_ENV  := $(LATE_ENV_vgm_part) FLOW_BUILD=$(ECO_PART)
ECO_PART_SIGNOFF := $(ECO_BUILD)/signoff/vgm_part

eco-vgm_part: $(ECO_PART)/final.gds $(ECO_PART)/views/vgm_part.lef $(ECO_PART)/3_place_scan.txt

# The chain report of the ECO'd partition, for the own scan shift check: the
# release's, with the flops that the ECO stage stitched in
$(ECO_PART)/3_place_scan.txt: $(ECO_FROM)/vgm_part/3_place_scan.txt $(ECO_PART)/6_eco.odb eco/scan_report.py
	$(ECO_PYTHON) eco/scan_report.py $< $(ECO_PART)/6_eco_changes.txt $@

$(ECO_PART)/6_eco.odb: $(ECO_PART)/patch.tcl $(ECO_FROM)/vgm_part/final.odb eco/vgm_part.tcl eco/stage.tcl \
                       $(SETTINGS_vgm_part) $(FLOW_LIB)
	ECO_START=$(ECO_FROM)/vgm_part/final.odb ECO_PATCH=$(ECO_PART)/patch.tcl $(ECO_PART_ENV) \
	$(PNR) $(PNR_FLAGS) -log $(ECO_PART)/6_eco.log eco/vgm_part.tcl > /dev/null \
	  || { tail -20 $(ECO_PART)/6_eco.log; exit 1; }
	@grep '^eco: \|^6_eco: ' $(ECO_PART)/6_eco.log

$(ECO_PART)/final.odb: $(ECO_PART)/6_eco.odb flow/stages/finish.tcl
	FLOW_INPUT=$(ECO_PART)/6_eco.odb $(ECO_PART_ENV) \
	$(PNR) $(PNR_FLAGS) -log $(ECO_PART)/final.log flow/stages/finish.tcl > /dev/null \
	  || { tail -20 $(ECO_PART)/final.log; exit 1; }
	@grep '^final: ' $(ECO_PART)/final.log

$(ECO_PART)/final.gds: $(ECO_PART)/final.odb scripts/gds_merge.py
	$(GDS_MERGE) -zz -r scripts/gds_merge.py -rd design=vgm_part -rd def_file=$(ECO_PART)/final.def \
	  -rd tech_file=$(LAYOUT_TECH) -rd map_file=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out_file=$@.new > $(ECO_PART)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_PART)/final_gds.log; exit 1; }
	@mv $@.new $@
	@grep '^gds_merge' $(ECO_PART)/final_gds.log

$(ECO_PART)/views/vgm_part.lef $(ECO_PART)/views/vgm_part.v &: $(ECO_PART)/final.odb flow/stages/views.tcl
	@mkdir -p $(ECO_PART)/views
	FLOW_VIEW=abstract $(ECO_PART_ENV) $(PNR) $(PNR_FLAGS) -log $(ECO_PART)/views/abstract.log \
	  flow/stages/views.tcl > /dev/null || { tail -20 $(ECO_PART)/views/abstract.log; exit 1; }

# Timing views from the parasitics of the ECO's own sign-off, one corner a
# session, as for the release
eco-views-vgm_part: $(foreach corner,slow typ fast,$(ECO_PART)/views/vgm_part_$(corner).lib)

# $(1) corner
define eco_view_rule
$(ECO_PART)/views/vgm_part_$(1).lib: $(ECO_PART)/final.odb $(ECO_PART_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
                                     flow/stages/views.tcl $(wildcard constraints/vgm_part/*.sdc)
	@mkdir -p $(ECO_PART)/views
	FLOW_VIEW=$(1) FLOW_VIEWS_SPEF=$(ECO_PART_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef $(ECO_PART_ENV) \
	  $(PNR) $(PNR_FLAGS) -log $(ECO_PART)/views/$(1).log flow/stages/views.tcl > /dev/null \
	  || { tail -20 $(ECO_PART)/views/$(1).log; exit 1; }
	@grep '^views: ' $(ECO_PART)/views/$(1).log
endef

$(foreach corner,slow typ fast,$(eval $(call eco_view_rule,$(corner))))

$(ECO_PART_SIGNOFF)/parasitics/%.spef:
	@echo "eco: no $@; run the ECO's partition sign-off first" >&2; exit 1

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is timed with the ECO'd partition's views.
ECO_PART_LEF  := $(ECO_PART)/views/vgm_part.lef
ECO_PART_LIBS := $(foreach corner,slow typ fast,$(ECO_PART)/views/vgm_part_$(corner).lib)
ECO_TOP_LEFS  := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ECO_PART_LEF)

ECO_TOP_ENV   := FLOW_BLOCK=vgm_top FLOW_BUILD=$(ECO_TOP) FLOW_SDC=$(SDC_vgm_top) \
  FLOW_THREADS=$(THREADS) FLOW_TECH_LEF=$(TECH_LEF) \
  FLOW_LEFS="$(CELL_LEF) $(SRAM_LEFS) $(ECO_PART_LEF)" \
  FLOW_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(ECO_PART)/views/vgm_part_slow.lib" \
  FLOW_RC=$(LAYER_RC) FLOW_HOOKS=$(PNR_HOOKS) FLOW_RCX=$(RCX_RULES) \
  FLOW_LIBS_SLOW="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(ECO_PART)/views/vgm_part_slow.lib" \
  FLOW_LIBS_TYP="$(CELL_LIB_TYP) $(SRAM_LIBS_TYP) $(ECO_PART)/views/vgm_part_typ.lib" \
  FLOW_LIBS_FAST="$(CELL_LIB_FAST) $(SRAM_LIBS_FAST) $(ECO_PART)/views/vgm_part_fast.lib" \
  FLOW_TREE_BUILT=1

ECO_TOP_PART_VIEWS := $(addprefix $(ECO_TOP)/part_routed/,vgm_part.lef vgm_part.v \
                      vgm_part_slow.lib vgm_part_typ.lib vgm_part_fast.lib)

eco-vgm_top: $(ECO_TOP)/final.gds $(ECO_TOP)/final.png $(ECO_TOP)/power_taps.txt \
             $(ECO_TOP)/3_2_scan_chains.txt $(ECO_TOP_PART_VIEWS)

# The top's chain report, as for the partition
$(ECO_TOP)/3_2_scan_chains.txt: $(ECO_FROM)/vgm_top/3_2_scan_chains.txt $(ECO_TOP)/6_eco.odb eco/scan_report.py
	$(ECO_PYTHON) eco/scan_report.py $< $(ECO_TOP)/6_eco_changes.txt $@

# The partition's views that the top's ECO was made and timed with, where
# the own checks of the ECO's tree read them, as in the release's tree
$(ECO_TOP)/part_routed/%: $(ECO_PART)/views/%
	@mkdir -p $(ECO_TOP)/part_routed
	cp $< $@

# The supply taps follow the outline and the grid, which the ECO keeps, so
# the floorplan check of the ECO's tree reads the release's.
$(ECO_TOP)/power_taps.txt: $(ECO_FROM)/vgm_top/power_taps.txt
	cp $< $@

$(ECO_TOP)/6_eco.odb: $(ECO_TOP)/patch.tcl $(ECO_FROM)/vgm_top/final.odb eco/vgm_top.tcl eco/stage.tcl \
                      $(ECO_PART_LEF) $(ECO_PART_LIBS) $(SETTINGS_vgm_top) $(LATE_COMMON) $(FLOW_LIB)
	FLOW_INPUT=$(ECO_FROM)/vgm_top/final.odb FLOW_STAGE=6_eco ECO_PATCH=$(ECO_TOP)/patch.tcl $(ECO_TOP_ENV) \
	$(PNR) $(PNR_FLAGS) -log $(ECO_TOP)/6_eco.log eco/vgm_top.tcl > /dev/null \
	  || { tail -20 $(ECO_TOP)/6_eco.log; exit 1; }
	@grep '^eco: \|^6_eco: ' $(ECO_TOP)/6_eco.log

$(ECO_TOP)/final.odb: $(ECO_TOP)/6_eco.odb $(TOP_FLOW)/finish.tcl
	FLOW_INPUT=$(ECO_TOP)/6_eco.odb FLOW_STAGE=final $(ECO_TOP_ENV) \
	$(PNR) $(PNR_FLAGS) -log $(ECO_TOP)/final.log $(TOP_FLOW)/finish.tcl > /dev/null \
	  || { tail -20 $(ECO_TOP)/final.log; exit 1; }
	@grep '^final: ' $(ECO_TOP)/final.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_PART)/final.gds $(TOP_FLOW)/gds_merge.py
	$(GDS_MERGE) -zz -r $(TOP_FLOW)/gds_merge.py -rd design=vgm_top -rd def_file=$(ECO_TOP)/final.def \
	  -rd tech_file=$(LAYOUT_TECH) -rd map_file=$(LAYER_MAP) -rd lef_files="$(ECO_TOP_LEFS)" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd block_gds="$(ECO_PART)/final.gds" -rd block=vgm_part \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@.new > $(ECO_TOP)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/final_gds.log; exit 1; }
	@mv $@.new $@
	@grep '^gds_merge' $(ECO_TOP)/final_gds.log

$(ECO_TOP)/final.png: $(ECO_TOP)/final.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_TOP)/final.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(ECO_TOP_LEFS)" PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) \
	$(LAYOUT_VIEWER) -threads $(THREADS) -no_init -no_splash -gui -exit $(TOP_FLOW)/picture.tcl > $(ECO_TOP)/final_picture.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/final_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

.PHONY: eco-check-grid eco-check-grid-cases

# Supply nets and macros as released, at both levels
eco-check-grid:
	$(ECO_PYTHON) eco/same_grid.py $(ECO_FROM)/vgm_part/final.def $(ECO_OUT)/vgm_part/final.def
	$(ECO_PYTHON) eco/same_grid.py $(ECO_FROM)/vgm_top/final.def $(ECO_OUT)/vgm_top/final.def

# A strap or a macro moved by one pitch must fail the comparison.
ECO_CASES := $(ECO_BUILD)/cases

eco-check-grid-cases:
	@mkdir -p $(ECO_CASES)
	$(ECO_PYTHON) tests/cases/eco/shift_strap.py $(ECO_FROM)/vgm_part/final.def $(ECO_CASES)/strap.def strap
	! $(ECO_PYTHON) eco/same_grid.py $(ECO_FROM)/vgm_part/final.def $(ECO_CASES)/strap.def > $(ECO_CASES)/strap.log
	grep '^FAIL supply nets differ' $(ECO_CASES)/strap.log
	$(ECO_PYTHON) tests/cases/eco/shift_strap.py $(ECO_FROM)/vgm_part/final.def $(ECO_CASES)/macro.def macro
	! $(ECO_PYTHON) eco/same_grid.py $(ECO_FROM)/vgm_part/final.def $(ECO_CASES)/macro.def > $(ECO_CASES)/macro.log
	grep '^FAIL macros differ' $(ECO_CASES)/macro.log
	@echo "grid comparison failed on both bad inputs"

# ----------------------------------------------------------------------------
# Hand-off of release 1.2
# ----------------------------------------------------------------------------

# The hand-off is that of release 1.2, taken from the ECO's build tree with
# its patched sources. The flat IR drop and the IR maps of that tree must
# have run (make signoff runs them). handoff-1.1 collects release 1.1.
.PHONY: handoff handoff-1.1 handoff-cases

handoff:
	$(MAKE) BUILD=$(ECO_BUILD) CHECK_SOURCE=$(ECO_SRC) HANDOFF=$(abspath $(BUILD))/handoff \
	  HANDOFF_WORK=$(abspath $(BUILD))/handoff_work HANDOFF_RUN="$(HANDOFF_RUN)" handoff-views

handoff-1.1:
	$(MAKE) HANDOFF=$(BUILD)/handoff_1.1 HANDOFF_WORK=$(BUILD)/handoff_work_1.1 handoff-views

# The bad-input cases of the read-back and of the activity run, on the tree
# and the hand-off of release 1.2, whose views and activity they read
handoff-cases:
	$(MAKE) BUILD=$(ECO_BUILD) CHECK_SOURCE=$(ECO_SRC) HANDOFF=$(abspath $(BUILD))/handoff \
	  HANDOFF_WORK=$(abspath $(BUILD))/handoff_work handoff-readback-cases handoff-activity-cases
