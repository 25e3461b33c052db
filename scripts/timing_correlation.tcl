# ----------------------------------------------------------------------------
# timing_correlation.tcl: the flow's timing of a routed database by endpoint
# ----------------------------------------------------------------------------

set database $env(CORRELATION_DB)
set out      $env(CORRELATION_OUT)
set count    $env(CORRELATION_COUNT)

foreach file [list $database $env(FLOW_SDC) $env(FLOW_RC) $env(FLOW_RCX) $env(CORRELATION_ENDS) \
    {*}$env(FLOW_LEFS) {*}$env(FLOW_LIBS_SLOW) {*}$env(FLOW_LIBS_FAST)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL timing correlation: cannot read $file"
    exit 1
  }
}

foreach script [lsort [glob flow/lib/*.tcl]] {
  source $script
}
source flow/$flow_block/clock.tcl

# ----------------------------------------------------------------------------
# Design, constraints and parasitics as the finish stage has them
# ----------------------------------------------------------------------------

flow_read_corners $flow_corners
read_db $database
set ::clock_tree_built 1
if {$env(CORRELATION_GRADE) ne ""} {
  set ::grade $env(CORRELATION_GRADE)
}
read_sdc $flow_sdc
flow_wire_rc
flow_extract correlation

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Endpoints whose clock arrivals are wanted, by corner and side
set wanted [dict create]
set channel [open $env(CORRELATION_ENDS)]
foreach line [split [read $channel] \n] {
  if {[llength [split $line \t]] == 3} {
    lassign [split $line \t] corner side pin
    dict set wanted $corner $side $pin 1
  }
}
close $channel

# Early and late rising arrival of a clock at a pin, of any clock unless one
# is named, and empty where there is none
proc clock_arrival {pin corner {clock ""}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    if {$clock eq "" || $name eq $clock} {
      return [list $early $late]
    }
  }
  return {}
}

# Rising clock arrival at a register's clock pin, late for setup and early
# for hold
proc launch_arrival {start corner side} {
  if {[get_property $start is_port]} {
    return nan
  }
  foreach pin [get_pins -of_objects [get_property $start instance]] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if {[llength $arrival] == 2} {
      return [lindex $arrival [expr {$side eq "max" ? 1 : 0}]]
    }
  }
  return nan
}

set ns {value {format %.4f [expr {$value * 1e9}]}}
foreach corner $flow_corners {
  set channel [open $out/flow_$corner.tsv w]
  foreach side {max min} {
    set rank 0
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set start [get_property $end startpoint]
      set pin [get_full_name [get_property $end endpoint]]
      set launch nan
      if {[incr rank] <= $count || [dict exists $wanted $corner $side $pin]} {
        set launch [launch_arrival $start $corner $side]
      }
      puts $channel [join [list $side $pin [get_full_name $start] [apply $ns [$end slack]] \
        [apply $ns [$end data_arrival_time]] $launch [apply $ns [$end target_clk_arrival]] \
        [$end check_role]] \t]
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Reference registers of the port delays
# ----------------------------------------------------------------------------

# The registers are read back from the constraints as applied, since the
# helper picks them from the clock tree of the session.
write_sdc $out/applied.sdc
set channel [open $out/applied.sdc]
set references [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
      $line -> direction clock pin]} {
    dict set references [list $clock $pin] 1
  }
}
close $channel

set channel [open $out/references.tsv w]
foreach corner $flow_corners {
  foreach key [lsort [dict keys $references]] {
    lassign $key clock pin
    set arrival [clock_arrival [get_pins $pin] $corner $clock]
    if {[llength $arrival] != 2} {
      puts "FAIL timing correlation: no arrival of $clock at reference pin $pin at $corner"
      exit 1
    }
    puts $channel [join [list $corner $clock $pin {*}$arrival] \t]
  }
}
close $channel

puts "timing correlation: endpoints of [join $flow_corners {, }] in $out"
