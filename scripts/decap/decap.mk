# ----------------------------------------------------------------------------
# decap.mk: decap cell capacitance and its spread over the regions
# ----------------------------------------------------------------------------

DECAP_OUT      := $(BUILD)/decap
DECAP_CELLS    := sg13g2_decap_8 sg13g2_decap_4
DECAP_LEFS_vgm_part := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
DECAP_LEFS_vgm_top   = $(TOP_LEFS)

.PHONY: decap-cap decap-report decap-cap-cases

# Capacitance between the rails of each decap cell, typical corner
decap-cap: $(DECAP_OUT)/capacitance.txt

$(DECAP_OUT)/capacitance.txt: scripts/decap/decap_cap.py
	@mkdir -p $(DECAP_OUT)
	python3 scripts/decap/decap_cap.py --cells $(DECAP_CELLS) --work $(DECAP_OUT)/spice > $@.new
	@mv $@.new $@
	@cat $@

# Decap capacitance of each region beside the virus current of the level's
# 150 MHz sign-off run
decap-report: $(DECAP_OUT)/capacitance.txt
	@for level in vgm_part vgm_top; do \
	  case $$level in vgm_part) lefs="$(DECAP_LEFS_vgm_part)";; *) lefs="$(DECAP_LEFS_vgm_top)";; esac; \
	  python3 scripts/decap/decap_report.py --def $(BUILD)/$$level/final.def --lefs $$lefs \
	    --power $(BUILD)/signoff/$$level/power/instances.tsv \
	    --capacitance $$(awk '/^sg13g2_decap/ {printf "%s=%s ", $$1, $$2}' $<) \
	    > $(DECAP_OUT)/$$level.txt || exit 1; \
	  echo "$$level"; cat $(DECAP_OUT)/$$level.txt; \
	done

# A fill cell holds no capacitance, and the measurement must fail on it.
decap-cap-cases:
	@mkdir -p $(DECAP_OUT)/cases
	! python3 scripts/decap/decap_cap.py --cells sg13g2_fill_8 --work $(DECAP_OUT)/cases \
	  > $(DECAP_OUT)/cases/fill.log 2>&1
	grep '^decap_cap: sg13g2_fill_8 gives' $(DECAP_OUT)/cases/fill.log
	@echo "decap measurement failed on its bad input"
