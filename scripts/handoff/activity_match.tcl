# ----------------------------------------------------------------------------
# activity_match.tcl: SAIF pins matched in one level's layout
# ----------------------------------------------------------------------------

set level $env(ACTIVITY_LEVEL)

foreach lib $env(ACTIVITY_LIBS) {
  read_liberty $lib
}
read_db $env(ACTIVITY_DB)
create_clock -name clk_core -period $env(ACTIVITY_PERIOD_NS) [get_ports clk_core]

read_saif -scope $level $env(ACTIVITY_SAIF)

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# The listing is counted rather than the summary line, which is a difference
# of two pin counts.
with_output_to_variable annotation {report_activity_annotation -report_unannotated}
set annotated 0
set listed -1
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^saif\s+(\d+)$} $line -> count]} {
    set annotated $count
  } elseif {[string match "Unannotated pins:*" $line]} {
    set listed 0
  } elseif {$listed >= 0 && [string trim $line] ne ""} {
    incr listed
    if {[llength $missing] < 10} {
      lappend missing [string trim $line]
    }
  }
}

# Every pin of the layout, ports included, must take its activity from the
# file.
puts "activity: $level $annotated pins annotated, $listed not"
if {[llength $missing]} {
  puts "activity: $level not annotated [join $missing {, }]"
}
if {$annotated <= 0 || $listed != 0} {
  exit 1
}
