# ----------------------------------------------------------------------------
# sources.mk: design sources that the checks read
# ----------------------------------------------------------------------------

# The checks and the hand-off read the layouts under $(BUILD) and the design
# sources under the roots below, which default to the checkout. Another
# build tree, such as a rebuilt release's, is checked against the sources it
# was built from by setting both. Only defaults are set here, so every file
# that reads them includes this one.

# Root of rtl/, tb/ and tests/cases/
CHECK_SOURCE      ?= .
CHECK_CASES        = $(CHECK_SOURCE)/tests/cases

# Design description whose file list is the RTL. Relative paths in it are
# taken under CHECK_SOURCE.
CHECK_DESIGN      ?= design.json

# Root of the constraints of each level (vgm_top/views.sdc, ...). The layout
# stages take theirs from SDC_vgm_part and SDC_vgm_top, and the own checks the
# mode files that each sign-off configuration names.
CHECK_CONSTRAINTS ?= constraints
