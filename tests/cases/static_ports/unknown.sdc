# ----------------------------------------------------------------------------
# unknown.sdc: vgm_top flow constraints naming a port that does not exist
# ----------------------------------------------------------------------------

# Bad input of the static-port check: the list names a port that the design
# does not have, so the exception matches nothing there.
source constraints/vgm_top/flow.sdc
set static_ports {test_mode scan_en scan_mode}
