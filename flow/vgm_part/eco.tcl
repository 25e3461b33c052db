# ----------------------------------------------------------------------------
# eco.tcl: partition edits on the routed database
# ----------------------------------------------------------------------------

set eco_port_buffer     sg13g2_buf_2
set eco_port_loads      {^sg13g2_(buf|dlygate|antennanp)}
set eco_limit_margin    15

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Port buffering at placement passes over the four scan inputs, which are
# stitched straight onto their first flops, and hold repair puts a cell in
# front of only some of them. Each input that reaches a cell other than a
# buffer, a delay cell or a diode gets a buffer here, after the last repair.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
      || [$bterm getName] eq $clock_port} {
    continue
  }
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp $eco_port_loads [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $eco_port_buffer \
      -buffer_name eco_port_buffer -net_name eco_port_net
    puts "eco: buffer at [$bterm getName]"
  }
}

# ----------------------------------------------------------------------------
# Limits on the extracted wires
# ----------------------------------------------------------------------------

# Sign-off reads the slow corner with 1.12 times the extracted capacitance,
# and a shadow register in the pin channel that drives the datapath below
# the SRAM band came to 345 fF there against its limit of 300. The limits
# are repaired with 15% in hand.
repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin
