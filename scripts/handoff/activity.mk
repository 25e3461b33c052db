# ----------------------------------------------------------------------------
# activity.mk: switching activity over the power-virus window
# ----------------------------------------------------------------------------

include scripts/sources.mk

HANDOFF             ?= $(BUILD)/handoff
HANDOFF_WORK        ?= $(BUILD)/handoff_work

ACTIVITY_SIM        ?= tools/activity_sim.sh
ACTIVITY_THREADS    ?= 4
ACTIVITY_TIMEOUT    ?= 3600
ACTIVITY_PNR_FLAGS  ?= $(subst -threads $(THREADS),-threads $(ACTIVITY_THREADS),$(PNR_FLAGS))
ACTIVITY_LIBS       ?= $(CELL_LIB_TYP) $(sort $(foreach top,$(TOPS),$(call top_sram_libs,$(top),typ_1p20V_25C)))

# Each top runs its bench's workload at its release grade. The partition's
# file and the summary of the 512-word top carry a tag of their own.
ACTIVITY_TAG_vgm_top      :=
ACTIVITY_TAG_vgm_top_w512 := _w512
activity_plusargs    = +test=workload +period_ns=$(PERIOD_$(call release_grade,$(1))) +window_only

# Named as the other hand-off inputs, so that make never reaches into the
# layout rules
ACTIVITY_FROM       := $(HANDOFF_FROM)

# $(1) top
activity_work        = $(HANDOFF_WORK)/activity$(ACTIVITY_TAG_$(1))
activity_outputs     = $(HANDOFF)/$(1)_virus.saif $(HANDOFF)/vgm_part_virus$(ACTIVITY_TAG_$(1)).saif \
                       $(HANDOFF)/virus_activity$(ACTIVITY_TAG_$(1)).txt
activity_run         = SIM=$(SIM) SIM_THREADS=$(ACTIVITY_THREADS) python3 scripts/handoff/activity.py \
                       --top $(1) --design $(CHECK_SOURCE)/$(DESIGN_$(1)) --tag "$(ACTIVITY_TAG_$(1))" \
                       --build $(ACTIVITY_FROM) --source $(CHECK_SOURCE) \
                       --sim $(ACTIVITY_SIM) --pnr "$(PNR) $(ACTIVITY_PNR_FLAGS)" \
                       --libs $(ACTIVITY_LIBS) --timeout $(ACTIVITY_TIMEOUT)

