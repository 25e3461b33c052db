# ----------------------------------------------------------------------------
# pnr_hooks.tcl: commands of the layout tool's own
# ----------------------------------------------------------------------------

# Failing paths by register, with the share of logic, wire and skew
proc flow_hook_place_report {} {
  report_failing_paths -format tsv -max_count 200 -file $::flow_build/3_place_failing.tsv
}

# Failing paths of a later stage
proc flow_hook_stage_report {stage} {
  report_failing_paths -format tsv -max_count 200 -file $::flow_build/${stage}_failing.tsv
}

# The tree builder spends skew on timing unless it is bounded. With timing
# 0 it builds for skew alone and leaves the data paths to repair.
proc flow_hook_clock_tree_options {max_skew {timing 1}} {
  if {!$timing} {
    return [list -max_skew $max_skew -no_timing]
  }
  return [list -max_skew $max_skew]
}
