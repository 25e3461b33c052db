# ----------------------------------------------------------------------------
# flat_timing.tcl: flat timing and core-clock skew, one mode and corner
# ----------------------------------------------------------------------------

set started [clock milliseconds]

set top        $env(FLAT_TOP)
set mode       $env(FLAT_MODE)
set corner     $env(FLAT_CORNER)
set skew_clock $env(FLAT_SKEW_CLOCK)
set skew_modes $env(FLAT_SKEW_MODES)
set skew_limit $env(FLAT_SKEW_LIMIT)

set_thread_count $env(FLAT_THREADS)

file mkdir [file dirname $env(FLAT_REPORT)]
set report [open $env(FLAT_REPORT) w]

set failed 0
set verdicts {}
set figures {}

proc note {text} {
  puts $::report $text
  flush $::report
}

proc result {ok item detail} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr ::failed
  }
  set line [format "%s %s %s %-24s %s" $word $::mode $::corner $item $detail]
  lappend ::verdicts $line
  puts $line
}

proc figure {name value} {
  lappend ::figures $name $value
}

proc ns {value} {
  format %+.3f $value
}

# The summary line is written last, so a session that stops early leaves
# none and the make rule counts it as failed.
proc finish {} {
  note ""
  foreach line $::verdicts {
    note $line
  }
  set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
  set needed {setup_wns hold_wns}
  if {$::mode in $::skew_modes} {
    lappend needed skew_partitions
  }
  set complete 1
  foreach name $needed {
    if {![dict exists $::figures $name]} {
      set complete 0
    }
  }
  set status [expr {$::failed == 0 && $complete ? "PASS" : "FAIL"}]
  set line [format "summary %s %s" $::mode $::corner]
  foreach {name value} $::figures {
    append line " $name $value"
  }
  append line [format " time %.0fs %s" $seconds $status]
  note $line
  puts $line
  close $::report
}

proc report_command {args} {
  with_output_to_variable text $args
  note [string trimright $text]
}

note "Flat timing of $top, mode $mode, corner $corner"
note ""

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set lefs         [lmap file $env(FLAT_LEFS) {file normalize $file}]
set libraries    [lmap file $env(FLAT_LIBS) {file normalize $file}]
set top_netlist  [file normalize $env(FLAT_TOP_NETLIST)]
set part_netlist [file normalize $env(FLAT_PART_NETLIST)]
set top_spef     [file normalize $env(FLAT_TOP_SPEF)]
set part_spef    [file normalize $env(FLAT_PART_SPEF)]
set sdcs         [lmap file $env(FLAT_SDC) {file normalize $file}]
set helper       [file normalize $env(FLAT_SDC_HELPER)]

set missing {}
foreach file [list {*}$lefs {*}$libraries $top_netlist $part_netlist $top_spef $part_spef {*}$sdcs $helper] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {![llength $sdcs]} {
  lappend missing "constraints of mode $mode"
}
if {[llength $missing]} {
  result 0 inputs "missing [join $missing {, }]"
  finish
  exit 1
}

foreach file [list {*}$lefs {*}$libraries] {
  note "view                 $file"
}
note "top netlist          $top_netlist"
note "partition netlist    $part_netlist"
note "top parasitics       $top_spef"
note "partition parasitics $part_spef"
note "constraints          [join $sdcs {, }]"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $part_netlist
link_design -hier $top

