# ----------------------------------------------------------------------------
# timing.tcl: wire values, extraction and parasitics by corner
# ----------------------------------------------------------------------------

# Estimates take the platform's wire values with resistance and capacitance
# scaled by FLOW_WIRE_SCALE. The values are set for all corners at once,
# because per-corner values make the layout tool estimate global routes
# from gcell centres, which gave short nets three times their capacitance.
proc flow_wire_rc {} {
  lassign $::env(FLOW_WIRE_SCALE) resistance capacitance
  set channel [open $::env(FLOW_RC)]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line -> command]} {
      continue
    }
    set words [lrange $line 1 end]
    foreach {option scale} [list -resistance $resistance -capacitance $capacitance] {
      set at [lsearch -exact $words $option]
      if {$at >= 0} {
        lset words $at+1 [expr {[lindex $words $at+1] * $scale}]
      }
    }
    $command {*}$words
  }
}

# Extraction of the routed stage, read at every corner. The layout tool's
# extraction splits the wires by the layer values in force, so it runs with
# the platform's own, which gave results nearest sign-off's.
proc flow_extract {stage} {
  source $::env(FLOW_RC)
  extract_parasitics -ext_model_file $::env(FLOW_RCX) {*}$::env(FLOW_RCX_OPTIONS)
  flow_wire_rc
  write_spef $::flow_build/$stage.spef
  flow_read_spef $::flow_build/$stage.spef
}

# Sign-off times each corner with the extracted capacitance scaled in the
# SPEF header and the resistance as extracted. Each corner here reads a copy
# with the scale of FLOW_CAP_SCALE in its C_UNIT. The constraints are then
# read again, so that the port budgets take their reference register from
# the extracted tree, and the parasitics once more, so that the loads of
# the constraints reach the reduced nets.
proc flow_read_spef {spef} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regexp -line -indices {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} {
    error "timing: no C_UNIT in $spef"
  }
  set copies {}
  foreach corner $::flow_corners {
    set scale [expr {[string range $text {*}$value] * [dict get $::env(FLOW_CAP_SCALE) $corner]}]
    set copy [file rootname $spef]_$corner.spef
    set channel [open $copy w]
    puts -nonewline $channel [string replace $text {*}$line "*C_UNIT $scale [string range $text {*}$unit]"]
    close $channel
    dict set copies $corner $copy
  }
  dict for {corner copy} $copies {
    read_spef -corner $corner $copy
  }
  read_sdc $::flow_sdc
  flow_hook read_sdc
  dict for {corner copy} $copies {
    read_spef -corner $corner $copy
  }
}

# Ports that every mode holds by case analysis, named by the flow's
# constraints in static_ports and taken off timing there. Each must be a
# port that drives logic, and no path from it may be timed.
proc flow_check_static_ports {} {
  if {![info exists ::static_ports]} {
    error "constraints: $::flow_sdc names no static_ports"
  }
  set block [ord::get_db_block]
  foreach name $::static_ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "constraints: static port $name matches no port"
    }
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      error "constraints: static port $name drives nothing"
    }
    foreach side {max min} {
      if {[llength [find_timing_paths -from [get_ports $name] -path_delay $side]] > 0} {
        error "constraints: paths from static port $name are timed"
      }
    }
  }
  puts "constraints: static ports [join $::static_ports {, }] drive logic and are not timed"
}

# Inputs repaired for hold ahead of the port reference. input_hold_ports
# pairs the constraints' variable of a reference with a list of ports or a
# constraints' variable that holds them. The next read of the constraints
# restores their own minimum delays.
proc flow_input_hold_lead {} {
  if {![info exists ::input_hold_lead]} {
    return
  }
  set count 0
  foreach {reference ports} $::input_hold_ports {
    if {[info exists ::$ports]} {
      set ports [set ::$ports]
    } else {
      set ports [get_ports $ports]
    }
    set_input_delay {*}[set ::$reference] -min [expr {-$::input_hold_lead}] $ports
    incr count [llength $ports]
  }
  puts [format "hold: %d inputs repaired %.3f ns ahead of the port reference" $count $::input_hold_lead]
}
