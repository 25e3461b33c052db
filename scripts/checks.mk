# ----------------------------------------------------------------------------
# checks.mk: scan, reset, drop-in and spare checks of the layouts
# ----------------------------------------------------------------------------

include scripts/sources.mk

SCAN_SHIFT_SIM  ?= tools/scan_shift.sh
XRESET_SIM      ?= tools/reset_xcheck.sh
CHECK_THREADS   ?= 2
CHECK_TIMEOUT   ?= 900
CHECKS          := $(BUILD)/checks

CHECK_ENV       := SIM=$(SIM) SIM_THREADS=$(CHECK_THREADS)
SCAN_SHIFT      := $(CHECK_ENV) python3 scripts/scan_shift/run_scan_shift.py \
                   --build $(BUILD) --sim $(SCAN_SHIFT_SIM) --timeout $(CHECK_TIMEOUT)
XRESET          := $(CHECK_ENV) python3 scripts/reset_xcheck/run_reset_xcheck.py \
                   --build $(BUILD) --sim $(XRESET_SIM) --timeout $(CHECK_TIMEOUT) --source $(CHECK_SOURCE)

# Design description of each level, whose file list is the RTL. The
# partition is read from the 256-word top's.
XRESET_DESIGN_vgm_part     ?= $(CHECK_DESIGN)
XRESET_DESIGN_vgm_top      ?= $(CHECK_DESIGN)
XRESET_DESIGN_vgm_top_w512 ?= $(DESIGN_vgm_top_w512)

# The newest layout netlist of a block
layout_netlist   = $(firstword $(wildcard $(BUILD)/$(1)/final.v $(BUILD)/$(1)/3_place.v))

.PHONY: check-scan check-xreset check-scan-cases check-xreset-cases \
        $(foreach level,vgm_part $(TOPS),check-scan-$(level) check-xreset-$(level))

check-scan: $(foreach level,vgm_part $(TOPS),check-scan-$(level))
check-xreset: $(foreach level,vgm_part $(TOPS),check-xreset-$(level))

# ----------------------------------------------------------------------------
# Checks on the current netlists
# ----------------------------------------------------------------------------

# The netlists are not prerequisites: each check runs on what the flow has
# left and fails when a netlist is missing.
$(foreach level,vgm_part $(TOPS),$(eval check-scan-$(level): ; $$(SCAN_SHIFT) --level $(level)))
$(foreach level,vgm_part $(TOPS),\
  $(eval check-xreset-$(level): ; $$(XRESET) --level $(level) --design $$(XRESET_DESIGN_$(level))))

# ----------------------------------------------------------------------------
# Each check on its bad inputs
# ----------------------------------------------------------------------------

# A case passes only when the check exits non-zero and prints the failure
# that the edit must cause, with the simulation finished. The top's case
# runs on TOP.
check-scan-cases: check-top-name
	@mkdir -p $(CHECKS)/cases
	python3 $(CHECK_CASES)/scan_shift/skip_flop.py "$(call layout_netlist,vgm_part)" \
	  $(CHECKS)/cases/skip_flop/vgm_part.v --chain 0 --position 200
	! $(SCAN_SHIFT) --level vgm_part --part-netlist $(CHECKS)/cases/skip_flop/vgm_part.v \
	  --out $(CHECKS)/cases/skip_flop > $(CHECKS)/cases/skip_flop.log
	grep '^FAIL chain 0 traced' $(CHECKS)/cases/skip_flop.log
	grep '^FAIL chain 0 clk_core length [0-9]*: first known bit after' $(CHECKS)/cases/skip_flop.log
	grep '^PASS simulation finished' $(CHECKS)/cases/skip_flop.log
	python3 $(CHECK_CASES)/scan_shift/reset_from_chain.py "$(call layout_netlist,$(TOP))" \
	  $(CHECKS)/cases/reset_from_chain/$(TOP).v --part $(PREFIX_$(TOP))u_part0 --chain 16 --position 300
	! $(SCAN_SHIFT) --level $(TOP) --netlist $(CHECKS)/cases/reset_from_chain/$(TOP).v \
	  --out $(CHECKS)/cases/reset_from_chain > $(CHECKS)/cases/reset_from_chain.log
	grep '^FAIL partition 0 reset high' $(CHECKS)/cases/reset_from_chain.log
	grep '^PASS simulation finished' $(CHECKS)/cases/reset_from_chain.log
	@echo "scan shift check failed on both bad inputs"

