# ----------------------------------------------------------------------------
# clock_tree.tcl: clock trees, repair at both corners and legalization
# ----------------------------------------------------------------------------

source flow/vgm_top/stage.tcl
source flow/vgm_top/clock_report.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The partitions' clock pins are sinks with the insertion delay of their
# views, so the tree reaches them that much ahead of the top's registers,
# and the near ones wait for the far ones.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[flow_hook clock_tree_options $clock_max_skew $clock_tree_timing]
report_cts -out_file $flow_build/4_clock_tree.txt

# The tree builder may put the root buffer of a gated subtree at the far
# end of the sinks, so the weak gate drives a long wire. In the band of
# bcast2 that left the gated vector registers 0.5 ns behind the mean
# arrival once routed. Each such buffer is moved beside its gate and joins
# the gate's region, since the legalizer moves every other cell out of it.
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf* [[lindex $loads 0] getName]]} {
    continue
  }
  set buffer [lindex $loads 0]
  lassign [$gate getLocation] x y
  $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  if {[$gate getRegion] ne "NULL" && [$buffer getRegion] eq "NULL"} {
    [$gate getRegion] addInst $buffer
  }
  incr moved
}
puts "clock: $moved gated subtree roots moved beside their gates"

# Port budgets count from the mean arrival at the registers, which the
# constraints can only measure once the tree stands and its wires are
# estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $flow_sdc

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay of the AXI4-Lite tree
# ----------------------------------------------------------------------------

# The axi_aclk tree serves only the centre region and comes out far shorter
# than the core tree there. Buffers at its root are added one at a time
# until the next one would overshoot the core tree's mean arrival.
set block [ord::get_db_block]
lassign [clock_centre_range] centre_x0 centre_x1
set core_mean [lindex [clock_spread [clock_register_pins clk_core] clk_core slow $centre_x0 $centre_x1] 2]
set axi_pins [clock_register_pins axi_aclk]
set axi_port [$block findBTerm axi_aclk]
set port_box [$axi_port getBBox]
set port_xy [list [ord::dbu_to_microns [$port_box xCenter]] [ord::dbu_to_microns [$port_box yMin]]]

set step 0.0
for {set added 0} {$added <= $axi_delay_most} {incr added} {
  set axi_mean [expr {[lindex [clock_spread $axi_pins axi_aclk slow] 2] - $axi_source_mean}]
  set gap [expr {$core_mean - $axi_mean}]
  if {$added > 0} {
    set step [expr {$last_gap - $gap}]
  }
  puts [format "clock: axi_aclk %.3f ns behind the core tree's %.3f ns with %d root buffers" $gap $core_mean $added]
  if {$added == $axi_delay_most || ($added > 0 && $gap < $step / 2.0) || $gap <= 0.0} {
    break
  }
  set last_gap $gap
  set delay [insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $axi_delay_cell \
    -buffer_name axi_delay -net_name axi_delay_net -location $port_xy]
  set_dont_touch $delay
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAMs clocked ahead of the registers
# ----------------------------------------------------------------------------

flow_early_macro_clocks $macro_clock_masters $macro_clock_pin clk_core slow \
  $macro_clock_lead $macro_clock_buffer $macro_clock_buffer_delay
estimate_parasitics -placement

clock_report 4_clock_tree
flow_report_corners 4_clock_tree
design_step tree_built

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
flow_input_hold_lead
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
design_step tree_repaired

regions_adopt $region_reach
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
flow_report_timing $stage
flow_report_corners $stage
clock_report $stage
flow_report_macro_clocks $macro_clock_masters $macro_clock_pin clk_core slow \
  $flow_build/${stage}_macro_clocks.txt
design_step stage_report $stage
flow_hook stage_report $stage
puts [format "clock: utilization %.1f%%" [expr {100.0 * [flow_utilization]}]]
flow_save $stage
