# ----------------------------------------------------------------------------
# steps.tcl: derivative steps in the stages of vgm_top
# ----------------------------------------------------------------------------

source flow/vgm_top_w512/read_path.tcl

# In the placement stages the SRAM clock pins take the lead that the tree
# stage gives them. Without it the read paths from the 512x64 SRAMs missed
# by 0.06 ns with ideal clocks, and repair went on buffering them.
proc design_step_read_sdc {} {
  if {[info exists ::env(FLOW_LIBS_FAST)]} {
    return
  }
  foreach master $::macro_clock_masters {
    foreach name [read_path_macros $master] {
      set_clock_latency [expr {-$::macro_clock_lead}] [get_pins $name/$::macro_clock_pin]
    }
  }
}

# Read paths once the tree stands
proc design_step_tree_built {} {
  read_path_report 4_clock_tree $::wave_master slow
}

proc design_step_tree_repaired {} {
  read_path_keep_lead $::macro_clock_masters $::macro_clock_pin clk_core slow $::macro_clock_lead \
    $::macro_clock_read_lead
}

proc design_step_place_report {stage} {
  read_path_report $stage $::wave_master
}

# Clock slew at the SRAM pins, held to its limit from the tree stage on
proc design_step_stage_report {stage} {
  set slew [read_path_clock_pins $stage $::macro_clock_masters $::macro_clock_pin clk_core slow \
    $::macro_clock_slew_most]
  if {$stage eq "4_clock" && $slew > $::macro_clock_slew_most} {
    error [format "clock: slew %.3f ns at an SRAM clock pin, limit %.3f" $slew $::macro_clock_slew_most]
  }
  read_path_report $stage $::wave_master slow
}

# Wave reader groups in the SRAM row: at the south end of each pin channel
# beside the table and in the free area above the table. Groups above the
# row left the cells at the south ends of the outer channels beyond the
# reach allowed in the SRAM area.
proc design_step_spare_sites {keepouts} {
  # The trial in the outline of vgm_top has no groups.
  if {$::spare_targets eq ""} {
    return {}
  }
  set block [ord::get_db_block]
  set table [[$block findInst [lindex [read_path_macros $::table_master] 0]] getBBox]

  # Channel edges beside the table and the north edge of the row
  set west_edge -1
  set east_edge [[$block getDieArea] xMax]
  set row_top 0
  foreach name [read_path_macros $::wave_master] {
    set box [[$block findInst $name] getBBox]
    set row_top [expr {max($row_top, [$box yMax])}]
    if {[$box xMax] <= [$table xMin]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } elseif {[$box xMin] >= [$table xMax]} {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }

  # A channel holds the fences of one or two SRAMs' pin cells. The group
  # stands in the fence farthest from the table, so that none of its cells
  # crosses the line between two fences.
  set points {}
  foreach {x0 x1} [list $west_edge [$table xMin] [$table xMax] $east_edge] {
    set fence_x ""
    set fence_distance -1
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {[$box xMin] < $x0 || [$box xMax] > $x1} {
          continue
        }
        set distance [expr {abs([$box xCenter] - [$table xCenter])}]
        if {$distance > $fence_distance} {
          set fence_x [$box xCenter]
          set fence_distance $distance
        }
      }
    }
    if {$fence_x eq ""} {
      error [format "spares: no fence in the channel x %.2f to %.2f" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
    }
    lappend points [list $fence_x [$table yMin]]
  }
  lappend points [list [$table xCenter] [expr {([$table yMax] + $row_top) / 2}]]

  set sites [spares_snap_sites $points $keepouts $::spare_bin $::spare_max_density]
  foreach site $sites {
    puts [format "spares: wave reader site x %.1f y %.1f" {*}[lmap value $site {ord::dbu_to_microns $value}]]
  }
  return [dict create wave_reader $sites]
}
