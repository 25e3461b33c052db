# ----------------------------------------------------------------------------
# static_ports.tcl: static-port check of a placed top on given constraints
# ----------------------------------------------------------------------------

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}

flow_read_views
read_db $env(FLOW_INPUT)
read_sdc $flow_sdc
flow_check_static_ports
