# ----------------------------------------------------------------------------
# flat_timing.mk: flat timing and core-clock skew of both levels
# ----------------------------------------------------------------------------

include scripts/sources.mk

# ----------------------------------------------------------------------------
# Top and grade
# ----------------------------------------------------------------------------

# One layout of a top is timed at each of its grades. A grade takes the
# sign-off runs of its own configuration and the mode files that the
# configuration names. The 256-word top keeps its results where they were,
# and the 512-word top's go into a folder of their own.
GRADE               ?= $(call release_grade,$(TOP))
FLAT_GRADES          = $(GRADES_$(TOP))
FLAT_GRADE_SUFFIX    = $(if $(filter-out $(call release_grade,$(TOP)),$(GRADE)),_$(GRADE))

FLAT_CONFIG         ?= $(call signoff_config,$(TOP),$(GRADE))
FLAT_TOP_OUT        ?= $(call signoff_out,$(TOP),$(GRADE))
FLAT_PART_OUT       ?= $(call signoff_out,vgm_part,$(GRADE))
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PART_NETLIST   ?= $(FLAT_PART_OUT)/layout/final.v

# A % in a parasitics path stands for the corner.
FLAT_TOP_SPEF       ?= $(FLAT_TOP_OUT)/parasitics/%.spef
FLAT_PART_SPEF      ?= $(FLAT_PART_OUT)/parasitics/%.spef

FLAT_TIMING_DIR     ?= $(call top_results,flat)/timing$(FLAT_GRADE_SUFFIX)
FLAT_TIMING_CASES   ?= $(call top_results,flat)/timing_cases$(FLAT_GRADE_SUFFIX)
FLAT_MODES          ?= func shift capture
FLAT_CORNERS        ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_TIMING_JOBS    ?= 4
FLAT_TIMING_TIMEOUT ?= 1800
FLAT_SKEW_CLOCK     ?= clk_core
FLAT_SKEW_MODES     ?= func
FLAT_SKEW_LIMIT     ?= 0.6

# The SRAMs of the partition and of the top
FLAT_SRAMS           = $(SRAMS) $(filter-out $(SRAMS),$(SRAMS_$(TOP)))

FLAT_CELL_LIBS_slow_1p08V_125C := $(CELL_LIB_SLOW)
FLAT_CELL_LIBS_typ_1p20V_25C   := $(CELL_LIB_TYP)
FLAT_CELL_LIBS_fast_1p32V_m40C := $(CELL_LIB_FAST)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Constraints files of a mode at the grade
flat_timing_sdc = $(call config_sdc,$(FLAT_CONFIG),$(1))

# $(1) report folder, $(2) top netlist, $(3) mode, $(4) corner
flat_timing_session = FLAT_TOP=$(TOP) FLAT_MODE=$(3) FLAT_CORNER=$(4) \
  FLAT_LIBS="$(FLAT_CELL_LIBS_$(4)) $(foreach m,$(FLAT_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_$(SRAM_CORNER_$(4)).lib)" \
  FLAT_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach m,$(FLAT_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)" \
  FLAT_TOP_NETLIST=$(2) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
  FLAT_TOP_SPEF=$(subst %,$(4),$(FLAT_TOP_SPEF)) FLAT_PART_SPEF=$(subst %,$(4),$(FLAT_PART_SPEF)) \
  FLAT_SDC="$(call flat_timing_sdc,$(3))" FLAT_SDC_HELPER=$(SDC_HELPER_DIR)/sdc.tcl \
  FLAT_SKEW_CLOCK=$(FLAT_SKEW_CLOCK) FLAT_SKEW_MODES="$(FLAT_SKEW_MODES)" FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
  FLAT_THREADS=1 FLAT_REPORT=$(1)/$(3)_$(4).rpt \
  timeout $(FLAT_TIMING_TIMEOUT) $(PNR) $(PNR_FLAGS) -log $(1)/$(3)_$(4).log scripts/flat_timing.tcl > /dev/null 2>&1; \
  echo $$? > $(1)/$(3)_$(4).rc

flat_timing_names = $(foreach mode,$(1),$(foreach corner,$(2),$(mode)_$(corner)))

