# ----------------------------------------------------------------------------
# checks.mk: scan shift and reset checks of the layout netlists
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
                   --build $(BUILD) --sim $(XRESET_SIM) --timeout $(CHECK_TIMEOUT) \
                   --design $(CHECK_DESIGN) --source $(CHECK_SOURCE)

# The newest layout netlist of a block
layout_netlist   = $(firstword $(wildcard $(BUILD)/$(1)/final.v $(BUILD)/$(1)/3_place.v))

.PHONY: check-scan check-xreset check-scan-vgm_part check-scan-vgm_top \
        check-xreset-vgm_part check-xreset-vgm_top check-scan-cases check-xreset-cases

check-scan: check-scan-vgm_part check-scan-vgm_top
check-xreset: check-xreset-vgm_part check-xreset-vgm_top

# ----------------------------------------------------------------------------
# Checks on the current netlists
# ----------------------------------------------------------------------------

# The netlists are not prerequisites: each check runs on what the flow has
# left and fails when a netlist is missing.
check-scan-vgm_part:
	$(SCAN_SHIFT) --level vgm_part

check-scan-vgm_top:
	$(SCAN_SHIFT) --level vgm_top

check-xreset-vgm_part:
	$(XRESET) --level vgm_part

check-xreset-vgm_top:
	$(XRESET) --level vgm_top

# ----------------------------------------------------------------------------
# Each check on its bad inputs
# ----------------------------------------------------------------------------

# A case passes only when the check exits non-zero and prints the failure
# that the edit must cause, with the simulation finished.
check-scan-cases:
	@mkdir -p $(CHECKS)/cases
	python3 $(CHECK_CASES)/scan_shift/skip_flop.py "$(call layout_netlist,vgm_part)" \
	  $(CHECKS)/cases/skip_flop/vgm_part.v --chain 0 --position 200
	! $(SCAN_SHIFT) --level vgm_part --part-netlist $(CHECKS)/cases/skip_flop/vgm_part.v \
	  --out $(CHECKS)/cases/skip_flop > $(CHECKS)/cases/skip_flop.log
	grep '^FAIL chain 0 traced' $(CHECKS)/cases/skip_flop.log
	grep '^FAIL chain 0 clk_core length [0-9]*: first known bit after' $(CHECKS)/cases/skip_flop.log
	grep '^PASS simulation finished' $(CHECKS)/cases/skip_flop.log
	python3 $(CHECK_CASES)/scan_shift/reset_from_chain.py "$(call layout_netlist,vgm_top)" \
	  $(CHECKS)/cases/reset_from_chain/vgm_top.v --part u_part0 --chain 16 --position 300
	! $(SCAN_SHIFT) --level vgm_top --netlist $(CHECKS)/cases/reset_from_chain/vgm_top.v \
	  --out $(CHECKS)/cases/reset_from_chain > $(CHECKS)/cases/reset_from_chain.log
	grep '^FAIL partition 0 reset high' $(CHECKS)/cases/reset_from_chain.log
	grep '^PASS simulation finished' $(CHECKS)/cases/reset_from_chain.log
	@echo "scan shift check failed on both bad inputs"

check-xreset-cases:
	@mkdir -p $(CHECKS)/cases
	python3 $(CHECK_CASES)/reset_xcheck/unreset_flop.py "$(call layout_netlist,vgm_part)" \
	  $(CHECKS)/cases/unreset_flop/vgm_part.v --port out_valid
	! $(XRESET) --level vgm_part --views netlist --part-netlist $(CHECKS)/cases/unreset_flop/vgm_part.v \
	  --out $(CHECKS)/cases/unreset_flop > $(CHECKS)/cases/unreset_flop.log
	grep '^FAIL netlist out_valid known' $(CHECKS)/cases/unreset_flop.log
	grep '^PASS netlist simulation finished' $(CHECKS)/cases/unreset_flop.log
	@echo "reset check failed on its bad input"
