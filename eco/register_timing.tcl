# ----------------------------------------------------------------------------
# register_timing.tcl: clock, setup and hold of the ECO's new registers
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl

flow_read_spef $env(ECO_SPEF)

set block [ord::get_db_block]
set file $env(ECO_REPORT)
set channel [open $file w]
close $channel

# Each new register beside the register whose clock leaf it joined
foreach {name reference} $env(ECO_REGISTERS) {
  foreach flop [list $name $reference] {
    set latency [get_property [get_pins $flop/CLK] arrival_max_rise]
    puts [format "register_timing: %s clock arrival %.3f ns at the slow corner" $flop $latency]
  }
  foreach corner $flow_corners {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -to [get_pins $name/D] \
        -format full_clock_expanded -digits 3 >> $file
      report_checks -path_delay $delay -corner $corner -from [get_pins $name/CLK] \
        -format full_clock_expanded -digits 3 >> $file
    }
  }
  foreach delay {max min} {
    foreach pin [list $name/D $name/Q] {
      puts [format "register_timing: worst %s slack through %s %.3f ns" \
        [expr {$delay eq "max" ? "setup" : "hold"}] $pin [get_property [get_pins $pin] slack_$delay]]
    }
  }
}