check-xreset-cases:
	@mkdir -p $(CHECKS)/cases
	python3 $(CHECK_CASES)/reset_xcheck/unreset_flop.py "$(call layout_netlist,vgm_part)" \
	  $(CHECKS)/cases/unreset_flop/vgm_part.v --port out_valid
	! $(XRESET) --level vgm_part --design $(XRESET_DESIGN_vgm_part) --views netlist \
	  --part-netlist $(CHECKS)/cases/unreset_flop/vgm_part.v \
	  --out $(CHECKS)/cases/unreset_flop > $(CHECKS)/cases/unreset_flop.log
	grep '^FAIL netlist out_valid known' $(CHECKS)/cases/unreset_flop.log
	grep '^PASS netlist simulation finished' $(CHECKS)/cases/unreset_flop.log
	@echo "reset check failed on its bad input"

# ----------------------------------------------------------------------------
# Drop-in into release 1.2's place
# ----------------------------------------------------------------------------

# The partition abstract and the top's outline and ports must match those of
# release 1.2, whose table was written from its layouts by the same script.
# The 512-word top keeps the height, the pin sides and the pin order, and
# its width differs.
DROP_IN_LEF       ?= $(BUILD)/vgm_part/views/vgm_part.lef
DROP_IN_DEF       ?= $(BUILD)/vgm_top/final.def
DROP_IN_REFERENCE ?= scripts/drop_in/release_1.2.txt
DROP_IN_CASES     ?= $(CHECKS)/cases/drop_in
DROP_IN            = python3 scripts/drop_in/drop_in.py check --reference $(DROP_IN_REFERENCE)

.PHONY: check-drop-in check-drop-in-vgm_top check-drop-in-vgm_top_w512 check-drop-in-cases \
        check-drop-in-sides-cases

check-drop-in: check-drop-in-vgm_top check-drop-in-vgm_top_w512

check-drop-in-vgm_top:
	$(DROP_IN) --lef $(DROP_IN_LEF) --def $(DROP_IN_DEF)

check-drop-in-vgm_top_w512:
	$(DROP_IN) --fit sides --lef $(DROP_IN_LEF) --def $(BUILD)/vgm_top_w512/final.def

