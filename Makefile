# ----------------------------------------------------------------------------
# Makefile: build entry points
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
-include flow/vgm_top/rules.mk
-include flow/vgm_top_w512/rules.mk
include scripts/tops.mk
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

RTL_ALL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
W512_DESIGN_FILE := designs/vgm_top_w512.json
RTL_W512 := $(if $(wildcard $(W512_DESIGN_FILE)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(W512_DESIGN_FILE)"))["files"]))'))

.PHONY: help ci lint model cases bench signoff signoff-function early

help:
	@echo "make ci                landing checks (what CI runs)"
	@echo "make lint              RTL lint of both tops"
	@echo "make model             reference model self-test"
	@echo "make cases             regenerate tests/cases from the model"
	@echo "make bench             every testbench run in the sign-off simulator"
	@echo "make bench-latency-cases  the workload run of both tops fails on a copy with one more stage"
	@echo "make bench-ninth-cases    the ninth-bit runs fail on a copy that splits the entry"
	@echo "make place-vgm_part    partition from RTL through placement"
	@echo "make equiv-vgm_part    placed partition against the RTL"
	@echo "make synth-vgm_top_w512  the 512-word top from RTL through synthesis"
	@echo "make early             early sign-off of the placed partition and of both tops' netlists"
	@echo "make check-floorplan   floorplan and scan targets of the placed designs"
	@echo "make check-scan        scan shift through every chain of the layout netlists, every level"
	@echo "make check-xreset      no unknown control output after reset, RTL and netlists, every level"
	@echo "make check-spares      spare groups, ties and reach of every level"
	@echo "make check-drop-in     both tops in release 1.2's place, the 512-word top by height, pin sides and order"
	@echo "make signoff           release 3.3's levels to GDS, sign-off, own checks (outside CI)"
	@echo "make flat-timing TOP=vgm_top GRADE=150  flat timing and core-clock skew of a signed-off top"
	@echo "make flat-ir TOP=vgm_top  one flat IR-drop solve of a top from its five taps"
	@echo "make worst-paths TOP=vgm_top  five worst setup and hold paths of the partition and a top"
	@echo "make ir-maps TOP=vgm_top  static IR drop maps and peaks of each rail, flat and each level"
	@echo "make decap-report TOP=vgm_top  decap capacitance by region beside the virus current"
	@echo "make handoff           hand-off views of release 3.3, both tops and the partition, into build/handoff"
	@echo "make handoff-readback  both tops' views read back in the timer and the layout viewer"
	@echo "make handoff-cases     bad-input cases of the read-back and activity run"
	@echo "make handoff-activity  power-virus switching activity (SAIF) of both tops and the partition"
	@echo "make timing-correlation LEVEL=vgm_part GRADE=150  the flow's timing of a routed level against sign-off's, fails on a gap"
	@echo "make check-static-ports-cases  the flow's static-port check fails on two bad copies of the constraints"
	@echo "make release-rebuild RELEASE=2.2  release 1.0 to 3.0 rebuilt from its commit against its record"
	@echo "make release-handoff RELEASE=2.2  hand-off of a rebuilt release by its own make"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# Both tops read the kit models of every SRAM, since vgm_top picks its
# wrappers by depth.
LINT_SRAMS  := 256x64 256x32 512x64 256x48
LINT_MODELS := tb/models/sg13g2_slgcp_1.v \
               $(foreach size,$(LINT_SRAMS),$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LINT        := verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-EOFNEWLINE -Wno-DECLFILENAME \
               -Itb/models -DFUNCTIONAL $(LINT_MODELS)

lint:
	$(LINT) --top-module vgm_top $(RTL_ALL)
	@test -n "$(RTL_W512)" || { echo "lint: no file list in $(W512_DESIGN_FILE)"; exit 1; }
	$(LINT) --top-module vgm_top_w512 $(RTL_W512)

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

# The tops are judged on their synthesized netlists with the partition's
# views that their synthesis read: the routed partition's once they exist,
# else the placed one's, as in CI.
EARLY_PART_VIEWS ?= $(if $(wildcard $(BUILD)/vgm_part/views/vgm_part.lef),$(BUILD)/vgm_part/views,$(BUILD)/vgm_top/part_views)

early: $(BUILD)/vgm_part/3_place.def
	signoff run signoff/vgm_part_150.toml --early $(BUILD)/vgm_part/3_place.def --out build/signoff/early_part
	$(MAKE) synth-vgm_top synth-vgm_top_w512
	signoff run signoff/vgm_top_150.toml --early $(BUILD)/vgm_top/synth.v -D part_views=$(EARLY_PART_VIEWS) \
	  --out build/signoff/early_top
	signoff run signoff/vgm_top_w512.toml --early $(BUILD)/vgm_top_w512/synth.v -D part_views=$(EARLY_PART_VIEWS) \
	  --out build/signoff/early_top_w512
