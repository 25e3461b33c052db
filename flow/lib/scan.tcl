# ----------------------------------------------------------------------------
# scan.tcl: scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# Instance paths of the reset synchronizers, one a line, as synthesis lists
# them. Their stages stay plain flops.
proc scan_read_excluded {file} {
  set paths {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend paths [string trim $line]
    }
  }
  close $channel
  return $paths
}

proc scan_is_excluded {name excluded} {
  foreach path $excluded {
    if {[string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Replaces each plain flop by its scan twin under the same name, so that
# register names still pair with the RTL. SCD stays open until the stitch.
proc scan_swap {mapping excluded enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }

  set swapped 0
  set kept    0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $mapping $master_name]} {
      continue
    }
    set name [$inst getName]
    if {[scan_is_excluded $name $excluded]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster [dict get $mapping $master_name]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept synchronizer stages kept"
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------

# Follows the clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Orders flops along a snake of horizontal bands, so that neighbours in a
# chain are neighbours on the die.
proc scan_snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitches the scan flops of each clock into its chains. chains holds pairs
# of clock port and chain count; ports are taken in that order.
proc scan_stitch {chains in_bus out_bus buffer_cell band_um} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set buffer [$db findMaster $buffer_cell]
  set band   [ord::microns_to_dbu $band_um]

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }

  set by_clock [dict create]
  foreach inst $flops {
    dict lappend by_clock [scan_clock_root $inst] $inst
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains $clock]} {
      error "scan: [llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chain"
    }
  }

  set chain 0
  set report {}
  foreach {clock count} $chains {
    set ordered [scan_snake_order [dict get $by_clock $clock] $band]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last  [expr {($part + 1) * $total / $count - 1}]
      set members [lrange $ordered $first $last]

      # scan input through a buffer
      set in_net  [$block findNet "${in_bus}\[$chain\]"]
      set head    [lindex $members 0]
      set head_net [scan_net $block "scan_chain${chain}_in"]
      lassign [$head getLocation] x y
      scan_buffer $block $buffer "scan_in_buffer$chain" $in_net $head_net $x $y
      [$head findITerm SCD] connect $head_net

      # flop to flop
      set previous $head
      foreach inst [lrange $members 1 end] {
        set q [$previous findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [scan_net $block "[$previous getName]_scan_q"]
          $q connect $net
        }
        [$inst findITerm SCD] connect $net
        set previous $inst
      }

      # last flop to the scan output, replacing the tie of the RTL
      set q [$previous findITerm Q]
      set tail_net [$q getNet]
      if {$tail_net eq "NULL"} {
        set tail_net [scan_net $block "[$previous getName]_scan_q"]
        $q connect $tail_net
      }
      set out_net [$block findNet "${out_bus}\[$chain\]"]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          set unused 1
          foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set unused 0
            }
          }
          if {$unused} {
            odb::dbInst_destroy $driver
          }
        }
      }
      lassign [$previous getLocation] x y
      scan_buffer $block $buffer "scan_out_buffer$chain" $tail_net $out_net $x $y

      lappend report [list $chain $clock [llength $members] [[lindex $members 0] getName] [$previous getName]]
      incr chain
    }
  }
  return $report
}
