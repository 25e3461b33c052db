# ----------------------------------------------------------------------------
# timing_correlation.mk: the flow's timing of a routed level against sign-off
# ----------------------------------------------------------------------------

# The level's routed database is timed as the flow's finish stage times it,
# and each endpoint's slack is set beside sign-off's of the same layout and
# grade. Differences beyond 0.1 ns fail unless a written explanation of the
# level accepts them.
LEVEL                   ?= vgm_part
GRADE                   ?= 150
CORRELATION_DB          ?= $(BUILD)/$(LEVEL)/final.odb
CORRELATION_SIGNOFF     ?= $(call signoff_out,$(LEVEL),$(GRADE))
CORRELATION_DIFFERENCES ?= flow/$(LEVEL)/timing_differences.txt
CORRELATION_OUT         ?= $(BUILD)/correlation/$(LEVEL)_$(GRADE)
CORRELATION_COUNT       ?= 20
CORRELATION_SCRIPT      ?= scripts/timing_correlation.tcl

# A layout of an earlier release must be timed with the flow constraints it
# was built with, given here, because those of the checkout may have changed
# since.
CORRELATION_SDC         ?= $(SDC_$(LEVEL))

CORRELATION_ENV = $(LATE_ENV_$(LEVEL)) FLOW_BUILD=$(CORRELATION_OUT) FLOW_SDC=$(CORRELATION_SDC) \
  CORRELATION_DB=$(CORRELATION_DB) CORRELATION_OUT=$(CORRELATION_OUT) \
  CORRELATION_COUNT=$(CORRELATION_COUNT) CORRELATION_ENDS=$(CORRELATION_OUT)/ends.txt \
  CORRELATION_GRADE=$(GRADE)

.PHONY: timing-correlation timing-correlation-cases

timing-correlation:
	@$(if $(LATE_ENV_$(LEVEL)),true,echo "FAIL timing correlation: no level '$(LEVEL)'"; exit 1)
	@$(if $(and $(filter 1,$(words $(GRADE))),$(filter $(GRADE),$(GRADES_$(LEVEL)))),true, \
	  echo "FAIL timing correlation: $(LEVEL) has no grade '$(GRADE)', only $(GRADES_$(LEVEL))"; exit 1)
	@mkdir -p $(CORRELATION_OUT)
	@rm -f $(CORRELATION_OUT)/ends.txt $(CORRELATION_OUT)/flow_*.tsv $(CORRELATION_OUT)/references.tsv \
	  $(CORRELATION_OUT)/applied.sdc $(CORRELATION_OUT)/report.txt
	@python3 scripts/timing_correlation.py ends $(CORRELATION_SIGNOFF) --count $(CORRELATION_COUNT) \
	  > $(CORRELATION_OUT)/ends.txt || { cat $(CORRELATION_OUT)/ends.txt; exit 1; }
	@$(CORRELATION_ENV) $(PNR) $(PNR_FLAGS) -log $(CORRELATION_OUT)/timing.log \
	  $(CORRELATION_SCRIPT) > /dev/null \
	  || { grep '^FAIL' $(CORRELATION_OUT)/timing.log || tail -5 $(CORRELATION_OUT)/timing.log; exit 1; }
	@python3 scripts/timing_correlation.py check $(LEVEL) $(GRADE) --database $(CORRELATION_DB) \
	  --signoff $(CORRELATION_SIGNOFF) --constraints $(CORRELATION_SDC) \
	  --differences $(CORRELATION_DIFFERENCES) --folder $(CORRELATION_OUT) --count $(CORRELATION_COUNT) \
	  > $(CORRELATION_OUT)/report.txt || { cat $(CORRELATION_OUT)/report.txt; exit 1; }
	@cat $(CORRELATION_OUT)/report.txt

# Bad inputs: a sign-off report cut short and a database that is not there
# must stop the comparison before a table is printed, a copy of sign-off's
# reports with the worst setup slack at slow made 0.3 ns worse must fail the
# worst-slack check, and a copy of the partition's explanations whose start
# pattern names only the flow's start must fail the items it explained,
# whose paths start elsewhere in sign-off.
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
	python3 tests/cases/timing_correlation/move_slack.py $(CORRELATION_SIGNOFF) $(CORRELATION_CASES)/moved/signoff
	! $(MAKE) --no-print-directory timing-correlation CORRELATION_SIGNOFF=$(CORRELATION_CASES)/moved/signoff \
	  CORRELATION_OUT=$(CORRELATION_CASES)/moved > $(CORRELATION_CASES)/moved.log 2>&1
	grep '^  FAIL  *slow  *setup  *worst  ' $(CORRELATION_CASES)/moved.log
	grep '^FAIL timing correlation of .*, [1-9][0-9]* FAIL of ' $(CORRELATION_CASES)/moved.log
	sed 's/^\(slow  *setup  *\)u_dot_product.gate_value\*/\1u_dot_product.gate_value[1]*/' \
	  flow/vgm_part/timing_differences.txt > $(CORRELATION_CASES)/start_differences.txt
	! grep -q 'gate_value\*' $(CORRELATION_CASES)/start_differences.txt
	! $(MAKE) --no-print-directory timing-correlation LEVEL=vgm_part GRADE=150 \
	  CORRELATION_DIFFERENCES=$(CORRELATION_CASES)/start_differences.txt \
	  CORRELATION_OUT=$(CORRELATION_CASES)/start > $(CORRELATION_CASES)/start.log 2>&1
	grep '^  FAIL  *slow  *setup  *flow [0-9]*  *u_fir.product\[0\]' $(CORRELATION_CASES)/start.log
	grep '^FAIL timing correlation of vgm_part .*, [1-9][0-9]* FAIL of ' $(CORRELATION_CASES)/start.log
	@echo "timing correlation failed on all four bad inputs"
