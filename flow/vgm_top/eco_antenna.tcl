# ----------------------------------------------------------------------------
# eco_antenna.tcl: buffers at the gate pins that break an antenna rule
# ----------------------------------------------------------------------------

# The open checker's list of the stage before. The router's checker takes
# the SRAM pins' gate area on Metal3 alone, so a long Metal2 run to such a
# pin goes unseen. A buffer beside the pin leaves the pin a short net, and
# the long wire moves to the buffer's input, which both checkers see and
# the router's repair covers. A diode beside the pin did not help: the
# router joined it to the net on Metal3 (run 042).
set eco_antenna_buffer sg13g2_buf_2

set antenna_list [open $flow_build/5_eco_setup_antenna.txt]
set antenna_pins [split [string trim [read $antenna_list]] "\n"]
close $antenna_list

set antenna_added 0
foreach item $antenna_pins {
  if {$item eq ""} {
    continue
  }
  lassign $item net_name pin_name
  set net [$block findNet $net_name]
  set iterm [$block findITerm $pin_name]
  if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
    error "eco antenna: no pin $pin_name on net $net_name"
  }
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell $eco_antenna_buffer -load_pins [get_pins $pin_name] -location $location \
    -buffer_name eco_antenna_$antenna_added -net_name eco_antenna_net_$antenna_added
  puts "eco antenna: buffer $antenna_added at $pin_name"
  incr antenna_added
}
puts "eco antenna: $antenna_added buffers"
