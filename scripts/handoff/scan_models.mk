# ----------------------------------------------------------------------------
# scan_models.mk: top timing models in the scan modes
# ----------------------------------------------------------------------------

# Each mode named here has its views constraints in views_<mode>.sdc.
HANDOFF_SCAN_MODES  ?= shift

HANDOFF_SCAN_MODELS := $(foreach top,$(TOPS),$(foreach mode,$(HANDOFF_SCAN_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(top)_$(mode)_$(corner).lib)))

.PHONY: handoff-scan-models

handoff-scan-models: $(HANDOFF_SCAN_MODELS)

# Each corner in a session of its own, with its own parasitics, as the
# functional models. $(1) top, $(2) mode, $(3) corner
define handoff_scan_model
$(HANDOFF)/$(1)_$(2)_$(3).lib: $(HANDOFF_FROM)/$(1)/final.odb $(call handoff_spef,$(1),$(3)) \
  $(HANDOFF_LIBS_$(1)_$(3)) $(call handoff_views_sdc,$(1),$(2)) \
  $(SDC_HELPER_DIR)/sdc.tcl scripts/handoff/views.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@rm -f $$@
	FLOW_VIEW=$(3) FLOW_VIEWS_SDC=$(call handoff_views_sdc,$(1),$(2)) HANDOFF_VIEW_NAME=$(1)_$(2)_$(3) \
	HANDOFF_DIR=$(HANDOFF) $(call handoff_env,$(1)) \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/$(1)_$(2)_$(3).log scripts/handoff/views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; exit 1; }
	@test -s $$@ || { echo "handoff: no model written to $$@" >&2; exit 1; }
	@grep '^views: ' $(HANDOFF_WORK)/$(1)_$(2)_$(3).log
endef

$(foreach top,$(TOPS),$(foreach mode,$(HANDOFF_SCAN_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_scan_model,$(top),$(mode),$(corner))))))

handoff-views: $(HANDOFF_SCAN_MODELS)
