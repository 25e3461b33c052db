# ----------------------------------------------------------------------------
# macros.tcl: registers at macro pins and their placement regions
# ----------------------------------------------------------------------------

proc macros_is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Registers that a macro's output pins reach through at most levels cells
# of plain logic, such as the gate ahead of a shadow register, together with
# the cells on the way.
proc macros_output_cone {macro pin_pattern levels} {
  set registers [dict create]
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [string match $pin_pattern [[$iterm getMTerm] getName]]} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set level 0} {$level <= $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[macros_is_register $inst]} {
          dict set registers [$inst getName] $inst
        } elseif {$level < $levels} {
          dict set registers [$inst getName] $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $registers]
}

# Keeps the instances inside the box (um); other cells may still use it.
proc macros_region {name insts box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [llength $insts]
}

# The legalizer keeps every cell outside a region that is not in its group,
# and carries cells that the placer or the repairs left over a macro to the
# nearest row outside every region, often hundreds of um away. Regions only
# guide global placement, so they are removed ahead of legalization.
proc macros_release_regions {} {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        incr released
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  return $released
}