# Every session runs on one thread, FLAT_TIMING_JOBS at a time. A session that
# leaves no summary line in its report crashed, timed out or stopped early,
# and fails like a session with a negative slack.
# $(1) report folder, $(2) top netlist, $(3) modes, $(4) corners
define flat_timing_run
( mkdir -p $(1); \
  rm -f $(1)/summary.txt $(foreach name,$(call flat_timing_names,$(3),$(4)),$(1)/$(name).rpt $(1)/$(name).log $(1)/$(name).rc); \
  if [ -z "$(filter $(FLAT_GRADES),$(GRADE))" ] || [ "$(words $(GRADE))" != 1 ]; then \
    echo "FAIL grade '$(GRADE)': $(TOP) has grades $(FLAT_GRADES)" | tee $(1)/summary.txt; exit 1; \
  fi; \
  echo "flat timing of $(TOP) at $(GRADE) MHz: modes $(3), corners $(4), $(FLAT_TIMING_JOBS) sessions at a time, reports in $(1)"; \
  echo "netlists $(2) and $(FLAT_PART_NETLIST), constraints $(foreach mode,$(3),$(call flat_timing_sdc,$(mode)))"; \
  printf '%s\n' $(foreach mode,$(3),$(foreach corner,$(4),'$(call flat_timing_session,$(1),$(2),$(mode),$(corner))')) \
    | xargs -d '\n' -n 1 -P $(FLAT_TIMING_JOBS) sh -c; \
  failed=0; \
  for name in $(call flat_timing_names,$(3),$(4)); do \
    mode=$${name%%_*}; corner=$${name#*_}; \
    line=$$(grep '^summary ' $(1)/$$name.rpt 2>/dev/null | tail -1); \
    case "$$line" in \
      "summary $$mode $$corner "*" PASS") echo "$${line#summary }" ;; \
      "summary $$mode $$corner "*" FAIL") echo "$${line#summary }"; failed=$$((failed + 1)) ;; \
      *) echo "$$mode $$corner ended without a summary, exit $$(cat $(1)/$$name.rc 2>/dev/null), see $(1)/$$name.log FAIL"; \
         failed=$$((failed + 1)) ;; \
    esac >> $(1)/summary.txt; \
    grep -h '^FAIL ' $(1)/$$name.rpt 2>/dev/null; \
  done; \
  echo "flat timing of $(TOP) at $(GRADE) MHz: $$failed of $(words $(call flat_timing_names,$(3),$(4))) sessions failed" >> $(1)/summary.txt; \
  cat $(1)/summary.txt; \
  test $$failed -eq 0 )
endef

.PHONY: flat-timing flat-timing-cases

# One thread a session
flat-timing flat-timing-cases: THREADS = 1

flat-timing: check-top-name
	@$(call flat_timing_run,$(FLAT_TIMING_DIR),$(FLAT_TOP_NETLIST),$(FLAT_MODES),$(FLAT_CORNERS))

# ----------------------------------------------------------------------------
# The check on its bad input
# ----------------------------------------------------------------------------

# Two delay cells on the clock pin of the last partition put its registers
# behind the other partitions' and leave the new nets without parasitics.
flat-timing-cases: check-top-name
	@mkdir -p $(FLAT_TIMING_CASES)
	python3 $(CHECK_CASES)/flat_timing/clock_delay.py $(FLAT_TOP_NETLIST) \
	  $(FLAT_TIMING_CASES)/clock_delay/$(TOP).v --part $(PREFIX_$(TOP))u_part3 --pin clk_core --cells 2
	@echo "flat timing of $(FLAT_TIMING_CASES)/clock_delay/$(TOP).v, func at slow_1p08V_125C"
	@! $(call flat_timing_run,$(FLAT_TIMING_CASES)/clock_delay,$(FLAT_TIMING_CASES)/clock_delay/$(TOP).v,func,slow_1p08V_125C) \
	  > $(FLAT_TIMING_CASES)/clock_delay.log
	grep '^FAIL func slow_1p08V_125C skew .* over [0-9]* partition registers' $(FLAT_TIMING_CASES)/clock_delay.log
	grep '^FAIL func slow_1p08V_125C hold ' $(FLAT_TIMING_CASES)/clock_delay.log
	grep '^FAIL func slow_1p08V_125C annotation ' $(FLAT_TIMING_CASES)/clock_delay.log
	grep '^func slow_1p08V_125C setup_wns .* skew_partitions .* FAIL$$' $(FLAT_TIMING_CASES)/clock_delay.log
	@echo "flat timing check failed on its bad input"