# Each case edits one of the current layouts, which must pass as they are, and
# must fail on that edit alone.
check-drop-in-cases:
	@mkdir -p $(DROP_IN_CASES)
	$(DROP_IN) --lef $(DROP_IN_LEF) --def $(DROP_IN_DEF)
	python3 $(CHECK_CASES)/drop_in/move_pin.py $(DROP_IN_DEF) $(DROP_IN_CASES)/move_pin.def --pin trigger --tracks 1
	! $(DROP_IN) --lef $(DROP_IN_LEF) --def $(DROP_IN_CASES)/move_pin.def > $(DROP_IN_CASES)/move_pin.log
	grep '^FAIL top pin trigger: port 1 FIXED ( [0-9]* [0-9]* ) N, release 1.2 port 1 FIXED' $(DROP_IN_CASES)/move_pin.log
	grep '^FAIL drop-in: 1 difference to release 1.2$$' $(DROP_IN_CASES)/move_pin.log
	python3 $(CHECK_CASES)/drop_in/rename_pin.py $(DROP_IN_LEF) $(DROP_IN_CASES)/rename_pin.lef \
	  --pin 'cfg_addr[0]' --name 'cfg_address[0]'
	! $(DROP_IN) --lef $(DROP_IN_CASES)/rename_pin.lef --def $(DROP_IN_DEF) > $(DROP_IN_CASES)/rename_pin.log
	grep -F 'FAIL part pin cfg_addr[0]: missing, release 1.2 has it' $(DROP_IN_CASES)/rename_pin.log
	grep -F 'FAIL part pin cfg_address[0]: not a pin of release 1.2' $(DROP_IN_CASES)/rename_pin.log
	grep '^FAIL drop-in: 2 differences to release 1.2$$' $(DROP_IN_CASES)/rename_pin.log
	python3 $(CHECK_CASES)/drop_in/grow_outline.py $(DROP_IN_DEF) $(DROP_IN_CASES)/grow_outline.def --um 0.48
	! $(DROP_IN) --lef $(DROP_IN_LEF) --def $(DROP_IN_CASES)/grow_outline.def > $(DROP_IN_CASES)/grow_outline.log
	grep '^FAIL top outline: vgm_top 0 0 [0-9]* [0-9]*, release 1.2 vgm_top 0 0 ' $(DROP_IN_CASES)/grow_outline.log
	grep '^FAIL drop-in: 1 difference to release 1.2$$' $(DROP_IN_CASES)/grow_outline.log
	python3 $(CHECK_CASES)/drop_in/grow_outline.py $(DROP_IN_LEF) $(DROP_IN_CASES)/grow_macro.lef --um 0.48
	! $(DROP_IN) --lef $(DROP_IN_CASES)/grow_macro.lef --def $(DROP_IN_DEF) > $(DROP_IN_CASES)/grow_macro.log
	grep '^FAIL part macro: vgm_part [0-9.]* [0-9.]* 0 0, release 1.2 vgm_part ' $(DROP_IN_CASES)/grow_macro.log
	grep '^FAIL drop-in: 1 difference to release 1.2$$' $(DROP_IN_CASES)/grow_macro.log
	python3 $(CHECK_CASES)/drop_in/move_strap.py $(DROP_IN_LEF) $(DROP_IN_CASES)/move_strap.lef --pin VSS --strap 3
	! $(DROP_IN) --lef $(DROP_IN_CASES)/move_strap.lef --def $(DROP_IN_DEF) > $(DROP_IN_CASES)/move_strap.log
	grep '^FAIL part pin VSS: shape 1 TopMetal1 RECT .* not in release 1.2$$' $(DROP_IN_CASES)/move_strap.log
	grep '^FAIL part pin VSS: release 1.2 shape 1 TopMetal1 RECT .* missing$$' $(DROP_IN_CASES)/move_strap.log
	grep '^FAIL drop-in: 2 differences to release 1.2$$' $(DROP_IN_CASES)/move_strap.log
	@echo "drop-in check failed on each of its five bad inputs"

# The side rules on the final layout of TOP: a wider outline passes, and a
# taller one, a pin on another edge and two pins swapped must fail.
DROP_IN_SIDES_DEF ?= $(BUILD)/$(TOP)/final.def
DROP_IN_SIDES      = $(DROP_IN) --fit sides --lef $(DROP_IN_LEF)

check-drop-in-sides-cases: check-top-name
	@mkdir -p $(DROP_IN_CASES)
	$(DROP_IN_SIDES) --def $(DROP_IN_SIDES_DEF)
	python3 $(CHECK_CASES)/drop_in/grow_outline.py $(DROP_IN_SIDES_DEF) $(DROP_IN_CASES)/wider.def --um 240
	$(DROP_IN_SIDES) --def $(DROP_IN_CASES)/wider.def > $(DROP_IN_CASES)/wider.log
	grep '^PASS drop-in: partition abstract, top height, pin sides and pin order as in release 1.2$$' \
	  $(DROP_IN_CASES)/wider.log
	python3 $(CHECK_CASES)/drop_in/grow_outline.py $(DROP_IN_SIDES_DEF) $(DROP_IN_CASES)/taller.def --um 3.78 --axis y
	! $(DROP_IN_SIDES) --def $(DROP_IN_CASES)/taller.def > $(DROP_IN_CASES)/taller.log
	grep '^FAIL top height: 1185.78 um, release 1.2 1182 um$$' $(DROP_IN_CASES)/taller.log
	python3 $(CHECK_CASES)/drop_in/move_pin.py $(DROP_IN_SIDES_DEF) $(DROP_IN_CASES)/other_side.def \
	  --pin trigger --edge south
	! $(DROP_IN_SIDES) --def $(DROP_IN_CASES)/other_side.def > $(DROP_IN_CASES)/other_side.log
	grep '^FAIL top pin trigger: south edge, release 1.2 north edge$$' $(DROP_IN_CASES)/other_side.log
	python3 $(CHECK_CASES)/drop_in/swap_pins.py $(DROP_IN_SIDES_DEF) $(DROP_IN_CASES)/swapped.def \
	  --pins rst_core_n trigger
	! $(DROP_IN_SIDES) --def $(DROP_IN_CASES)/swapped.def > $(DROP_IN_CASES)/swapped.log
	grep '^FAIL top pin order on the north edge: trigger at position [0-9]*, release 1.2 has rst_core_n there' \
	  $(DROP_IN_CASES)/swapped.log
	@echo "drop-in side rules passed the wider outline and failed on each of their three bad inputs"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each level's groups, ties and reach against its settings, on the final
