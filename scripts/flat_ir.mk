# ----------------------------------------------------------------------------
# flat_ir.mk: flat static IR drop of a top from its supply taps
# ----------------------------------------------------------------------------

include scripts/sources.mk

# Each top is solved with its own taps and the virus power of the sign-off
# runs of its release grade, its own and the partition's. The report reads
# the core period that each power run used and fails on any other.
FLAT_IR_GRADE       = $(call release_grade,$(TOP))
FLAT_IR_TOP_DEF    ?= $(BUILD)/$(TOP)/final.def
FLAT_IR_PART_DEF   ?= $(BUILD)/vgm_part/final.def
FLAT_IR_CONFIG     ?= $(call signoff_config,$(TOP),$(FLAT_IR_GRADE))
FLAT_IR_LIBERTY    ?= $(CELL_LIB_TYP)
FLAT_IR_OUT        ?= $(call top_results,flat)/ir
FLAT_IR_TOP_POWER  ?= $(call signoff_out,$(TOP),$(FLAT_IR_GRADE))/power/instances.tsv
FLAT_IR_PART_POWER ?= $(call signoff_out,vgm_part,$(FLAT_IR_GRADE))/power/instances.tsv
FLAT_IR_CLOCK      ?= clk_core
FLAT_IR_PERIOD_NS  ?= $(PERIOD_$(FLAT_IR_GRADE))

# Limit and margin of the specification, section 8
FLAT_IR_FACTOR     ?= 1.25
FLAT_IR_LIMIT_PCT  ?= 2.0

# The power reports may trail the layout by a few late edits.
FLAT_IR_UNMATCHED  ?= 100

# Side of each tap square, pitch of the probes on the partition pins (um)
FLAT_IR_TAP_UM     ?= 10
FLAT_IR_PROBE_UM   ?= 20

FLAT_IR_PYTHON     ?= python3

# Both rails are solved at once, so twice this many threads are used.
FLAT_IR_THREADS    ?= 2
FLAT_IR_PNR_FLAGS  ?= $(subst -threads $(THREADS),-threads $(FLAT_IR_THREADS),$(PNR_FLAGS))

# The partition's SRAMs and the top's
FLAT_IR_LEFS        = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(filter-out $(SRAM_LEFS),$(call top_sram_lefs,$(TOP)))

FLAT_IR_CASES       = $(FLAT_IR_OUT)/cases
FLAT_IR_COPY        = $(PREFIX_$(TOP))u_part0

# The partition's power of the other grade, a bad input
FLAT_IR_WRONG_GRADE = $(firstword $(filter-out $(FLAT_IR_GRADE),$(GRADES_vgm_part)))
FLAT_IR_WRONG_PART_POWER ?= $(call signoff_out,vgm_part,$(FLAT_IR_WRONG_GRADE))/power/instances.tsv

