# ----------------------------------------------------------------------------
# slacks.tcl: setup slack of every net of the released top
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl

flow_read_spef $env(ECO_SPEF)

# Worst setup slack and latest arrival at each net's driver, in ns
set channel [open $env(ECO_SLACKS) w]
set count 0
foreach net [get_nets *] {
  set worst ""
  set latest ""
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction==input"]
  }
  foreach pin $drivers {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
    foreach edge {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $edge]
      if {$arrival ne "" && $arrival ne "INF" && $arrival > -1e9 && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  if {$worst ne "" && $latest ne ""} {
    puts $channel "[get_full_name $net] $worst $latest"
    incr count
  }
}
close $channel
puts "slacks: $count nets"