# layout and the congestion at the start of its detailed routing
SPARE_CHECK          = python3 scripts/spares/check_spares.py
SPARE_LEFS_vgm_part := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
$(foreach top,$(TOPS),$(eval SPARE_LEFS_$(top) = $$(call top_lefs,$(top))))
SPARE_CASES         := $(CHECKS)/cases/spares

# $(1) level, $(2) layout
spare_check = $(SPARE_CHECK) --def $(2) --lefs $(SPARE_LEFS_$(1)) --settings flow/$(1)/setup.tcl \
  --congestion $(BUILD)/$(1)/5_1_congestion.rpt

.PHONY: check-spares check-spares-cases $(foreach level,vgm_part $(TOPS),check-spares-$(level))

check-spares: $(foreach level,vgm_part $(TOPS),check-spares-$(level))

$(foreach level,vgm_part $(TOPS),$(eval check-spares-$(level): ; $$(call spare_check,$(level),$$(BUILD)/$(level)/final.def)))

# Every group of a level moved onto its first one must break the reach.
check-spares-cases: check-top-name
	@mkdir -p $(SPARE_CASES)
	python3 $(CHECK_CASES)/spares/stack_groups.py $(BUILD)/vgm_part/final.def $(SPARE_CASES)/stack_groups.def \
	  --prefix part_spare_
	! $(call spare_check,vgm_part,$(SPARE_CASES)/stack_groups.def) > $(SPARE_CASES)/stack_groups.log
	grep '^FAIL  reach outside the SRAM area: [0-9.]* um' $(SPARE_CASES)/stack_groups.log
	grep '^PASS  groups: 16 of 16' $(SPARE_CASES)/stack_groups.log
	python3 $(CHECK_CASES)/spares/stack_groups.py $(BUILD)/$(TOP)/final.def $(SPARE_CASES)/stack_groups_$(TOP).def \
	  --prefix top_spare_
	! $(call spare_check,$(TOP),$(SPARE_CASES)/stack_groups_$(TOP).def) > $(SPARE_CASES)/stack_groups_$(TOP).log
	grep '^FAIL  reach outside the SRAM area: [0-9.]* um' $(SPARE_CASES)/stack_groups_$(TOP).log
	grep '^PASS  groups: \([0-9]*\) of \1,' $(SPARE_CASES)/stack_groups_$(TOP).log
	@echo "spare check failed on both bad inputs"

# ----------------------------------------------------------------------------
# Latency check of the bench on a copy with one more pipeline stage
# ----------------------------------------------------------------------------

# The broadcast stage of the copy takes one more register, so every sample
# leaves a cycle later. The workload run of each top must fail on it with a
# latency of 17 cycles.
LATENCY_CASES := $(CHECKS)/cases/latency

.PHONY: bench-latency-cases

