# ----------------------------------------------------------------------------
# decap.mk: decap cell capacitance and its spread over the regions
# ----------------------------------------------------------------------------

DECAP_OUT      := $(BUILD)/decap
DECAP_REPORTS   = $(call top_results,decap)
DECAP_CELLS    := sg13g2_decap_8 sg13g2_decap_4
DECAP_LEFS_vgm_part := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
$(foreach top,$(TOPS),$(eval DECAP_LEFS_$(top) = $$(call top_lefs,$(top))))

.PHONY: decap-cap decap-report decap-cap-cases

# Capacitance between the rails of each decap cell, typical corner
decap-cap: $(DECAP_OUT)/capacitance.txt

$(DECAP_OUT)/capacitance.txt: scripts/decap/decap_cap.py
	@mkdir -p $(DECAP_OUT)
	python3 scripts/decap/decap_cap.py --cells $(DECAP_CELLS) --work $(DECAP_OUT)/spice > $@.new
	@mv $@.new $@
	@cat $@

# Decap capacitance of each region of the partition and TOP beside the
# virus current of their sign-off runs at the top's release grade
DECAP_GRADE     = $(call release_grade,$(TOP))

decap-report: $(DECAP_OUT)/capacitance.txt check-top-name
	@mkdir -p $(DECAP_REPORTS)
	@$(foreach level,vgm_part $(TOP),\
	  python3 scripts/decap/decap_report.py --def $(BUILD)/$(level)/final.def --lefs $(DECAP_LEFS_$(level)) \
	    --power $(call signoff_out,$(level),$(DECAP_GRADE))/power/instances.tsv \
	    $(if $(PREFIX_$(level)),--instance-prefix $(PREFIX_$(level))) \
	    --capacitance $$(awk '/^sg13g2_decap/ {printf "%s=%s ", $$1, $$2}' $<) \
	    > $(DECAP_REPORTS)/$(level).txt || exit 1; \
	  echo "$(level)"; cat $(DECAP_REPORTS)/$(level).txt;)

# A fill cell holds no capacitance, and the measurement must fail on it.
decap-cap-cases:
	@mkdir -p $(DECAP_OUT)/cases
	! python3 scripts/decap/decap_cap.py --cells sg13g2_fill_8 --work $(DECAP_OUT)/cases \
	  > $(DECAP_OUT)/cases/fill.log 2>&1
	grep '^decap_cap: sg13g2_fill_8 gives' $(DECAP_OUT)/cases/fill.log
	@echo "decap measurement failed on its bad input"
