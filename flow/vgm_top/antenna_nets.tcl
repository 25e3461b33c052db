# ----------------------------------------------------------------------------
# antenna_nets.tcl: gate pins over the antenna ratios on a routed top
# ----------------------------------------------------------------------------

# Run in the open OpenROAD, whose checker reads partial metal areas of the
# SRAM pins that the router's own checker credits away. Each line written is
# a net and a gate pin of it that breaks a rule.
foreach lef $env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $env(ANTENNA_DEF)

set report $env(ANTENNA_REPORT)
check_antennas -report_file $report

# report: a Net line, its Pin lines, and VIOLATED on a ratio of that pin
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel

set found [dict create]
set net ""
set pin ""
foreach line $lines {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line]} {
    if {$net eq "" || $pin eq ""} {
      error "antenna nets: a violation outside a net and pin in $report"
    }
    dict set found "$net $pin" 1
  }
}

set channel [open $env(ANTENNA_OUT) w]
foreach item [lsort [dict keys $found]] {
  puts $channel $item
}
close $channel
puts "antenna nets: [dict size $found] gate pins over a ratio"
