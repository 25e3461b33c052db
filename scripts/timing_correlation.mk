# ----------------------------------------------------------------------------
# timing_correlation.mk: the flow's timing of a routed level against sign-off
# ----------------------------------------------------------------------------

# The level's routed database is timed as the flow's finish stage times it,
# and each endpoint's slack is set beside sign-off's of the same layout. The
# sign-off folder must be that of the database's own layout and grade.
LEVEL               ?= vgm_part
GRADE               ?= 150
CORRELATION_DB      ?= $(BUILD)/$(LEVEL)/final.odb
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)$(if $(filter-out 150,$(GRADE)),_$(GRADE))
CORRELATION_OUT     ?= $(BUILD)/correlation/$(LEVEL)
CORRELATION_COUNT   ?= 20
CORRELATION_SCRIPT  ?= scripts/timing_correlation.tcl

CORRELATION_ENV = $(LATE_ENV_$(LEVEL)) FLOW_BUILD=$(CORRELATION_OUT) \
  CORRELATION_DB=$(CORRELATION_DB) CORRELATION_OUT=$(CORRELATION_OUT) \
  CORRELATION_COUNT=$(CORRELATION_COUNT) CORRELATION_ENDS=$(CORRELATION_OUT)/ends.txt \
  CORRELATION_GRADE=$(GRADE)

.PHONY: timing-correlation timing-correlation-cases

timing-correlation:
	@$(if $(LATE_ENV_$(LEVEL)),true,echo "FAIL timing correlation: no level '$(LEVEL)'"; exit 1)
	@mkdir -p $(CORRELATION_OUT)
	@rm -f $(CORRELATION_OUT)/ends.txt $(CORRELATION_OUT)/flow_*.tsv $(CORRELATION_OUT)/table.txt
	@python3 scripts/timing_correlation.py ends $(CORRELATION_SIGNOFF) --count $(CORRELATION_COUNT) \
	  > $(CORRELATION_OUT)/ends.txt || { cat $(CORRELATION_OUT)/ends.txt; exit 1; }
	@$(CORRELATION_ENV) $(PNR) $(PNR_FLAGS) -log $(CORRELATION_OUT)/timing.log \
	  $(CORRELATION_SCRIPT) > /dev/null \
	  || { grep '^FAIL' $(CORRELATION_OUT)/timing.log || tail -5 $(CORRELATION_OUT)/timing.log; exit 1; }
	@python3 scripts/timing_correlation.py table $(LEVEL) $(CORRELATION_DB) $(CORRELATION_SIGNOFF) \
	  $(CORRELATION_OUT) --count $(CORRELATION_COUNT) > $(CORRELATION_OUT)/table.txt \
	  || { cat $(CORRELATION_OUT)/table.txt; exit 1; }
	@cat $(CORRELATION_OUT)/table.txt

# Bad inputs: a sign-off report cut short, and a database that is not there.
# Each must stop the comparison before a table is printed.
CORRELATION_CASES ?= $(BUILD)/correlation/cases

timing-correlation-cases:
	rm -rf $(CORRELATION_CASES)
	mkdir -p $(CORRELATION_CASES)
	python3 tests/cases/timing_correlation/cut_report.py $(CORRELATION_SIGNOFF) $(CORRELATION_CASES)/cut/signoff
	! $(MAKE) --no-print-directory timing-correlation CORRELATION_SIGNOFF=$(CORRELATION_CASES)/cut/signoff \
	  CORRELATION_OUT=$(CORRELATION_CASES)/cut > $(CORRELATION_CASES)/cut.log 2>&1
	grep '^FAIL timing correlation: .*/func/slow_1p08V_125C/sta.tsv is cut short$$' $(CORRELATION_CASES)/cut.log
	! $(MAKE) --no-print-directory timing-correlation CORRELATION_DB=$(CORRELATION_CASES)/missing/final.odb \
	  CORRELATION_OUT=$(CORRELATION_CASES)/missing > $(CORRELATION_CASES)/missing.log 2>&1
	grep '^FAIL timing correlation: cannot read .*/missing/final.odb$$' $(CORRELATION_CASES)/missing.log
	@echo "timing correlation failed on both bad inputs"