bench-latency-cases:
	rm -rf $(LATENCY_CASES)
	mkdir -p $(LATENCY_CASES)
	cp -r rtl $(LATENCY_CASES)/
	patch -p1 -F 0 --no-backup-if-mismatch -d $(LATENCY_CASES) < tests/cases/latency/extra_stage.patch
	for design in design.json designs/vgm_top_w512.json; do \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	    design["bench"]["plusargs"] = ["+test=workload"]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $$design $(LATENCY_CASES) $(LATENCY_CASES)/$$(basename $$design) || exit 1; \
	done
	! BENCH_BUILD=$(LATENCY_CASES)/bench bash scripts/run_bench.sh \
	  $(LATENCY_CASES)/design.json $(LATENCY_CASES)/vgm_top_w512.json > $(LATENCY_CASES)/bench.log 2>&1
	grep -q 'ERROR latency .*latency 17 cycles' $(LATENCY_CASES)/bench/vgm_top/test_workload.log
	grep -q 'ERROR latency .*latency 17 cycles' $(LATENCY_CASES)/bench/vgm_top_w512/test_workload.log
	@echo "the workload run of both tops failed on the copy with one more stage (latency 17)"

# The sequencer of the copy takes START[8] from the table's read data, not
# from the fetched entry, which differs once the table is read between a
# fetch and its issue. The table reads of the derivative's ninth-bit runs
# must fail on it.
NINTH_CASES := $(CHECKS)/cases/ninth

.PHONY: bench-ninth-cases

bench-ninth-cases:
	rm -rf $(NINTH_CASES)
	mkdir -p $(NINTH_CASES)
	cp -r rtl $(NINTH_CASES)/
	patch -p1 -F 0 --no-backup-if-mismatch -d $(NINTH_CASES) < tests/cases/ninth/split_ninth.patch
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	  design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if "+ninth" in run or "random" in run]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  designs/vgm_top_w512.json $(NINTH_CASES) $(NINTH_CASES)/vgm_top_w512.json
	! BENCH_BUILD=$(NINTH_CASES)/bench bash scripts/run_bench.sh $(NINTH_CASES)/vgm_top_w512.json \
	  > $(NINTH_CASES)/bench.log 2>&1 || { cat $(NINTH_CASES)/bench.log; \
	  echo "the ninth-bit runs passed on the copy that splits the entry"; exit 1; }
	grep -q 'CHECK ninth_table_reads FAIL' $(NINTH_CASES)/bench/vgm_top_w512/test_playback_axi_offset_ns_0_falling_handover_ninth.log
	grep -q 'CHECK ninth_table_reads FAIL' $(NINTH_CASES)/bench/vgm_top_w512/test_swap_axi_offset_ns_0.5_falling_handover_ninth.log
	@echo "the ninth-bit runs failed on the copy that splits the entry, on the table reads during playback"

# ----------------------------------------------------------------------------
# Static ports of the flow's constraints
# ----------------------------------------------------------------------------

# The placed top on its flow constraints passes, and each bad copy of them
# must stop the check: one that leaves the static ports timed, and one that
# names a port the design does not have.
STATIC_CASES := $(BUILD)/checks/cases/static_ports

.PHONY: check-static-ports-cases

check-static-ports-cases: $(BUILD)/vgm_top/3_place.odb
	@mkdir -p $(STATIC_CASES)
	FLOW_INPUT=$< $(LAYOUT_ENV_vgm_top) FLOW_BUILD=$(STATIC_CASES) $(PNR) $(PNR_FLAGS) \
	  scripts/static_ports.tcl > $(STATIC_CASES)/flow.log 2>&1
	grep '^constraints: static ports test_mode, scan_en drive logic and are not timed' $(STATIC_CASES)/flow.log
	! FLOW_INPUT=$< $(LAYOUT_ENV_vgm_top) FLOW_BUILD=$(STATIC_CASES) FLOW_SDC=tests/cases/static_ports/timed.sdc \
	  $(PNR) $(PNR_FLAGS) scripts/static_ports.tcl > $(STATIC_CASES)/timed.log 2>&1
	grep 'constraints: paths from static port test_mode are timed' $(STATIC_CASES)/timed.log
	! FLOW_INPUT=$< $(LAYOUT_ENV_vgm_top) FLOW_BUILD=$(STATIC_CASES) FLOW_SDC=tests/cases/static_ports/unknown.sdc \
	  $(PNR) $(PNR_FLAGS) scripts/static_ports.tcl > $(STATIC_CASES)/unknown.log 2>&1
	grep 'constraints: static port scan_mode matches no port' $(STATIC_CASES)/unknown.log
	@echo "static-port check failed on both bad constraints"
