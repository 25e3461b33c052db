# ----------------------------------------------------------------------------
# releases.mk: rebuild of an earlier release from its commit
# ----------------------------------------------------------------------------

RELEASE         ?= 1.2
SIGNOFF_JOBS    ?= 8

# Release commits, and the commits whose sign-off record holds their figures.
# Release 2.2's make signoff builds release 2.1's levels and then its own
# top from them, and all six runs are compared.
RELEASE_COMMIT_1.0 := b3742db
RELEASE_COMMIT_1.1 := ec5e2d8
RELEASE_COMMIT_1.2 := d57adec
RELEASE_COMMIT_2.0 := b1fe0b5
RELEASE_COMMIT_2.1 := 2f62b0b
RELEASE_COMMIT_2.2 := 01bd434
RELEASE_COMMIT_3.0 := 97c932d
RECORD_COMMIT_1.0  := 5e3da1d
RECORD_COMMIT_1.1  := 928217b
RECORD_COMMIT_1.2  := 85a2003
RECORD_COMMIT_2.0  := db04067
RECORD_COMMIT_2.1  := 8986c9b
RECORD_COMMIT_2.2  := 2ecc6d4
RECORD_COMMIT_3.0  := 6a29844
RECORD_NAMES_1.0   := vgm_part vgm_top
RECORD_NAMES_1.1   := vgm_part vgm_top
RECORD_NAMES_1.2   := vgm_part vgm_top vgm_part-eco vgm_top-eco
RECORD_NAMES_2.0   := vgm_part_150 vgm_part vgm_top_150 vgm_top
RECORD_NAMES_2.1   := vgm_part_150 vgm_part vgm_top_150 vgm_top
RECORD_NAMES_2.2   := vgm_part_150 vgm_part vgm_top_150 vgm_top vgm_top_eco_150 vgm_top_eco
RECORD_NAMES_3.0   := vgm_part_150 vgm_part vgm_top_150 vgm_top vgm_top_w512

# Steps of the release's make signoff that failed in its recorded runs. A
# rebuild must fail exactly these, and its figures are compared after them.
RELEASE_OPEN_STEPS_3.0 := spares

RELEASE_DIR     := build/releases/$(RELEASE)
RELEASE_COMMIT  := $(RELEASE_COMMIT_$(RELEASE))
RECORD_COMMIT   := $(RECORD_COMMIT_$(RELEASE))

# The old commit's make must see neither this make's flags and command-line
# variables nor the tool variables that tools.mk exports, so they are cleared.
RELEASE_ENV     := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
                   -u SYNTH -u EQUIV -u BUILD THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)

RELEASE_COMPARE := python3 scripts/release_compare.py \
                   --record $(RELEASE_DIR)/recorded.csv --names $(RECORD_NAMES_$(RELEASE)) \
                   --build $(RELEASE_DIR)/build --out $(RELEASE_DIR)/compare.txt

.PHONY: release-rebuild release-compare release-handoff release-check-name release-compare-cases

release-check-name:
	@test -n "$(RELEASE_COMMIT)" || { echo "RELEASE must be 1.0, 1.1, 1.2, 2.0, 2.1, 2.2 or 3.0, not '$(RELEASE)'"; exit 2; }

# ----------------------------------------------------------------------------
# Clone, sign-off and comparison
# ----------------------------------------------------------------------------

# The clone is linked to a build folder beside it, because the release's
# scripts write build/ by name and not through BUILD.
release-rebuild: SHELL := /bin/bash
release-rebuild: .SHELLFLAGS := -o pipefail -c
release-rebuild: release-check-name
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/build
	git clone --quiet --no-local . $(RELEASE_DIR)/src
	git -C $(RELEASE_DIR)/src checkout --quiet --detach $(RELEASE_COMMIT)
	ln -s ../build $(RELEASE_DIR)/src/build
	git show $(RECORD_COMMIT):runs/signoff.csv > $(RELEASE_DIR)/recorded.csv
	cd $(RELEASE_DIR)/src && $(RELEASE_ENV) make signoff 2>&1 | tee $(CURDIR)/$(RELEASE_DIR)/signoff.log \
	  $(if $(RELEASE_OPEN_STEPS_$(RELEASE)),|| true)
	$(if $(RELEASE_OPEN_STEPS_$(RELEASE)),python3 scripts/release_steps.py $(RELEASE_DIR)/signoff.log $(RELEASE_OPEN_STEPS_$(RELEASE)))
	$(RELEASE_COMPARE)

release-compare: release-check-name
	$(RELEASE_COMPARE)

# The views of a rebuilt release are collected by that commit's own make
# into its build folder, from release 1.2 on.
release-handoff: SHELL := /bin/bash
release-handoff: .SHELLFLAGS := -o pipefail -c
release-handoff: release-check-name
	@test -d $(RELEASE_DIR)/src -a -d $(RELEASE_DIR)/build/signoff || \
	  { echo "no rebuilt release $(RELEASE) in $(RELEASE_DIR); run make release-rebuild RELEASE=$(RELEASE) first"; exit 1; }
	cd $(RELEASE_DIR)/src && $(RELEASE_ENV) make handoff 2>&1 | tee $(CURDIR)/$(RELEASE_DIR)/handoff.log

.PHONY: handoff-2.1

handoff-2.1:
	$(MAKE) release-handoff RELEASE=2.1

# ----------------------------------------------------------------------------
# Bad-input cases
# ----------------------------------------------------------------------------

RELEASE_CASES   := build/releases/cases

# One report of the partition with its setup slack 0.2 ns below the record,
# beyond 2% of the 7.518 ns period. It is also linked into the ECO folder,
# as release 2.2's tree links it, and must be read once.
release-compare-cases:
	rm -rf $(RELEASE_CASES)
	mkdir -p $(RELEASE_CASES)/build/signoff/vgm_part $(RELEASE_CASES)/build/eco/signoff
	cp tests/cases/release_compare/report.json $(RELEASE_CASES)/build/signoff/vgm_part/
	ln -s ../../signoff/vgm_part $(RELEASE_CASES)/build/eco/signoff/vgm_part
	! python3 scripts/release_compare.py --record tests/cases/release_compare/recorded.csv \
	  --names vgm_part --build $(RELEASE_CASES)/build --out $(RELEASE_CASES)/compare.txt \
	  > $(RELEASE_CASES)/compare.log 2>&1
	grep -E '^vgm_part +setup_slack_ns +0.715697 +0.515697  DIFFERS$$' $(RELEASE_CASES)/compare.txt
	grep '15 equal, 0 within 2%, 1 differ, 0 missing' $(RELEASE_CASES)/compare.txt
	@echo "release comparison failed on the changed figure"
	! python3 scripts/release_steps.py tests/cases/release_steps/other_step.log spares > $(RELEASE_CASES)/steps.log
	grep '^release_steps: failed flat_ir, the record lists spares$$' $(RELEASE_CASES)/steps.log
	! python3 scripts/release_steps.py tests/cases/release_steps/cut_short.log spares > $(RELEASE_CASES)/cut.log
	grep 'has no summary line' $(RELEASE_CASES)/cut.log
	@echo "failed-step comparison failed on another step and on a log cut short"
