# ----------------------------------------------------------------------------
# dac_pin_order.tcl: DAC pin order on the south edge, for the DAC interface
# ----------------------------------------------------------------------------

foreach lef $env(PINS_LEFS) {
  read_lef $lef
}
read_def $env(PINS_DEF)

set block [ord::get_db_block]

set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match dac* $name]} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [ord::dbu_to_microns [$box xCenter]]
      set y [ord::dbu_to_microns [$box yMin]]
      set layer [[$box getTechLayer] getName]
      set placed 1
    }
  }
  if {!$placed} {
    error "dac pins: $name is not placed"
  }
  lappend pins [list $x $name $y $layer]
}

# West to east
set file [open $env(PINS_OUT) w]
puts $file [format "%-6s %-16s %10s %8s  %s" order pin x_um y_um layer]
set order 0
foreach pin [lsort -real -index 0 $pins] {
  lassign $pin x name y layer
  puts $file [format "%-6d %-16s %10.3f %8.3f  %s" $order $name $x $y $layer]
  incr order
}
close $file
puts "dac pins: $order pins in [file tail $env(PINS_OUT)]"
