# ----------------------------------------------------------------------------
# Makefile: build entry points
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
-include flow/vgm_top/rules.mk
include scripts/checks.mk
include scripts/decap/decap.mk
include scripts/flat_timing.mk
include scripts/flat_ir.mk
include scripts/worst_paths.mk
include scripts/handoff.mk
include scripts/handoff/scan_models.mk
include scripts/handoff/readback.mk
include scripts/ir_map/ir_map.mk
include scripts/timing_correlation.mk
include scripts/releases.mk
include scripts/masks/masks.mk
include eco/eco.mk

RTL_ALL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: help ci lint model cases bench signoff signoff-function early

help:
	@echo "make ci                landing checks (what CI runs)"
	@echo "make lint              RTL lint"
	@echo "make model             reference model self-test"
	@echo "make cases             regenerate tests/cases from the model"
	@echo "make bench             every testbench run in the sign-off simulator"
	@echo "make place-vgm_part    partition from RTL through placement"
	@echo "make equiv-vgm_part    placed partition against the RTL"
	@echo "make check-floorplan   floorplan and scan targets of the placed design"
	@echo "make check-scan        scan shift through every chain of the layout netlists"
	@echo "make check-xreset      no unknown control output after reset, RTL and netlists"
	@echo "make signoff           release 2.1's levels and release 2.2's top to GDS, sign-off, own checks (outside CI)"
	@echo "make flat-timing       flat timing and core-clock skew of the signed-off layouts"
	@echo "make flat-ir           one flat IR-drop solve from the five taps, both levels"
	@echo "make worst-paths       five worst setup and hold paths of each level, signed-off parasitics"
	@echo "make ir-maps           static IR drop maps and peaks of each rail, flat and each level"
	@echo "make handoff           hand-off views of release 2.2, SDC of both grades, into build/handoff"
	@echo "make handoff-2.1       hand-off views of release 2.1, into build/handoff_2.1"
	@echo "make handoff-readback  the top's views read back in the timer and the layout viewer"
	@echo "make handoff-cases     bad-input cases of the read-back and activity run"
	@echo "make handoff-activity  power-virus switching activity (SAIF) of both levels"
	@echo "make timing-correlation LEVEL=vgm_part  the flow's timing of the routed level against sign-off's"
	@echo "make eco-source        release 2.2's patched RTL, model, cases and bench under build/eco/src"
	@echo "make eco-map           release 2.2's netlist change mapped onto the top's spare cells"
	@echo "make eco-tree          release 2.2's top routed from the spares, and its tree for the own checks"
	@echo "make check-masks       mask layers that differ between release 2.1's top GDS and 2.2's"
	@echo "make release-rebuild RELEASE=2.1  release 1.0 to 2.1 rebuilt from its commit against its record"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-EOFNEWLINE -Wno-DECLFILENAME \
	  --top-module vgm_top -Itb/models tb/models/sg13g2_slgcp_1.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -DFUNCTIONAL $(RTL_ALL)

model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

bench:
	bash scripts/run_bench.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff:
	bash scripts/signoff.sh

signoff-function:
	signoff run signoff/vgm_top_150.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

early: $(BUILD)/vgm_part/3_place.def
	signoff run signoff/vgm_part_150.toml --early $(BUILD)/vgm_part/3_place.def --out build/signoff/early_part
