# ----------------------------------------------------------------------------
# scan_stitch.tcl: top scan chains by location
# ----------------------------------------------------------------------------

source flow/vgm_top_w512/stage.tcl

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster $scan_buffer_cell]
set band   [ord::microns_to_dbu $scan_band]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set by_clock [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    dict lappend by_clock [scan_clock_root $inst] $inst
  }
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $scan_chains $clock]} {
    error "scan: [llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chain"
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The partitions own scan bits 0 to 15, so the top's chains are numbered on
# from scan_first_chain. The lib's scan_stitch numbers from 0.
set chain  $scan_first_chain
set report {}
foreach {clock count} $scan_chains {
  set ordered [scan_snake_order [dict get $by_clock $clock] $band]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # scan input through a buffer
    set in_net [$block findNet "${scan_in_bus}\[$chain\]"]
    if {$in_net eq "NULL"} {
      error "scan: no net on ${scan_in_bus}\[$chain\]"
    }
    set head [lindex $members 0]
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

    # last flop to the scan output, in place of the tie of the RTL
    set q [$previous findITerm Q]
    set tail_net [$q getNet]
    if {$tail_net eq "NULL"} {
      set tail_net [scan_net $block "[$previous getName]_scan_q"]
      $q connect $tail_net
    }
    set out_net [$block findNet "${scan_out_bus}\[$chain\]"]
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

    lappend report [list $chain $clock [llength $members] [$head getName] [$previous getName]]
    incr chain
  }
}

set file [open $flow_build/${stage}_chains.txt w]
puts $file [format "%-6s %-10s %7s  %s" chain clock length "first / last"]
foreach row $report {
  lassign $row index clock length first last
  puts $file [format "%-6d %-10s %7d  %s / %s" $index $clock $length $first $last]
}
close $file
puts "scan: [llength $report] chains stitched"

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven -incremental

estimate_parasitics -placement
flow_report_timing $stage
flow_save $stage
