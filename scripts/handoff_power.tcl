# power of one run

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
  puts "handoff_power: FAIL, $message"
  exit 1
}

foreach name {POWER_DESIGN POWER_SDC POWER_VCD POWER_SCOPE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design $::env(POWER_DESIGN)
set routed [expr {[file extension $design] eq ".odb"}]
if {$routed && (![info exists ::env(POWER_SPEF)] || $::env(POWER_SPEF) eq "")} {
  fail "POWER_SPEF is not set for the routed $design"
}
foreach name {POWER_DESIGN POWER_SDC POWER_VCD POWER_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set out $::env(POWER_OUT)

# typical corner
foreach lib [corner_libs typical] {
  read_liberty $lib
}

# The routed block gets its extracted parasitics and propagated clocks. The synthesized
# netlist gets neither, so its wire loads are left out.
if {$routed} {
  read_db $design
  read_spef $::env(POWER_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  puts "handoff_power: $design with the parasitics of $::env(POWER_SPEF)"
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_verilog $design
  link_design spey_dpc
  set ::clock_tree_built 0
  read_sdc $::env(POWER_SDC)
  puts "handoff_power: $design without wire parasitics"
}

# activity of the run's power window
puts "handoff_power: activity from $::env(POWER_VCD)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out.annotation.txt.new
report_power > $out.power.txt.new
report_power -format json > $out.power.json.new

# Each instance with its group as the power report counts it. The timer's is_macro property
# reads 0 on the slab macros, so they are found by their master.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] [$inst getName]
  }
}
set scene [sta::cmd_scene]
set file [open $out.instances.tsv.new w]
puts $file "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [get_cells *] {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {![llength $outputs]} {
    continue
  }
  set clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
      break
    }
  }
  if {[dict exists $macros [get_full_name $inst]]} {
    set group macro
  } elseif {$clock} {
    set group clock
  } elseif {[llength [get_pins -of_objects $inst -filter "is_register_clock == 1"]]} {
    set group register
  } else {
    set group combinational
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $file [join [list [get_full_name $inst] [get_property $inst ref_name] $group $internal $switching $leakage $total] \t]
  incr count
}
close $file

# Rename only a whole set, so that a stopped run leaves nothing that looks finished.
foreach suffix {annotation.txt power.txt power.json instances.tsv} {
  file rename -force $out.$suffix.new $out.$suffix
}
puts "handoff_power: $count instances into $out.instances.tsv"
