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
