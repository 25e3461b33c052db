# ----------------------------------------------------------------------------
# reset_sync_list.tcl: paths of the reset synchronizer instances
# ----------------------------------------------------------------------------

set top  $::env(SYNTH_TOP)
set out  $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_keep_hierarchy -all
read_slang -top $top {*}$::env(SYNTH_RTL)
write_elaborated_rtl -keep_hier $out/hierarchy.sv

# ----------------------------------------------------------------------------
# Instances by module
# ----------------------------------------------------------------------------

set file [open $out/hierarchy.sv]
set module ""
while {[gets $file line] >= 0} {
  if {[regexp {^module (\S+)\(} $line -> name]} {
    set module $name
    set children($module) {}
  } elseif {[regexp {^  (\S+) (\S+) \($} $line -> type name]} {
    lappend children($module) $type $name
  }
}
close $file

# ----------------------------------------------------------------------------
# Walk from the top
# ----------------------------------------------------------------------------

# Parameter variants of the wrapper are written under names that start with
# the module name, so the match is on the prefix.
set paths {}
set pending [list $top ""]
while {[llength $pending] > 0} {
  set pending [lassign $pending module prefix]
  if {![info exists children($module)]} {
    continue
  }
  foreach {type name} $children($module) {
    set path [expr {$prefix eq "" ? $name : "$prefix.$name"}]
    if {[string match vgm_reset_sync* $type]} {
      lappend paths $path
    } else {
      lappend pending $type $path
    }
  }
}

set file [open $out/reset_sync.txt w]
foreach path [lsort $paths] {
  puts $file $path
}
close $file
puts "reset synchronizers: [llength $paths]"
