# ----------------------------------------------------------------------------
# pnr_hooks.tcl: commands of the layout tool's own
# ----------------------------------------------------------------------------

# Failing paths by register, with the share of logic, wire and skew
proc flow_hook_place_report {} {
  report_failing_paths -format tsv -max_count 200 -file $::flow_build/3_place_failing.tsv
}
