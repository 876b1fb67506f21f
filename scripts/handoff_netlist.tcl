# logical and physical netlists of the routed block

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
  puts "handoff_netlist: FAIL, $message"
  exit 1
}

foreach name {HANDOFF_DB HANDOFF_NETLIST HANDOFF_SUPPLY_NETLIST} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(HANDOFF_DB)]} {
  fail "no file $::env(HANDOFF_DB)"
}

foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Physical-only masters have no Liberty cell, so they are named by their LEF class.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
if {![llength $physical]} {
  fail "no fill or tap master in $::env(HANDOFF_DB)"
}
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr placed $master
  }
}
puts "handoff_netlist: physical-only cells [join [lmap {master count} $placed {string cat "$master $count"}] {, }]"

# the logical netlist for timing and simulation, the physical one with supply pins for LVS
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff_netlist: wrote $::env(HANDOFF_NETLIST) without physical-only cells"
write_verilog -include_pwr_gnd $::env(HANDOFF_SUPPLY_NETLIST)
puts "handoff_netlist: wrote $::env(HANDOFF_SUPPLY_NETLIST) with supply pins and physical-only cells"
