# ----------------------------------------------------------------------------
# stage.tcl: functional patch on a routed database
# ----------------------------------------------------------------------------

set eco_block        [ord::get_db_block]
set eco_db           [ord::get_db]
set eco_new_cells    {}
set eco_new_nets     {}
set eco_registers    {}
set eco_removed      {}
set eco_reconnected  {}

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

proc eco_add_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::eco_block $name
  lappend ::eco_new_nets $name
}

# Plain flops of the patch become their scan twins, whose SCD and SCE are
# joined by the stitch below.
# Bus brackets inside a name stand escaped in the database, as in the names
# that synthesis gave the released cells.
proc eco_add_cell {name master_name pins} {
  set name [string map {[ \\[ ] \\]} $name]
  if {[dict exists $::eco_scan_twins $master_name]} {
    set master_name [dict get $::eco_scan_twins $master_name]
  }
  set master [$::eco_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::eco_block $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [eco_net $net]
  }
  lappend ::eco_new_cells $name
}

proc eco_register {name clock_source} {
  lappend ::eco_registers [list $name $clock_source]
}

# Nets equal to a twin of the patch, which the new cells may take instead
set eco_alternatives [dict create]

proc eco_alternatives {net others} {
  dict set ::eco_alternatives $net $others
}

proc eco_reconnect {name pin net} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $net]
  lappend ::eco_reconnected "$name/$pin"
}

proc eco_remove_cell {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  lappend ::eco_removed $name
}

# Nets left with no pin by the removed cells go too.
proc eco_remove_empty_nets {} {
  set removed 0
  foreach net [$::eco_block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0
        && [$net getSigType] eq "SIGNAL"} {
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Net pins
# ----------------------------------------------------------------------------

# Pins of every signal net with the places of their cells, to find the nets
# whose wires must go
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc eco_output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------

# The clock gate or input port at the root of a clock net, through the tree's
# buffers and inverters
proc eco_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [eco_output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Existing scan flops on the given clock source, with their clock nets
proc eco_flops_of {source} {
  set flops {}
  foreach inst [$::eco_block getInsts] {
    if {[lsearch -exact $::eco_new_cells [$inst getName]] >= 0} {
      continue
    }
    set sce [$inst findITerm SCE]
    set clk [$inst findITerm CLK]
    if {$sce eq "NULL" || $clk eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set net [$clk getNet]
    if {$net ne "NULL" && [eco_clock_source $net] eq $source} {
      lappend flops $inst
    }
  }
  return $flops
}

proc eco_nearest {inst candidates} {
  set best ""
  set best_distance 0
  foreach other $candidates {
    set distance [eco_distance $inst $other]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Fanout of released nets
# ----------------------------------------------------------------------------

# A released net that the new loads take over its fanout limit keeps its
# released loads, and the new loads move to a copy of its driver, or to a
# buffer where the driver is a register or a port. A copy adds a load to
# each of its inputs, so the pass repeats until no net is over.
proc eco_split_fanout {buffer_cell} {
  set count 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set over {}
    foreach net [$::eco_block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [eco_loads $net] <= $::eco_max_fanout} {
        continue
      }
      set driver [eco_output_iterm $net]
      if {$driver ne "" && [lsearch -exact $::eco_new_cells [[$driver getInst] getName]] >= 0} {
        continue
      }
      set moved {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $::eco_new_cells [[$iterm getInst] getName]] >= 0} {
          lappend moved $iterm
        }
      }
      if {[llength $moved] > 0} {
        lappend over [list $net $driver $moved]
      }
    }
    if {[llength $over] == 0} {
      return $count
    }
    foreach item $over {
      lassign $item net driver moved
      incr count
      set name "eco_fanout_$count"
      set output [odb::dbNet_create $::eco_block "${name}_net"]
      set cell [expr {$driver eq "" ? "" : [$driver getInst]}]
      if {$cell ne "" && [$cell findITerm CLK] eq "NULL" && [llength [$cell getITerms]] > 0} {
        set copy [odb::dbInst_create $::eco_block [$cell getMaster] $name]
        foreach iterm [$cell getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $pin] connect [$iterm getNet]
          } elseif {$iterm eq $driver} {
            [$copy findITerm $pin] connect $output
          }
        }
      } else {
        set copy [odb::dbInst_create $::eco_block [$::eco_db findMaster $buffer_cell] $name]
        [$copy findITerm A] connect $net
        [$copy findITerm X] connect $output
      }
      lappend ::eco_new_cells $name
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
      }
    }
  }
  error "eco: nets stay over the fanout limit after 4 passes"
}

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the middle of the cells that it connects to, new
# cells counted at their last estimate. Clock, scan and supply pins have
# far-flung loads and are left out.
proc eco_estimate_places {passes skip_alternatives} {
  set skip {CLK SCD SCE RESET_B}
  set core [$::eco_block getCoreArea]
  foreach name $::eco_new_cells {
    [$::eco_block findInst $name] setLocation [$core xCenter] [$core yCenter]
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach name $::eco_new_cells {
      set inst [$::eco_block findInst $name]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [[$iterm getMTerm] getName] in $skip
            || ($skip_alternatives && [dict exists $::eco_alternatives [$net getName]])} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || [[$cell getMaster] getName] eq $::eco_antenna_cell} {
            continue
          }
          if {$pass == 0 && [lsearch -exact $::eco_new_cells [$cell getName]] >= 0} {
            continue
          }
          set box [$cell getBBox]
          set sum_x [expr {$sum_x + [$box xCenter]}]
          set sum_y [expr {$sum_y + [$box yCenter]}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      }
    }
  }
}

