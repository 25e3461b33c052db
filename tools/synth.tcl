# ----------------------------------------------------------------------------
# synth.tcl: synthesis of one level with gatesyn
# ----------------------------------------------------------------------------

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cells first, since the first library sets the units, then the macros.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------

# The rtl check of sign-off pairs registers by name, so none may be joined
# or dropped for being constant or equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
  }
}
read_slang -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages

report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_timing.txt

write_netlist $out/synth.v

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Logic cells leave out buffers, ties and macros, as the sign-off figure does.
set total   0
set buffers 0
set ties    0
set macros  0
set area    0.0
set macro_area 0.0
foreach cell [get_cells *] {
  incr total
  set cell_area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    incr ties
  }
}
set logic [expr {$total - $macros - $buffers - $ties}]

set file [open $out/synth_counts.txt w]
puts $file [format "%-18s %10d" cells_total $total]
puts $file [format "%-18s %10d" logic_cells $logic]
puts $file [format "%-18s %10d" buffers $buffers]
puts $file [format "%-18s %10d" ties $ties]
puts $file [format "%-18s %10d" macros $macros]
puts $file [format "%-18s %10.1f" cell_area_um2 $area]
puts $file [format "%-18s %10.1f" macro_area_um2 $macro_area]
close $file
