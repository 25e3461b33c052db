# ----------------------------------------------------------------------------
# solve.tcl: static IR drop of one rail on the flat grid
# ----------------------------------------------------------------------------

set dir  $env(FLAT_IR_DIR)
set rail $env(FLAT_IR_NET)
set_thread_count $env(FLAT_IR_THREADS)

proc rows {path} {
  set channel [open $path]
  gets $channel
  set result {}
  while {[gets $channel line] >= 0} {
    lappend result [split $line \t]
  }
  close $channel
  return $result
}

proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

foreach lef $env(FLAT_IR_LEFS) {
  read_lef $lef
}
read_lef $dir/probe.lef
read_def $dir/flat.def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $rail]
if {$net eq "NULL"} {
  error "no net $rail in the flat DEF"
}

set facts [dict create]
foreach row [rows $dir/merge.txt] {
  dict set facts {*}$row
}
set supply [dict get $facts supply_v]

# ----------------------------------------------------------------------------
# Wiring by layer
# ----------------------------------------------------------------------------

set wires [dict create]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    dict lappend wires [[$box getTechLayer] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ----------------------------------------------------------------------------
# Supply voltage
# ----------------------------------------------------------------------------

# A ground rail's current is its power over the supply net's voltage, so
# every supply net gets its voltage whichever rail is solved.
foreach supply_net [$block getNets] {
  switch [$supply_net getSigType] {
    POWER   { set_pdnsim_net_voltage -net [$supply_net getName] -voltage $supply }
    GROUND  { set_pdnsim_net_voltage -net [$supply_net getName] -voltage 0 }
  }
}
puts "flat_ir: $rail of a $supply V supply"

# ----------------------------------------------------------------------------
# Taps as the only sources
# ----------------------------------------------------------------------------

# The solver feeds a net at every pin it has, so a pin left on the net would
# be a source of its own.
if {[llength [$net getBTerms]] > 0} {
  error "net $rail has pins in the flat DEF; only the taps may feed it"
}
set port [odb::dbBTerm_create $net flat_ir_tap_$rail]
$port setSigType [$net getSigType]
$port setIoType INOUT
set pin [odb::dbBPin_create $port]
set half [expr {[ord::microns_to_dbu $env(FLAT_IR_TAP_UM)] / 2}]
set taps 0
foreach row [rows $dir/taps.tsv] {
  lassign $row tap_net layer_name x y
  if {$tap_net ne $rail} {
    continue
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "tap layer $layer_name is not in the technology"
  }
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  set on_layer [expr {[dict exists $wires $layer_name] ? [dict get $wires $layer_name] : {}}]
  if {![inside $on_layer $cx $cy]} {
    error "tap $rail $layer_name ($x, $y) lies on no $rail wire of that layer"
  }
  odb::dbBox_create $pin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  incr taps
}
if {$taps == 0} {
  error "no tap of $rail"
}
$pin setPlacementStatus FIRM
puts "flat_ir: $taps taps of $rail, $env(FLAT_IR_TAP_UM) um square"

# ----------------------------------------------------------------------------
# Probes on the partitions' supply pins
# ----------------------------------------------------------------------------

# The voltage file holds instance pins only, so cells of no power on the
# partition pins report the voltage there.
set master [[ord::get_db] findMaster flat_ir_probe_$rail]
set probe_half [expr {[$master getWidth] / 2}]
set placed 0
set skipped 0
foreach row [rows $dir/probes.tsv] {
  lassign $row name copy probe_net layer_name x y
  if {$probe_net ne $rail} {
    continue
  }
  set on_layer [expr {[dict exists $wires $layer_name] ? [dict get $wires $layer_name] : {}}]
  if {![inside $on_layer $x $y]} {
    incr skipped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - $probe_half}] [expr {$y - $probe_half}]
  $inst setPlacementStatus FIRM
  [$inst findITerm $rail] connect $net
  set_pdnsim_inst_power -inst $name -power 0
  incr placed
}
puts "flat_ir: probes $placed placed, $skipped on no $rail wire"

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

set count 0
set missing 0
set total 0.0
foreach row [rows $dir/power.tsv] {
  lassign $row name region watts
  if {[$block findInst $name] eq "NULL"} {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
puts [format "flat_ir: power set on %d instances, %d not found, %.6e W" $count $missing $total]
if {$missing > 0} {
  error "$missing instances of the power table are not in the flat DEF"
}

# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

set start [clock milliseconds]
analyze_power_grid -net $rail -enable_em -voltage_file $dir/$rail.voltage.csv -error_file $dir/$rail.errors \
  -em_outfile $dir/$rail.current.csv
puts [format "flat_ir: solve of %s took %.1f s" $rail [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "flat_ir: done"
