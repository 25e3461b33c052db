# ----------------------------------------------------------------------------
# flow.sdc: vgm_top for synthesis, placement and repair
# ----------------------------------------------------------------------------

# One mode that holds the checks of func, capture and shift. Its clocks and
# budgets are those of func, which capture shares and which are tighter
# than shift's. test_mode and scan_en are left free, so that the D and scan
# inputs of every scan flop and both inputs of each reset bypass are timed,
# and the shift paths get their hold repaired.
set mode flow
set here [file dirname [info script]]

source $here/clocks.sdc
source $here/boundary.sdc
source $here/core.sdc
source $here/axi.sdc
source $here/dac.sdc
source $here/test.sdc
source $here/resets.sdc

# ----------------------------------------------------------------------------
# Ports held in every mode
# ----------------------------------------------------------------------------

# Each mode holds test_mode and scan_en by case analysis (func 0 0, shift 1 1,
# capture 1 0), so no sign-off mode times a path from either. Timed here they
# set the worst paths (-0.286 ns at slow, through the reset bypass selects)
# and repair buffered them. The flow checks that each port drives logic and
# that no path from it is timed.
set static_ports {test_mode scan_en}
set_false_path -from [get_ports $static_ports]
