# ----------------------------------------------------------------------------
# readback_timing.tcl: netlist, parasitics and constraints at one corner
# ----------------------------------------------------------------------------

set corner $env(READBACK_CORNER)

# Libraries
foreach path $env(READBACK_LIBS) {
  set known [get_libs -quiet *]
  read_liberty $path
  foreach lib [get_libs -quiet *] {
    if {[lsearch -exact $known $lib] < 0} {
      puts "RB timing $corner library [get_name $lib] [llength [get_lib_cells -quiet [get_name $lib]/*]]"
    }
  }
}

# Netlist
read_verilog $env(READBACK_NETLIST)
link_design $env(READBACK_TOP)

set unlinked 0
foreach inst [get_cells *] {
  set cell [get_property $inst liberty_cell]
  if {$cell eq "" || $cell eq "NULL"} {
    incr unlinked
    continue
  }
  incr instances([get_name [get_property $cell library]])
}
foreach lib [lsort [array names instances]] {
  puts "RB timing $corner instances $lib $instances($lib)"
}
puts "RB timing $corner unlinked $unlinked"

# Ports that the netlist leaves open or ties off, before any case analysis
foreach port [get_ports *] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {[get_property $port direction] eq "input"} {
    if {[llength [get_fanout -from $port -flat -pin_levels 1]] <= 1} {
      puts "RB timing $corner idle [get_full_name $port] open"
    }
  } elseif {$value in {0 1}} {
    puts "RB timing $corner idle [get_full_name $port] tied$value"
  }
}

set drivers [expr {[llength [get_pins -hierarchical * -filter direction==output]] + [llength [all_inputs]]}]
puts "RB timing $corner nets [llength [get_nets *]] drivers $drivers"

# Parasitics and constraints
read_spef $env(READBACK_SPEF)
read_sdc $env(READBACK_SDC)

# Annotation, each driver with the loads of its net
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set kind -
foreach line [split [string trimright $text] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set kind unannotated
    puts "RB timing $corner count unannotated $count"
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set kind partial
    puts "RB timing $corner count partial $count"
  } elseif {$kind ne "-" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter direction==input]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter direction==output]]
    }
    puts "RB timing $corner $kind $name $loads"
  } else {
    puts "RB timing $corner error unparsed annotation line: $line"
  }
}

# Endpoints without a check
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set count 0
foreach line [split [string trimright $text] \n] {
  if {$line eq ""} {
    continue
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    puts "RB timing $corner count unconstrained $count"
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    puts "RB timing $corner unconstrained $name"
  } else {
    puts "RB timing $corner error unparsed endpoint line: $line"
  }
}
if {$count == 0} {
  puts "RB timing $corner count unconstrained 0"
}

foreach clock [all_clocks] {
  puts [format "RB timing %s clock %s %.3f" $corner [get_name $clock] [get_property $clock period]]
}
puts [format "RB timing %s slack %.3f %.3f" $corner [worst_slack -max] [worst_slack -min]]
puts "RB timing end"
