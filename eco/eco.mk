# ----------------------------------------------------------------------------
# eco.mk: release 2.2, a metal-only change of release 2.1's routed top made
# from its spare cells
# ----------------------------------------------------------------------------

# The ECO's results stand under a build tree of their own, laid out as the
# release's, so that the own checks and the hand-off run on it unchanged
# with BUILD set to it. The partition is release 2.1's and is not copied.
ECO_BUILD     ?= $(BUILD)/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCH     := eco/falling.patch
ECO_SOURCES   := $(wildcard rtl/*.sv tb/*.sv tb/pending tb/models/*.v model/*.py model/*.rst) \
                 $(shell find tests/cases -type f | sort) doc/interface.rst doc/specification.rst
ECO_PYTHON    ?= python3

# Release 2.1's routed layouts are taken as they stand, by absolute path, so
# that make never reaches into the release's stages from here.
ECO_FROM      := $(abspath $(BUILD))
ECO_OUT       := $(abspath $(ECO_BUILD))

.PHONY: eco-source eco-synth eco-map eco-vgm_top

$(ECO_FROM)/vgm_part/%:
	@echo "eco: missing release result $@; run make signoff or the release's stages first" >&2; exit 1

$(ECO_FROM)/vgm_top/%:
	@echo "eco: missing release result $@; run make signoff or the release's stages first" >&2; exit 1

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

ECO_TOP       := $(ECO_BUILD)/vgm_top
ECO_TOP_RTL   := $(addprefix $(ECO_SRC)/,$(RTL_vgm_top))

# The top's synthesis reads release 2.1's partition views, whose pins the
# ECO keeps.
ECO_PART_VIEWS := $(ECO_FROM)/vgm_top/part_routed
ECO_SYNTH_TOP_ENV := SYNTH_TOP=vgm_top SYNTH_OUT=$(ECO_TOP) SYNTH_THREADS=$(THREADS) \
  SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_SDC=$(SDC_vgm_top) SYNTH_BLACKBOX=vgm_part \
  SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(ECO_PART_VIEWS)/vgm_part_slow.lib" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(ECO_PART_VIEWS)/vgm_part.lef" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC_DIR=$(SDC_HELPER_DIR)

eco-synth: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$(ECO_TOP_RTL) $(SDC_vgm_top) $(SYNTH_SCRIPT) $(SYNTH_HIER_SCRIPT),$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_DONT_USE))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp $(ECO_PART_VIEWS)/vgm_part_slow.lib $(ECO_PART_VIEWS)/vgm_part.lef
	$(ECO_SYNTH_TOP_ENV) $(SYNTH) $(SYNTH_FLAGS) > $(ECO_TOP)/synth.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/synth.log; exit 1; }
	$(ECO_SYNTH_TOP_ENV) $(SYNTH) $(SYNTH_HIER_FLAGS) > $(ECO_TOP)/synth_hierarchy.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/synth_hierarchy.log; exit 1; }
	@cat $(ECO_TOP)/synth_counts.txt

# ----------------------------------------------------------------------------
# Mapping onto the spare cells
# ----------------------------------------------------------------------------

eco-map: $(ECO_TOP)/patch.tcl

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/synth.v $(ECO_FROM)/vgm_top/final.v $(ECO_FROM)/vgm_top/final.def \
                      $(ECO_TOP)/slacks.txt eco/spare_map.py eco/cones.py
	$(ECO_PYTHON) eco/spare_map.py --old $(ECO_FROM)/vgm_top/final.v --new $(ECO_TOP)/synth.v \
	  --def $(ECO_FROM)/vgm_top/final.def --prefix top_spare_ --inserted 'scan_out*' --slacks $(ECO_TOP)/slacks.txt \
	  $(foreach lib,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),--liberty $(lib)) \
	  --lef $(ECO_PART_VIEWS)/vgm_part.lef --out $@.new --table $(ECO_TOP)/spare_map.txt --used $(ECO_TOP)/spares_used.txt \
	  --registers $(ECO_TOP)/registers.txt \
	  2> $(ECO_TOP)/spare_map.log || { cat $(ECO_TOP)/spare_map.log; exit 1; }
	@cat $(ECO_TOP)/spare_map.txt
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Layout: the patch on release 2.1's routed top, metal and vias only
# ----------------------------------------------------------------------------

ECO_TOP_ENV   := $(subst FLOW_BUILD=$(B_vgm_top),FLOW_BUILD=$(ECO_TOP),$(LATE_ENV_vgm_top)) FLOW_TREE_BUILT=1
ECO_TOP_LEFS  := $(TOP_LEFS)

eco-vgm_top: $(ECO_TOP)/final.gds $(ECO_TOP)/final.png

$(ECO_TOP)/final.odb: $(ECO_TOP)/patch.tcl $(ECO_FROM)/vgm_top/final.odb eco/vgm_top.tcl \
                      $(LATE_COMMON) $(FLOW_LIB) $(SETTINGS_vgm_top) $(PART_VIEW_FILES)
	FLOW_INPUT=$(ECO_FROM)/vgm_top/final.odb FLOW_STAGE=final ECO_PATCH=$(ECO_TOP)/patch.tcl $(ECO_TOP_ENV) \
	$(PNR) $(PNR_FLAGS) -log $(ECO_TOP)/final.log eco/vgm_top.tcl > /dev/null \
	  || { tail -20 $(ECO_TOP)/final.log; exit 1; }
	@grep '^eco: \|^final: ' $(ECO_TOP)/final.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_FROM)/vgm_part/final.gds $(TOP_FLOW)/gds_merge.py
	$(GDS_MERGE) -zz -r $(TOP_FLOW)/gds_merge.py -rd design=vgm_top -rd def_file=$(ECO_TOP)/final.def \
	  -rd tech_file=$(LAYOUT_TECH) -rd map_file=$(LAYER_MAP) -rd lef_files="$(ECO_TOP_LEFS)" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd block_gds="$(ECO_FROM)/vgm_part/final.gds" -rd block=vgm_part \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$@.new > $(ECO_TOP)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/final_gds.log; exit 1; }
	@mv $@.new $@
	@grep '^gds_merge' $(ECO_TOP)/final_gds.log

$(ECO_TOP)/final.png: $(ECO_TOP)/final.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_TOP)/final.def PICTURE_PNG=$@ \
	PICTURE_LEFS="$(ECO_TOP_LEFS)" PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) \
	$(LAYOUT_VIEWER) -threads $(THREADS) -no_init -no_splash -gui -exit $(TOP_FLOW)/picture.tcl > $(ECO_TOP)/final_picture.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/final_picture.log; exit 1; }

# Setup slack of the released top's nets in functional mode, which the
# mapping reads to keep the patch off the critical paths
$(ECO_TOP)/slacks.txt: $(ECO_FROM)/vgm_top/final.odb $(ECO_FROM)/vgm_top/final.spef eco/slacks.tcl constraints/vgm_top/func.sdc
	@mkdir -p $(ECO_TOP)
	FLOW_INPUT=$(ECO_FROM)/vgm_top/final.odb FLOW_STAGE=slacks ECO_SPEF=$(ECO_FROM)/vgm_top/final.spef \
	ECO_SLACKS=$@.new $(subst FLOW_SDC=$(SDC_vgm_top),FLOW_SDC=constraints/vgm_top/func.sdc,$(ECO_TOP_ENV)) \
	$(PNR) $(PNR_FLAGS) -log $(ECO_TOP)/slacks.log eco/slacks.tcl > /dev/null \
	  || { tail -20 $(ECO_TOP)/slacks.log; exit 1; }
	@mv $@.new $@
	@grep '^slacks: ' $(ECO_TOP)/slacks.log

# ----------------------------------------------------------------------------
# Build tree of release 2.2
# ----------------------------------------------------------------------------

# The own checks and the hand-off run on $(ECO_BUILD) as BUILD: the ECO's
# top, with release 2.1's partition, its sign-off runs and the top's files
# that the ECO keeps (chains, taps, congestion at detailed routing, the
# partition's views), taken as they stand.
ECO_KEPT      := 3_2_scan_chains.txt power_taps.txt 5_1_congestion.rpt 3_place_spares.txt

.PHONY: eco-tree

eco-tree: eco-vgm_top $(addprefix $(ECO_TOP)/,$(ECO_KEPT)) $(ECO_TOP)/off_chain.txt
	rm -rf $(ECO_TOP)/part_routed
	cp -r $(ECO_FROM)/vgm_top/part_routed $(ECO_TOP)/part_routed
	ln -sfn $(ECO_FROM)/vgm_part $(ECO_BUILD)/vgm_part
	@mkdir -p $(ECO_BUILD)/signoff
	ln -sfn $(ECO_FROM)/signoff/vgm_part $(ECO_BUILD)/signoff/vgm_part
	ln -sfn $(ECO_FROM)/signoff/vgm_part_133 $(ECO_BUILD)/signoff/vgm_part_133

$(addprefix $(ECO_TOP)/,$(ECO_KEPT)): $(ECO_TOP)/%: $(ECO_FROM)/vgm_top/%
	@mkdir -p $(ECO_TOP)
	cp $< $@

# The new register is a spare flop on no scan chain. The scan checks list
# it by name with this reason.
$(ECO_TOP)/off_chain.txt: $(ECO_TOP)/patch.tcl
	awk '$$2 == "register" { sub(/\$$.*/, "", $$3); \
	  print $$1, "register " $$3 " of release 2.2, a spare flop whose scan enable and scan data stay tied low" }' \
	  $(ECO_TOP)/spares_used.txt > $@
	@test -s $@ || { echo "eco: no spare flop in $(ECO_TOP)/spares_used.txt"; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The hand-off is release 2.2's, taken from the ECO's tree with its patched
# sources: the top's views from the ECO layout, the partition's from release
# 2.1. The flat IR drop and the IR maps of that tree must have run (make
# signoff runs them). handoff-2.1 collects release 2.1 from the main tree.
.PHONY: handoff handoff-2.1

handoff:
	$(MAKE) BUILD=$(ECO_BUILD) CHECK_SOURCE=$(ECO_SRC) HANDOFF=$(abspath $(BUILD))/handoff \
	  HANDOFF_WORK=$(abspath $(BUILD))/handoff_work HANDOFF_RUN="$(HANDOFF_RUN)" handoff-views

handoff-2.1:
	$(MAKE) HANDOFF=$(BUILD)/handoff_2.1 HANDOFF_WORK=$(BUILD)/handoff_work_2.1 HANDOFF_RUN="$(HANDOFF_RUN)" handoff-views

# Clock arrival, setup and hold of each new register against the register
# whose clock leaf it joined, in functional mode at each corner
$(ECO_TOP)/register_timing.rpt: $(ECO_TOP)/final.odb eco/register_timing.tcl constraints/vgm_top/func.sdc
	FLOW_INPUT=$(ECO_TOP)/final.odb FLOW_STAGE=register_timing ECO_SPEF=$(ECO_TOP)/final.spef \
	ECO_REPORT=$@.new ECO_REGISTERS="$$(cat $(ECO_TOP)/registers.txt)" \
	$(subst FLOW_SDC=$(SDC_vgm_top),FLOW_SDC=constraints/vgm_top/func.sdc,$(ECO_TOP_ENV)) \
	$(PNR) $(PNR_FLAGS) -log $(ECO_TOP)/register_timing.log eco/register_timing.tcl > /dev/null \
	  || { tail -20 $(ECO_TOP)/register_timing.log; exit 1; }
	@mv $@.new $@
	@grep '^register_timing: ' $(ECO_TOP)/register_timing.log

eco-tree: $(ECO_TOP)/register_timing.rpt

# ----------------------------------------------------------------------------
# Bad inputs of the checks that release 2.2 extends
# ----------------------------------------------------------------------------

# The new register made to hold its own output must be seen unknown after
# reset by the four-state check.
ECO_CASES     := $(ECO_BUILD)/checks/cases

.PHONY: eco-cases

eco-cases:
	@mkdir -p $(ECO_CASES)
	python3 $(CHECK_CASES)/reset_xcheck/hold_register.py $(ECO_TOP)/final.v $(ECO_CASES)/hold_register/vgm_top.v \
	  --instance $$(awk '{print $$1; exit}' $(ECO_TOP)/off_chain.txt)
	! $(CHECK_ENV) python3 scripts/reset_xcheck/run_reset_xcheck.py --build $(ECO_BUILD) --sim $(XRESET_SIM) \
	  --timeout $(CHECK_TIMEOUT) --level vgm_top --views netlist --netlist $(ECO_CASES)/hold_register/vgm_top.v \
	  --out $(ECO_CASES)/hold_register > $(ECO_CASES)/hold_register.log 2>&1
	grep '^FAIL netlist register .* known' $(ECO_CASES)/hold_register.log
	grep '^PASS netlist simulation finished' $(ECO_CASES)/hold_register.log
	@echo "reset check failed on the held register"