# The partition copies are the top's only hierarchical instances. A linker
# that makes each copy a module of its own renames their masters.
set partitions {}
set masters {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  lappend partitions [get_full_name $cell]
  lappend masters [get_property $cell ref_name]
}
set partitions [lsort $partitions]
if {![llength $partitions]} {
  result 0 inputs "no hierarchical instance in $top_netlist"
  finish
  exit 1
}
note "partitions           $partitions ([lsort -unique $masters])"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {} {
  read_spef $::top_spef
  foreach partition $::partitions {
    read_spef -path $partition $::part_spef
  }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints measure the port reference on the built tree, and the
# helper propagates every clock before it measures.
set ::clock_tree_built 1
foreach sdc $sdcs {
  read_sdc $sdc
}

foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# On-chip variation as sign-off applies it, whatever the SDC holds
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
set sta_recovery_removal_checks_enabled 1

# The SDC asks for arrivals before its set_load lines, and the reduced nets
# keep the earlier load until the parasitics are read again.
read_parasitics

note "derates              0.95 early, 1.05 late, cells and nets"
note "clocks               [join [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}] {, }], propagated"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Tie cells and unused ports without a load have no parasitics. Any other
# driver without them fails, because its net would be timed as a bare wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated "$name (not found)"
    continue
  }
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
note ""
note [string trim $annotation]
result [expr {![llength $unannotated]}] annotation \
  [expr {[llength $unannotated] ? "[llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 9]" : "every loaded net annotated"}]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

proc failing_endpoints {side} {
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set pins {}
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      dict set pins [get_full_name [get_property $end endpoint]] 1
    }
  }
  return [dict size $pins]
}

foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set count [failing_endpoints $side]
  figure ${check}_wns [ns $wns]
  figure ${check}_tns [ns $tns]
  figure ${check}_failing $count

  note ""
  note "# ----------------------------------------------------------------------------"
  note "# $check: worst slack [ns $wns] ns, total negative [ns $tns] ns, $count failing endpoints"
  note "# ----------------------------------------------------------------------------"
  note ""
  report_command report_checks -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3

  result [expr {$wns >= 0}] $check "worst slack [ns $wns] ns, total [ns $tns] ns, $count endpoints failing"
}

# ----------------------------------------------------------------------------
# Core-clock skew
# ----------------------------------------------------------------------------

# The arrival of a register is midway between early and late for the rising
# source edge, as the constraints measure the port reference, so the derates
# do not add to the spread.
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list $early $late [expr {($early + $late) / 2}]]
}

proc spread {arrivals} {
  set sorted [lsort -real -index 3 $arrivals]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  list [expr {[lindex $last 3] - [lindex $first 3]}] $first $last
}

proc note_spread {title arrivals} {
  lassign [spread $arrivals] width first last
  note [format "%-28s %d registers, spread %.3f ns" $title [llength $arrivals] $width]
  foreach {label entry} [list earliest $first latest $last] {
    lassign $entry pin early late middle
    note [format "  %-9s %.3f ns (early %.3f, late %.3f)  %s" $label $middle $early $late $pin]
  }
  return $width
}

if {$mode in $skew_modes} {
  note ""
  note "# ----------------------------------------------------------------------------"
  note "# $skew_clock skew at the register clock pins, limit $skew_limit ns over the partitions"
  note "# ----------------------------------------------------------------------------"
  note ""

  set inside {}
  set every {}
  set unknown {}
  foreach pin [all_registers -clock $skew_clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    set name [get_full_name $pin]
    set arrival [clock_arrival $pin $skew_clock]
    if {$arrival eq ""} {
      lappend unknown $name
      continue
    }
    set entry [list $name {*}$arrival]
    lappend every $entry
    foreach partition $partitions {
      if {[string match "$partition/*" $name]} {
        lappend inside $entry
      }
    }
  }

  set empty {}
  foreach partition $partitions {
    set own [lsearch -all -inline -glob -index 0 $inside "$partition/*"]
    if {[llength $own]} {
      note_spread "$partition alone" $own
    } else {
      lappend empty $partition
    }
  }

  if {[llength $unknown]} {
    result 0 skew "no rising $skew_clock arrival at [llength $unknown] clock pins: [lrange $unknown 0 4]"
  } elseif {[llength $empty]} {
    result 0 skew "no $skew_clock register inside $empty"
  } else {
    note ""
    set across [note_spread "across the partitions" $inside]
    set overall [note_spread "with the top's own" $every]
    figure skew_partitions [format %.3f $across]
    figure skew_all [format %.3f $overall]
    result [expr {$across <= $skew_limit}] skew \
      [format "%.3f ns over %d partition registers, limit %.3f ns" $across [llength $inside] $skew_limit]
  }
}

finish
