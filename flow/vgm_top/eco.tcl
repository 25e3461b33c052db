# ----------------------------------------------------------------------------
# eco.tcl: top edits on the routed database
# ----------------------------------------------------------------------------

set eco_weak_buffers    {sg13g2_buf_1 sg13g2_buf_2}
set eco_strong_buffer   sg13g2_buf_8
set eco_long_net        600.0
set eco_hold_cell       sg13g2_dlygate4sd3_1
set eco_hold_cells      2
set eco_limit_margin    15

# ----------------------------------------------------------------------------
# Weak buffers on long wires
# ----------------------------------------------------------------------------

# Setup repair left chains of its smallest buffers on long side paths, such
# as the test-mode clear from rst_core_n to the far broadcast stages, where
# each stage drove up to 200 fF at over 1 ns of slew and missed setup in
# capture mode at sign-off by 0.29 ns. Each buffer of drive 1 or 2 whose net
# spans over 600 um (about 100 fF), clock trees aside, gets drive 8.
proc eco_net_span {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xCenter])}]
    set y0 [expr {min($y0, [$box yCenter])}]
    set x1 [expr {max($x1, [$box xCenter])}]
    set y1 [expr {max($y1, [$box yCenter])}]
  }
  return [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
}

set strong [[ord::get_db] findMaster $eco_strong_buffer]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $eco_weak_buffers || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clk* [$inst getName]]} {
    continue
  }
  if {[eco_net_span $net] > $eco_long_net} {
    $inst swapMaster $strong
    incr swapped
  }
}
puts "eco: $swapped weak buffers on long wires get $eco_strong_buffer"

# ----------------------------------------------------------------------------
# Hold at the AXI4-Lite outputs
# ----------------------------------------------------------------------------

# The layout tool's timer counts the 0.5 ns window of the source latency of
# axi_aclk as common to launch and capture and credits it as reconvergence
# pessimism, and sign-off does not. Output hold missed at sign-off by up to
# 0.37 ns at fast, on 40 of the 41 outputs, each driven straight by its
# register, which often feeds the slave's own logic or a scan output too.
# Repair against a widened minimum delay padded shared input paths and cost
# 0.47 ns of setup, so two delay cells stand in front of each port instead,
# and the other loads keep their timing. The outputs of the AXI4-Lite port
# and of the scan chain on axi_aclk have over 6 ns of setup slack.
set axi_ports {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend axi_ports [$bterm getName]
  }
}
set chain $scan_first_chain
foreach {clock count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    if {$clock eq "axi_aclk"} {
      lappend axi_ports "${scan_out_bus}\[$chain\]"
    }
    incr chain
  }
}
# A constant output, a tie or a buffer behind a tie, has no hold to meet.
proc eco_tied {net levels} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$levels > 0 && [string match sg13g2_buf* [[$inst getMaster] getName]] && $input ne "NULL"} {
      return [eco_tied [$input getNet] [expr {$levels - 1}]]
    }
  }
  return 0
}

set padded 0
foreach port $axi_ports {
  if {[eco_tied [[$block findBTerm $port] getNet] 1]} {
    continue
  }
  for {set index 0} {$index < $eco_hold_cells} {incr index} {
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_ports $port] \
      -buffer_name eco_output_hold -net_name eco_output_hold_net
  }
  incr padded
}
puts "eco: $padded outputs on axi_aclk get $eco_hold_cells $eco_hold_cell each"

# ----------------------------------------------------------------------------
# Limits on the extracted wires
# ----------------------------------------------------------------------------

# Sign-off reads the slow corner with about 1.12 times the extracted
# capacitance, which the partition's shadow registers did not meet. The
# limits are repaired with 15% in hand.
repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin

# ----------------------------------------------------------------------------
# Hold after the edits
# ----------------------------------------------------------------------------

# Stronger buffers on long wires also speed up short paths into the SRAM
# inputs, whose hold time is up to 0.8 ns at slow. Without this step the
# table SRAM's address missed hold by 0.17 ns.
flow_input_hold_lead
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# ----------------------------------------------------------------------------
# Setup after the hold repair
# ----------------------------------------------------------------------------

# Hold buffers on the test-mode clear into the AXI4-Lite slave took its
# capture-mode setup below zero on the extracted wires (-0.041 ns at slow).
# Setup is repaired once more by sizing, and the hold buffers stay.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