ACTIVITY_OUTPUTS    := $(foreach top,$(TOPS),$(call activity_outputs,$(top)))
ACTIVITY_BENCH      := $(wildcard $(CHECK_SOURCE)/rtl/vgm_pkg.sv $(CHECK_SOURCE)/tb/*.sv) \
                       $(CHECK_CASES)/workload.prog $(CHECK_CASES)/workload.exp

.PHONY: handoff-activity handoff-activity-cases

# ----------------------------------------------------------------------------
# Activity files
# ----------------------------------------------------------------------------

handoff-activity: $(ACTIVITY_OUTPUTS)

# $(1) top
define activity_rules
$(call activity_outputs,$(1)) &: $(ACTIVITY_FROM)/$(1)/final.v $(ACTIVITY_FROM)/$(1)/final.odb \
  $(ACTIVITY_FROM)/vgm_part/final.v $(ACTIVITY_FROM)/vgm_part/final.odb \
  $(ACTIVITY_FROM)/vgm_part/views/vgm_part_typ.lib $(CHECK_SOURCE)/$(DESIGN_$(1)) $(ACTIVITY_BENCH) \
  scripts/handoff/activity.py scripts/handoff/activity_match.tcl $(ACTIVITY_SIM)
	@mkdir -p $(HANDOFF) $(call activity_work,$(1))
	$(call activity_run,$(1)) --plusargs "$(call activity_plusargs,$(1))" --out $(HANDOFF) \
	  --work $(call activity_work,$(1))
	@cat $(HANDOFF)/virus_activity$(ACTIVITY_TAG_$(1)).txt
endef

$(foreach top,$(TOPS),$(eval $(call activity_rules,$(top))))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A case passes only when the run exits non-zero with the failure that its
# input must cause. The last one edits the SAIF of the run above, and the
# cases on a given SAIF take that run's window. They run on TOP, with the
# inputs of its tag where the names or the cases differ.
ACTIVITY_WORK        = $(call activity_work,$(TOP))
ACTIVITY_CASES       = $(HANDOFF_WORK)/activity_cases$(ACTIVITY_TAG_$(TOP))
ACTIVITY             = $(call activity_run,$(TOP))
ACTIVITY_WINDOW      = $$(awk '/^FIGURE virus_(start|end)_ns/ {print $$3}' $(ACTIVITY_WORK)/window.log | paste -sd,)

handoff-activity-cases: check-top-name $(HANDOFF)/virus_activity$(ACTIVITY_TAG_$(TOP)).txt
	@rm -rf $(ACTIVITY_CASES)
	@mkdir -p $(ACTIVITY_CASES)
	! $(ACTIVITY) --part-netlist $(ACTIVITY_CASES)/absent/vgm_part.v --out $(ACTIVITY_CASES)/absent \
	  --work $(ACTIVITY_CASES)/absent/work > $(ACTIVITY_CASES)/absent.log
	grep '^FAIL inputs: missing .*/absent/vgm_part.v' $(ACTIVITY_CASES)/absent.log
	! $(ACTIVITY) --plusargs "$$(cat $(CHECK_CASES)/activity/no_window$(ACTIVITY_TAG_$(TOP)).plusargs)" \
	  --out $(ACTIVITY_CASES)/no_window --work $(ACTIVITY_CASES)/no_window/work > $(ACTIVITY_CASES)/no_window.log
	grep '^PASS window run: exit 0, BENCH PASS' $(ACTIVITY_CASES)/no_window.log
	grep '^FAIL window: never opened' $(ACTIVITY_CASES)/no_window.log
	! $(ACTIVITY) --plusargs "$$(cat $(CHECK_CASES)/activity/watchdog$(ACTIVITY_TAG_$(TOP)).plusargs)" \
	  --out $(ACTIVITY_CASES)/watchdog --work $(ACTIVITY_CASES)/watchdog/work > $(ACTIVITY_CASES)/watchdog.log
	grep '^FAIL window run: exit [1-9].*watchdog' $(ACTIVITY_CASES)/watchdog.log
	! $(ACTIVITY) --raw-saif $(CHECK_CASES)/activity/no_nets$(ACTIVITY_TAG_$(TOP)).saif --window "$(ACTIVITY_WINDOW)" \
	  --period-ns $(PERIOD_$(call release_grade,$(TOP))) \
	  --out $(ACTIVITY_CASES)/no_nets --work $(ACTIVITY_CASES)/no_nets/work > $(ACTIVITY_CASES)/no_nets.log
	grep '^FAIL SAIF: 0 nets' $(ACTIVITY_CASES)/no_nets.log
	python3 $(CHECK_CASES)/activity/literal_escape.py $(ACTIVITY_WORK)/raw.saif $(ACTIVITY_CASES)/literal_escape.saif \
	  --instance $(PREFIX_$(TOP))u_part0
	! $(ACTIVITY) --raw-saif $(ACTIVITY_CASES)/literal_escape.saif --window "$(ACTIVITY_WINDOW)" \
	  --period-ns $(PERIOD_$(call release_grade,$(TOP))) \
	  --out $(ACTIVITY_CASES)/literal_escape --work $(ACTIVITY_CASES)/literal_escape/work \
	  > $(ACTIVITY_CASES)/literal_escape.log
	grep '^FAIL netlist pins found in the SAIF: .*first missing $(PREFIX_$(TOP))u_part0/' $(ACTIVITY_CASES)/literal_escape.log
	grep '^FAIL layout match vgm_part: [0-9]* pins annotated, [1-9][0-9]* not' $(ACTIVITY_CASES)/literal_escape.log
	@echo "activity run failed on every bad input"
