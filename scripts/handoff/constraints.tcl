# ----------------------------------------------------------------------------
# constraints.tcl: one mode's constraints as a single file
# ----------------------------------------------------------------------------

set corners $env(HANDOFF_CORNERS)
set output  $env(HANDOFF_SDC)

set_thread_count $env(FLOW_THREADS)

# Every corner is loaded, so that the port reference that the constraints
# pick from the built tree holds at each of them.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $env(FLOW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $env(FLOW_INPUT)
foreach corner $corners {
  read_spef -corner $corner $env(HANDOFF_SPEF_[string toupper $corner])
}

set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)

write_sdc -no_timestamp $output.new

# The driving cells are written with the first corner's library. Without
# it, each corner takes the cell from its own.
set file [open $output.new]
set text [read $file]
close $file
regsub -all {\s-library\s+\S+} $text {} text
set file [open $output w]
puts $file "# [file tail $output]: $env(HANDOFF_SDC_TITLE)"
puts -nonewline $file $text
close $file
file delete $output.new

set periods {}
foreach clock [all_clocks] {
  lappend periods [format "%s %.3f" [get_name $clock] [get_property $clock period]]
}
puts [format "constraints: %s, clocks %s ns, setup wns %.3f ns, hold wns %.3f ns" \
  [file tail $output] [join $periods ", "] [worst_slack -max] [worst_slack -min]]
