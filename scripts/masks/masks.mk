# ----------------------------------------------------------------------------
# masks.mk: mask layers changed between two top GDS files
# ----------------------------------------------------------------------------

include scripts/sources.mk

MASKS_OLD     ?= $(BUILD)/vgm_top/final.gds
MASKS_NEW     ?= $(BUILD)/eco/vgm_top/final.gds
MASKS_TOP     ?= vgm_top
MASKS_MAP     ?= $(LAYER_MAP)
MASKS_REPORT  ?= $(BUILD)/eco/masks.txt
MASKS_THREADS ?= 2
MASKS_PYTHON  ?= python3
MASKS_CASES   := $(BUILD)/checks/cases/masks

MASKS_COMPARE  = $(MASKS_PYTHON) scripts/masks/compare_masks.py --top $(MASKS_TOP) \
                 --layer-map $(MASKS_MAP) --threads $(MASKS_THREADS)
MASKS_BAD_GDS  = $(MASKS_PYTHON) $(CHECK_CASES)/masks/make_bad_gds.py

# $(1) is the exit status the comparison must give, $(2) its arguments and
# $(3) the report
define masks_expect
	@status=0; $(MASKS_COMPARE) $(2) > $(3) 2>&1 || status=$$?; cat $(3); \
	  if [ $$status -ne $(1) ]; then echo "masks: exit status $$status, expected $(1)"; exit 1; fi
endef

.PHONY: check-masks check-masks-cases

# ----------------------------------------------------------------------------
# Release against the ECO
# ----------------------------------------------------------------------------

check-masks:
	@mkdir -p $(dir $(MASKS_REPORT))
	@status=0; $(MASKS_COMPARE) $(MASKS_OLD) $(MASKS_NEW) > $(MASKS_REPORT) 2>&1 || status=$$?; \
	  cat $(MASKS_REPORT); exit $$status

# ----------------------------------------------------------------------------
# The check on its bad inputs
# ----------------------------------------------------------------------------

# The active area of one transistor of an inverter moves in every placement,
# which must fail. One Metal2 shape of the top moves, which must pass with
# Metal2 alone changed. A missing file, a missing top cell and a map line
# that cannot be read must give exit status 2.
check-masks-cases:
	@mkdir -p $(MASKS_CASES)
	$(MASKS_BAD_GDS) $(MASKS_OLD) $(MASKS_CASES)/activ_moved.gds --cell sg13g2_inv_2 --layer 1/0 --shape 2 --um 0.2
	$(call masks_expect,1,$(MASKS_OLD) $(MASKS_CASES)/activ_moved.gds,$(MASKS_CASES)/activ_moved.txt)
	grep -x 'FAIL masks: layer 1/0 changed, which is not a metal or via layer' $(MASKS_CASES)/activ_moved.txt
	grep -x 'changed layers: 1/0' $(MASKS_CASES)/activ_moved.txt
	$(MASKS_BAD_GDS) $(MASKS_OLD) $(MASKS_CASES)/metal2_moved.gds --cell $(MASKS_TOP) --layer 10/0 --um 0.2
	$(call masks_expect,0,$(MASKS_OLD) $(MASKS_CASES)/metal2_moved.gds,$(MASKS_CASES)/metal2_moved.txt)
	grep -x 'PASS masks: only metal and via layers changed (1 layers)' $(MASKS_CASES)/metal2_moved.txt
	grep -x 'changed layers: Metal2 10/0' $(MASKS_CASES)/metal2_moved.txt
	$(call masks_expect,2,$(MASKS_OLD) $(MASKS_CASES)/missing.gds,$(MASKS_CASES)/missing.txt)
	$(call masks_expect,2,$(MASKS_OLD) $(MASKS_OLD) --top no_such_cell,$(MASKS_CASES)/no_top.txt)
	{ cat $(MASKS_MAP); echo 'Metal2 NET 10'; } > $(MASKS_CASES)/short_line.map
	$(call masks_expect,2,$(MASKS_OLD) $(MASKS_OLD) --layer-map $(MASKS_CASES)/short_line.map,$(MASKS_CASES)/short_line.txt)
	@echo "mask comparison failed on its bad inputs"
