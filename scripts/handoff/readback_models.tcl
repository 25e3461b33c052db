# ----------------------------------------------------------------------------
# readback_models.tcl: ports and arcs of each timing model
# ----------------------------------------------------------------------------

foreach path $env(READBACK_MODELS) {
  set known [get_libs -quiet *]
  if {[catch {read_liberty $path} message]} {
    puts "RB model $path error [string map {\n { }} $message]"
    continue
  }

  set new {}
  foreach lib [get_libs -quiet *] {
    if {[lsearch -exact $known $lib] < 0} {
      lappend new $lib
    }
  }
  if {[llength $new] != 1} {
    puts "RB model $path error [llength $new] libraries read"
    continue
  }
  set name [get_name [lindex $new 0]]
  set cells [get_lib_cells -quiet $name/*]
  puts "RB model $path library $name [llength $cells]"

  foreach cell $cells {
    puts "RB model $path cell [get_name $cell]"

    foreach port [get_lib_pins -quiet $name/[get_name $cell]/*] {
      if {![$port is_bus]} {
        puts "RB model $path port [get_name $port] [get_property $port direction]"
      }
    }

    # Clock tree arcs have no related pin.
    foreach arcs [lindex [get_timing_edges -of_objects $cell] 0] {
      set from [$arcs from]
      if {$from eq "NULL"} {
        set from -
      } else {
        set from [get_name $from]
      }
      puts "RB model $path arc [get_name [$arcs to]] $from [$arcs role]"
    }
  }
}

puts "RB model end"