.PHONY: flat-ir flat-ir-cases

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# $(1) is the folder, $(2) the top DEF, $(3) the partition DEF, $(4) and $(5)
# the top and partition power if not the sign-off runs
define flat_ir_merge
	@mkdir -p $(1)
	@rm -f $(1)/*.voltage.csv $(1)/*.errors $(1)/*.log $(1)/*.time $(1)/summary.txt
	$(FLAT_IR_PYTHON) scripts/flat_ir/merge_def.py --top $(2) --part $(3) \
	  --top-power $(or $(4),$(FLAT_IR_TOP_POWER)) --part-power $(or $(5),$(FLAT_IR_PART_POWER)) \
	  --config $(FLAT_IR_CONFIG) --liberty $(FLAT_IR_LIBERTY) --factor $(FLAT_IR_FACTOR) \
	  --clock $(FLAT_IR_CLOCK) --probe-pitch $(FLAT_IR_PROBE_UM) --out $(1)
endef

# $(1) is the folder. A failed solve leaves no done line in its log, which
# the report counts as a failure.
define flat_ir_solve
	for rail in $$(awk -F'\t' '$$1 == "rails" {print $$2}' $(1)/merge.txt); do \
	  FLAT_IR_DIR=$(1) FLAT_IR_NET=$$rail FLAT_IR_THREADS=$(FLAT_IR_THREADS) \
	  FLAT_IR_TAP_UM=$(FLAT_IR_TAP_UM) FLAT_IR_LEFS="$(FLAT_IR_LEFS)" \
	  /usr/bin/time -v -o $(1)/$$rail.time \
	  $(PNR) $(FLAT_IR_PNR_FLAGS) -log $(1)/$$rail.log scripts/flat_ir/solve.tcl > /dev/null 2>&1 & \
	done; wait
endef

FLAT_IR_REPORT = $(FLAT_IR_PYTHON) scripts/flat_ir/report.py --limit-pct $(FLAT_IR_LIMIT_PCT) \
                 --unmatched-limit $(FLAT_IR_UNMATCHED) --period-ns $(FLAT_IR_PERIOD_NS)

# ----------------------------------------------------------------------------
# Flat solve of the current layouts
# ----------------------------------------------------------------------------

flat-ir: check-top-name
	$(call flat_ir_merge,$(FLAT_IR_OUT),$(FLAT_IR_TOP_DEF),$(FLAT_IR_PART_DEF))
	$(call flat_ir_solve,$(FLAT_IR_OUT))
	$(FLAT_IR_REPORT) --dir $(FLAT_IR_OUT) --out $(FLAT_IR_OUT)/summary.txt

# ----------------------------------------------------------------------------
# The check on its bad input
# ----------------------------------------------------------------------------

# Most straps of one copy's partition supply pins are cut from the flat DEF,
# which leaves parts of that copy's grid unfed. Then that copy draws 20 times
# its power, which must exceed the drop limit. Last, the partition's power of
# the other grade must fail for the top's grade.
flat-ir-cases: check-top-name
	$(call flat_ir_merge,$(FLAT_IR_CASES)/cut_straps,$(FLAT_IR_TOP_DEF),$(FLAT_IR_PART_DEF))
	$(FLAT_IR_PYTHON) $(CHECK_CASES)/flat_ir/cut_straps.py $(FLAT_IR_CASES)/cut_straps --copy $(FLAT_IR_COPY) --keep 1
	$(call flat_ir_solve,$(FLAT_IR_CASES)/cut_straps)
	! $(FLAT_IR_REPORT) --dir $(FLAT_IR_CASES)/cut_straps --out $(FLAT_IR_CASES)/cut_straps/summary.txt \
	  > $(FLAT_IR_CASES)/cut_straps.log
	grep '^FAIL VDD partition pins' $(FLAT_IR_CASES)/cut_straps.log
	grep '^FAIL VDD solve: did not finish' $(FLAT_IR_CASES)/cut_straps.log
	$(call flat_ir_merge,$(FLAT_IR_CASES)/hot_copy,$(FLAT_IR_TOP_DEF),$(FLAT_IR_PART_DEF))
	$(FLAT_IR_PYTHON) $(CHECK_CASES)/flat_ir/hot_copy.py $(FLAT_IR_CASES)/hot_copy --copy $(FLAT_IR_COPY) --scale 20
	$(call flat_ir_solve,$(FLAT_IR_CASES)/hot_copy)
	! $(FLAT_IR_REPORT) --dir $(FLAT_IR_CASES)/hot_copy --out $(FLAT_IR_CASES)/hot_copy/summary.txt \
	  > $(FLAT_IR_CASES)/hot_copy.log
	grep '^FAIL VDD drop' $(FLAT_IR_CASES)/hot_copy.log
	grep '^PASS VDD solve: finished' $(FLAT_IR_CASES)/hot_copy.log
	$(call flat_ir_merge,$(FLAT_IR_CASES)/wrong_grade,$(FLAT_IR_TOP_DEF),$(FLAT_IR_PART_DEF),,$(FLAT_IR_WRONG_PART_POWER))
	$(call flat_ir_solve,$(FLAT_IR_CASES)/wrong_grade)
	! $(FLAT_IR_REPORT) --dir $(FLAT_IR_CASES)/wrong_grade --out $(FLAT_IR_CASES)/wrong_grade/summary.txt \
	  > $(FLAT_IR_CASES)/wrong_grade.log
	grep '^FAIL power grade: $(FLAT_IR_CLOCK) $(FLAT_IR_PERIOD_NS) ns in the top.s power run, $(PERIOD_$(FLAT_IR_WRONG_GRADE)) ns in the partition.s' \
	  $(FLAT_IR_CASES)/wrong_grade.log
	grep '^PASS VDD solve: finished' $(FLAT_IR_CASES)/wrong_grade.log
	@echo "flat IR check failed on its three bad inputs"
