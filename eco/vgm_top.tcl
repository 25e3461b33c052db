# ----------------------------------------------------------------------------
# vgm_top.tcl: spare-cell patch routed on the released top
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl
source flow/vgm_top/clock_report.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Procedures of the patch
# ----------------------------------------------------------------------------

set eco_touched [dict create]
set eco_spares_used [dict create]

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# A pin leaves its net, a spare's tie included, and joins another. Both nets
# are routed again.
proc eco_connect {inst_name pin net_name} {
  global eco_touched eco_spares_used
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [eco_find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }

  # Ties and spares are dont_touch, and stay so after the edit.
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  dict set eco_touched [$net getName] 1
  if {[string match $::spare_prefix* [$inst getName]]} {
    dict set eco_spares_used [$inst getName] 1
  }
}

# Every instance with its master and place, to show that none changed
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $cells]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set spare_prefix top_spare_
set cells_before [eco_cells]

global_route -start_incremental
source $env(ECO_PATCH)

foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $eco_spares_used] spare cells connected, [dict size $eco_touched] nets routed again"
global_route -end_incremental

if {[eco_cells] ne $cells_before} {
  error "eco: the patch changed an instance, a master or a place"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Antenna repair would add diodes, so the routed patch is only checked.
lassign $detail_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $flow_build/6_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $flow_build/6_eco_antennas.rpt]
puts "eco: $antennas antenna violations"

if {[eco_cells] ne $cells_before} {
  error "eco: routing changed an instance, a master or a place"
}

set lines {}
foreach name [lsort [dict keys $eco_spares_used]] {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  lappend lines "used $name [[$inst getMaster] getName] [join $pins { }]"
}
foreach name [lsort [dict keys $eco_touched]] {
  lappend lines "rerouted $name"
}
set channel [open $flow_build/6_eco_changes.txt w]
puts $channel [join $lines \n]
close $channel

flow_save final

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

flow_extract final
flow_report_timing final
flow_report_corners final
clock_report final
flow_hook stage_report final
