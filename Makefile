# ----------------------------------------------------------------------------
# Makefile: build entry points
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := place-vgm_part

include tools/tools.mk
include flow/flow.mk
