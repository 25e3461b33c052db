# ----------------------------------------------------------------------------
# scan_models.mk: top timing models in the scan modes
# ----------------------------------------------------------------------------

# Each mode named here has its views constraints in views_<mode>.sdc.
HANDOFF_SCAN_MODES  ?= shift

HANDOFF_SCAN_MODELS := $(foreach mode,$(HANDOFF_SCAN_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vgm_top_$(mode)_$(corner).lib))

.PHONY: handoff-scan-models

handoff-scan-models: $(HANDOFF_SCAN_MODELS)

# Each corner in a session of its own, with its own parasitics, as the
# functional models. $(1) mode, $(2) corner
define handoff_scan_model
$(HANDOFF)/vgm_top_$(1)_$(2).lib: $(HANDOFF_TOP)/final.odb $(call handoff_spef,vgm_top,$(2)) \
  $(HANDOFF_LIBS_vgm_top_$(2)) $(wildcard $(CHECK_CONSTRAINTS)/vgm_top/*.sdc) \
  $(SDC_HELPER_DIR)/sdc.tcl scripts/handoff/views.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@rm -f $$@
	FLOW_VIEW=$(2) FLOW_VIEWS_SDC=$(CHECK_CONSTRAINTS)/vgm_top/views_$(1).sdc HANDOFF_VIEW_NAME=vgm_top_$(1)_$(2) \
	HANDOFF_DIR=$(HANDOFF) $(call handoff_env,vgm_top) \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/vgm_top_$(1)_$(2).log scripts/handoff/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/vgm_top_$(1)_$(2).log; exit 1; }
	@test -s $$@ || { echo "handoff: no model written to $$@" >&2; exit 1; }
	@grep '^views: ' $(HANDOFF_WORK)/vgm_top_$(1)_$(2).log
endef

$(foreach mode,$(HANDOFF_SCAN_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_scan_model,$(mode),$(corner)))))

handoff-views: $(HANDOFF_SCAN_MODELS)
