# ----------------------------------------------------------------------------
# readback_lef.tcl: macro, pins and obstructions of an abstract
# ----------------------------------------------------------------------------

read_lef $env(READBACK_TECH_LEF)
read_lef $env(READBACK_CELL_LEF)
read_lef $env(READBACK_LEF)

set db  [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# read_lef names the library after the file.
set lib [$db findLib [file rootname [file tail $env(READBACK_LEF)]]]
if {$lib eq "NULL" || $lib eq ""} {
  puts "RB lef error no library read from $env(READBACK_LEF)"
  puts "RB lef end"
  exit
}

foreach master [$lib getMasters] {
  puts [format "RB lef macro %s %s %.3f %.3f" [$master getName] [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

  foreach term [$master getMTerms] {
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {$layers eq ""} {
      set layers -
    }
    puts "RB lef pin [$master getName] [$term getName] [$term getSigType] [$term getIoType] [join $layers ,]"
  }

  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  puts "RB lef obs [$master getName] [join [lsort -unique $layers] ,]"
}

puts "RB lef end"