# Each input of a new cell on a net with equal nets takes the one whose
# driver is nearest, so that the patch joins the logic beside it rather than
# a far branch of a buffer tree. A net at the fanout limit is passed over,
# since a repair would split its released loads behind new buffers.
proc eco_driver_box {net} {
  set driver [eco_output_iterm $net]
  if {$driver ne ""} {
    return [[$driver getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getBBox]
  }
  return ""
}

# Antenna diodes count as loads, as they do in the fanout check.
proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc eco_take_nearest_twins {} {
  set moved 0
  foreach name $::eco_new_cells {
    set inst [$::eco_block findInst $name]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $::eco_alternatives [$net getName]]} {
        continue
      }
      set best $net
      set best_distance ""
      foreach candidate [list [$net getName] {*}[dict get $::eco_alternatives [$net getName]]] {
        # A net that the patch swept with its cells is no longer a choice.
        set other [$::eco_block findNet $candidate]
        if {$other eq "NULL"} {
          continue
        }
        set driver [eco_driver_box $other]
        if {$driver eq "" || ($other ne $net && [eco_loads $other] >= $::eco_max_fanout)} {
          continue
        }
        set distance [expr {abs([$driver xCenter] - [$box xCenter]) + abs([$driver yCenter] - [$box yCenter])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  return $moved
}

# Free room is the runs of abutting fill cells in each row. Each new cell
# takes the piece of a run nearest its estimate, on the site grid, and only
# the fill cells under that piece are removed. The rest of a removed fill
# cell stays free for the next new cell and is filled again at the end.
proc eco_clear_fill {fill_pattern names} {
  set site [[lindex [$::eco_block getRows] 0] getSite]
  set step [$site getWidth]

  set by_row [dict create]
  foreach inst [$::eco_block getInsts] {
    if {[string match $fill_pattern [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }

  # runs: x0 x1 y orientation
  set runs {}
  set fills [dict create]
  dict for {y items} $by_row {
    set items [lsort -integer -index 0 $items]
    dict set fills $y $items
    set start ""
    foreach item $items {
      lassign $item x0 x1 inst
      if {$start ne "" && $x0 == $end} {
        set end $x1
        continue
      }
      if {$start ne ""} {
        lappend runs [list $start $end $y $orient]
      }
      set start $x0
      set end $x1
      set orient [$inst getOrient]
    }
    if {$start ne ""} {
      lappend runs [list $start $end $y $orient]
    }
  }

  set removed {}
  foreach name $names {
    set inst [$::eco_block findInst $name]
    set width [[$inst getMaster] getWidth]
    set box [$inst getBBox]
    set ex [expr {[$box xCenter] - $width / 2}]
    set ey [$box yMin]

    set best -1
    set best_cost 0
    set index 0
    foreach run $runs {
      lassign $run x0 x1 y
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($ex, $x0), $x1 - $width)}]
        set cost [expr {abs($x - $ex) + abs($y - $ey)}]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
      incr index
    }
    if {$best < 0} {
      error "eco: no free room for $name"
    }

    lassign [lindex $runs $best] x0 x1 y orient
    set x [expr {min(max($ex, $x0), $x1 - $width)}]
    set x [expr {$x0 + (($x - $x0) / $step) * $step}]
    $inst setOrient $orient
    $inst setLocation $x $y
    set runs [lreplace $runs $best $best [list $x0 $x $y $orient] [list [expr {$x + $width}] $x1 $y $orient]]

    set kept {}
    foreach item [dict get $fills $y] {
      lassign $item f0 f1 fill
      if {$f1 > $x && $f0 < $x + $width} {
        lappend removed [$fill getName]
        odb::dbInst_destroy $fill
      } else {
        lappend kept $item
      }
    }
    dict set fills $y $kept
  }
  return $removed
}

# Only the new cells move: every other cell is locked around the legalizer
# and gets its status back after it.
proc eco_place_new_cells {} {
  set statuses {}
  foreach inst [$::eco_block getInsts] {
    if {[lsearch -exact $::eco_new_cells [$inst getName]] >= 0} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[$inst isPlaced]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The patch reaches registers across the block, so its nets can be long.
# Slew, load, wire length and setup are repaired with every existing cell
# and every net that an existing cell drives untouchable, so that only the
# patch's own nets get buffers and only its cells change size. Existing
# cells are locked as well, since the repair moves buffers that it may not
# touch otherwise. The buffers then join the new cells.
#
# Ports in held_ports keep the given value through the repair, by case
# analysis, and are free again after it. A repair goes by the worst end, so a
# released path that it may not touch and that no sign-off mode times, such
# as one from a port that every mode holds constant, would otherwise stop it
# short of the patch's own paths. timing_options go to the setup repair.
proc eco_repair_new_logic {margin setup_margin {held_ports {}} {timing_options {}}} {
  set before {}
  set new_nets {}
  set statuses {}
  foreach inst [$::eco_block getInsts] {
    dict set before [$inst getName] 1
    if {[lsearch -exact $::eco_new_cells [$inst getName]] < 0} {
      $inst setDoNotTouch 1
      if {[$inst isPlaced]} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set new_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set held {}
  foreach net [$::eco_block getNets] {
    set driver [eco_output_iterm $net]
    set new_driver [expr {$driver ne "" && [lsearch -exact $::eco_new_cells [[$driver getInst] getName]] >= 0}]
    if {!$new_driver && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }

  foreach {port value} $held_ports {
    set_case_analysis $value [get_ports $port]
  }
  estimate_parasitics -placement
  repair_design -slew_margin $margin -cap_margin $margin -max_wire_length $::eco_max_wire_um
  repair_timing -setup -setup_margin $setup_margin {*}$timing_options
  foreach {port value} $held_ports {
    unset_case_analysis [get_ports $port]
  }

  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  set added {}
  foreach inst [$::eco_block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
    $inst setDoNotTouch 0
  }
  return $added
}

# ----------------------------------------------------------------------------
# Clock and scan of the new flops
# ----------------------------------------------------------------------------

# A new flop takes the clock net of the nearest flop on the same clock
# source, which is a leaf of that clock's tree.
proc eco_connect_clocks {} {
  set report {}
  foreach item $::eco_registers {
    lassign $item name source
    set inst [$::eco_block findInst $name]
    set flops [eco_flops_of $source]
    if {[llength $flops] == 0} {
      error "eco: no flop on clock source $source for $name"
    }
    set nearest [eco_nearest $inst $flops]
    set leaf [[$nearest findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    lappend report "$name [$leaf getName]"
  }
  return $report
}

# Chains as lists of flops from each scan input port, followed through the
# buffers and inverter pairs that repair put on the links.
proc eco_chains {} {
  set chains {}
  for {set index 0} {1} {incr index} {
    set port [$::eco_block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
      break
    }
    set members {}
    set seen [dict create]
    set net [$port getNet]
    while {$net ne "NULL"} {
      set next ""
      foreach load [eco_loads_through_buffers $net] {
        if {[[$load getMTerm] getName] eq "SCD"} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || [dict exists $seen [$next getName]]} {
        break
      }
      dict set seen [$next getName] 1
      lappend members $next
      set net [[$next findITerm Q] getNet]
    }
    lappend chains $members
  }
  return $chains
}

proc eco_loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *_buf_* $master] || [string match *_inv_* $master]
          || [string match *_dlygate* $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Each new flop enters the shortest chain of its clock, so that the chains
# stay within one flop of each other, right after that chain's nearest flop
# whose output drives its successor's scan input directly. Returns one line
# a flop: the flop, the chain, its new length and the flops before and after.
proc eco_stitch_scan {} {
  if {[llength $::eco_registers] == 0} {
    return {}
  }
  set chains [eco_chains]
  if {[llength $chains] == 0} {
    error "eco: no scan chain from a scan_in port"
  }
  set report {}
  foreach item $::eco_registers {
    lassign $item name source
    set inst [$::eco_block findInst $name]
    set on_clock [dict create]
    foreach flop [eco_flops_of $source] {
      dict set on_clock [$flop getName] 1
    }

    # The chains of this clock, shortest first.
    set order {}
    set index 0
    foreach members $chains {
      if {[llength $members] > 0 && [dict exists $on_clock [[lindex $members 0] getName]]} {
        lappend order [list $index [llength $members]]
      }
      incr index
    }
    if {[llength $order] == 0} {
      error "eco: no chain on clock source $source for $name"
    }
    set target [lindex [lsort -integer -index 1 $order] 0 0]
    set members [lindex $chains $target]

    # Nearest link of that chain
    set best ""
    set position 0
    foreach flop [lrange $members 0 end-1] {
      set successor [lindex $members [expr {$position + 1}]]
      set scd [$successor findITerm SCD]
      set q [[$flop findITerm Q] getNet]
      if {[$scd getNet] eq $q && [eco_loads $q] < $::eco_max_fanout} {
        set distance [eco_distance $inst $flop]
        if {$best eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      incr position
    }
    if {$best eq ""} {
      error "eco: chain $target has no direct link for $name"
    }
    set previous [lindex $members $best]
    set successor [lindex $members [expr {$best + 1}]]
    [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
    set successor_scd [$successor findITerm SCD]
    $successor_scd disconnect
    $successor_scd connect [[$inst findITerm Q] getNet]
    lset chains $target [linsert $members [expr {$best + 1}] $inst]
    lappend report [list $name $target [expr {[llength $members] + 1}] \
      [$previous getName] [$successor getName]]
  }
  return $report
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires and are routed again.
proc eco_release_wires {before} {
  set touched {}
  dict for {name terms} [eco_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[$::eco_block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
  return $touched
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

proc eco_write_record {file lines} {
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}
