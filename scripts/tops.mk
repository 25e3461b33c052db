# ----------------------------------------------------------------------------
# tops.mk: both tops, their grades and sign-off runs
# ----------------------------------------------------------------------------

# The own checks of a top take TOP, and the grade GRADE where one applies.
TOPS                    := vgm_top vgm_top_w512
TOP                     ?= vgm_top

# ----------------------------------------------------------------------------
# Grades and sign-off runs
# ----------------------------------------------------------------------------

# The first grade of a top is its release grade, whose sign-off run carries
# the release bars and whose virus power the IR checks take.
GRADES_vgm_part         := 150 133
GRADES_vgm_top          := 150 133
GRADES_vgm_top_w512     := 133

# Configuration and output folder of each level's sign-off at each grade
SIGNOFF_CONFIG_vgm_part_150     := signoff/vgm_part_150.toml
SIGNOFF_CONFIG_vgm_part_133     := signoff/vgm_part.toml
SIGNOFF_CONFIG_vgm_top_150      := signoff/vgm_top_150.toml
SIGNOFF_CONFIG_vgm_top_133      := signoff/vgm_top.toml
SIGNOFF_CONFIG_vgm_top_w512_133 := signoff/vgm_top_w512.toml
SIGNOFF_RUN_vgm_part_150        := vgm_part
SIGNOFF_RUN_vgm_part_133        := vgm_part_133
SIGNOFF_RUN_vgm_top_150         := vgm_top
SIGNOFF_RUN_vgm_top_133         := vgm_top_133
SIGNOFF_RUN_vgm_top_w512_133    := vgm_top_w512

# Core period of each grade (ns)
PERIOD_150              := 6.666
PERIOD_133              := 7.518

# ----------------------------------------------------------------------------
# Design of each top
# ----------------------------------------------------------------------------

# The units of vgm_top stand one level down in the derivative, and every
# instance path there carries this prefix.
PREFIX_vgm_top          :=
PREFIX_vgm_top_w512     := u_top.

DESIGN_vgm_top          := design.json
DESIGN_vgm_top_w512     := designs/vgm_top_w512.json

SRAMS_vgm_top           := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAMS_vgm_top_w512      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# The kit names the fast SRAM corner at -55 C and the cells' at -40 C.
SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
SRAM_CORNER_typ_1p20V_25C   := typ_1p20V_25C
SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C

# $(1) top, and $(2) corner for the libraries
top_sram_lefs = $(foreach m,$(SRAMS_$(1)),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
top_sram_libs = $(foreach m,$(SRAMS_$(1)),$(KIT_REF)/sg13g2_sram/lib/$(m)_$(SRAM_CORNER_$(2)).lib)

# Every view of a top's final layout: kit, its SRAMs and the routed
# partition's abstract
PART_ABSTRACT           ?= $(BUILD)/vgm_part/views/vgm_part.lef
top_lefs      = $(TECH_LEF) $(CELL_LEF) $(call top_sram_lefs,$(1)) $(PART_ABSTRACT)

# Results of a check of TOP under build/$(1): the 256-word top's where they
# always were, the 512-word top's in a folder of its own
top_results = $(BUILD)/$(1)$(if $(filter-out vgm_top,$(TOP)),/$(TOP))

# $(1) level, $(2) grade
signoff_config = $(SIGNOFF_CONFIG_$(1)_$(2))
signoff_out    = $(BUILD)/signoff/$(SIGNOFF_RUN_$(1)_$(2))
release_grade  = $(firstword $(GRADES_$(1)))

# Constraints files of one mode of a sign-off configuration, nothing if the
# configuration or the mode is missing. $(1) configuration, $(2) mode
config_sdc = $(shell python3 scripts/config_modes.py $(1) $(2))

.PHONY: check-top-name

# A check of one top fails at once on an unknown TOP.
check-top-name:
	@test -n "$(filter $(TOPS),$(TOP))" -a "$(words $(TOP))" = 1 || { echo "TOP must be one of $(TOPS), not '$(TOP)'"; exit 2; }
