# ----------------------------------------------------------------------------
# activity.mk: switching activity over the power-virus window
# ----------------------------------------------------------------------------

include scripts/sources.mk

HANDOFF             ?= $(BUILD)/handoff
HANDOFF_WORK        ?= $(BUILD)/handoff_work

ACTIVITY_SIM        ?= tools/activity_sim.sh
ACTIVITY_THREADS    ?= 4
ACTIVITY_TIMEOUT    ?= 3600
ACTIVITY_PLUSARGS   ?= +test=workload +period_ns=6.666 +window_only
ACTIVITY_PNR_FLAGS  ?= $(subst -threads $(THREADS),-threads $(ACTIVITY_THREADS),$(PNR_FLAGS))
ACTIVITY_LIBS       ?= $(CELL_LIB_TYP) $(SRAM_LIBS_TYP)
ACTIVITY_WORK       := $(HANDOFF_WORK)/activity
ACTIVITY_CASES      := $(HANDOFF_WORK)/activity_cases

# Named as the other hand-off inputs, so that make never reaches into the
# layout rules
ACTIVITY_FROM       := $(HANDOFF_FROM)
ACTIVITY_INPUTS     := $(ACTIVITY_FROM)/vgm_top/final.v $(ACTIVITY_FROM)/vgm_part/final.v \
                       $(ACTIVITY_FROM)/vgm_top/final.odb $(ACTIVITY_FROM)/vgm_part/final.odb \
                       $(ACTIVITY_FROM)/vgm_part/views/vgm_part_typ.lib

ACTIVITY_OUTPUTS    := $(HANDOFF)/vgm_top_virus.saif $(HANDOFF)/vgm_part_virus.saif \
                       $(HANDOFF)/virus_activity.txt

ACTIVITY            := SIM=$(SIM) SIM_THREADS=$(ACTIVITY_THREADS) python3 scripts/handoff/activity.py \
                       --build $(ACTIVITY_FROM) --source $(CHECK_SOURCE) \
                       --sim $(ACTIVITY_SIM) --pnr "$(PNR) $(ACTIVITY_PNR_FLAGS)" \
                       --libs $(ACTIVITY_LIBS) --timeout $(ACTIVITY_TIMEOUT)

.PHONY: handoff-activity handoff-activity-cases

# ----------------------------------------------------------------------------
# Activity files
# ----------------------------------------------------------------------------

handoff-activity: $(ACTIVITY_OUTPUTS)

ACTIVITY_BENCH      := $(addprefix $(CHECK_SOURCE)/,rtl/vgm_pkg.sv tb/vgm_tb.sv tb/vgm_tb_pkg.sv \
                       tb/vgm_tb_axi_monitor.sv) $(CHECK_CASES)/workload.prog $(CHECK_CASES)/workload.exp

$(ACTIVITY_OUTPUTS) &: $(ACTIVITY_INPUTS) $(ACTIVITY_BENCH) \
  scripts/handoff/activity.py scripts/handoff/activity_match.tcl $(ACTIVITY_SIM)
	@mkdir -p $(HANDOFF) $(ACTIVITY_WORK)
	$(ACTIVITY) --plusargs "$(ACTIVITY_PLUSARGS)" --out $(HANDOFF) --work $(ACTIVITY_WORK)
	@cat $(HANDOFF)/virus_activity.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A case passes only when the run exits non-zero with the failure that its
# input must cause. The last one edits the SAIF of the run above, and the
# cases on a given SAIF take that run's window.
ACTIVITY_WINDOW      = $$(awk '/^FIGURE virus_(start|end)_ns/ {print $$3}' $(ACTIVITY_WORK)/window.log | paste -sd,)

handoff-activity-cases: $(HANDOFF)/virus_activity.txt
	@rm -rf $(ACTIVITY_CASES)
	@mkdir -p $(ACTIVITY_CASES)
	! $(ACTIVITY) --part-netlist $(ACTIVITY_CASES)/absent/vgm_part.v --out $(ACTIVITY_CASES)/absent \
	  --work $(ACTIVITY_CASES)/absent/work > $(ACTIVITY_CASES)/absent.log
	grep '^FAIL inputs: missing .*/absent/vgm_part.v' $(ACTIVITY_CASES)/absent.log
	! $(ACTIVITY) --plusargs "$$(cat $(CHECK_CASES)/activity/no_window.plusargs)" \
	  --out $(ACTIVITY_CASES)/no_window --work $(ACTIVITY_CASES)/no_window/work > $(ACTIVITY_CASES)/no_window.log
	grep '^PASS window run: exit 0, BENCH PASS' $(ACTIVITY_CASES)/no_window.log
	grep '^FAIL window: never opened' $(ACTIVITY_CASES)/no_window.log
	! $(ACTIVITY) --plusargs "$$(cat $(CHECK_CASES)/activity/watchdog.plusargs)" \
	  --out $(ACTIVITY_CASES)/watchdog --work $(ACTIVITY_CASES)/watchdog/work > $(ACTIVITY_CASES)/watchdog.log
	grep '^FAIL window run: exit [1-9].*watchdog' $(ACTIVITY_CASES)/watchdog.log
	! $(ACTIVITY) --raw-saif $(CHECK_CASES)/activity/no_nets.saif --window "$(ACTIVITY_WINDOW)" \
	  --out $(ACTIVITY_CASES)/no_nets --work $(ACTIVITY_CASES)/no_nets/work > $(ACTIVITY_CASES)/no_nets.log
	grep '^FAIL SAIF: 0 nets' $(ACTIVITY_CASES)/no_nets.log
	python3 $(CHECK_CASES)/activity/literal_escape.py $(ACTIVITY_WORK)/raw.saif $(ACTIVITY_CASES)/literal_escape.saif
	! $(ACTIVITY) --raw-saif $(ACTIVITY_CASES)/literal_escape.saif --window "$(ACTIVITY_WINDOW)" \
	  --out $(ACTIVITY_CASES)/literal_escape --work $(ACTIVITY_CASES)/literal_escape/work \
	  > $(ACTIVITY_CASES)/literal_escape.log
	grep '^FAIL netlist pins found in the SAIF: .*first missing u_part0/' $(ACTIVITY_CASES)/literal_escape.log
	grep '^FAIL layout match vgm_part: [0-9]* pins annotated, [1-9][0-9]* not' $(ACTIVITY_CASES)/literal_escape.log
	@echo "activity run failed on every bad input"
