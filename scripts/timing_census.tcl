# Setup census of a layout stage: every clk_dsp endpoint of the main mode under a slack bar at the
# slow corner, by unit and by kind of path, with the worst path of each kind.
#   CENSUS_DB      the stage's database
#   CENSUS_OUT     the report to write
#   CENSUS_BAR     slack in ps under which an endpoint counts (default 0)
#   CENSUS_PARASITICS  placement (default) or global_route; an extracted stage reads CENSUS_SPEF
#   CENSUS_SPEF    the stage's slow SPEF, when the database is routed
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set bar [expr {[info exists ::env(CENSUS_BAR)] ? $::env(CENSUS_BAR) : 0.0}]
# Port budgets follow the built tree, as the flow's stages from the tree on read them.
set ::clock_tree_built [expr {[info exists ::env(CENSUS_TREE)] ? $::env(CENSUS_TREE) : 1}]
load_scenes $::env(CENSUS_DB)
set_wire_rc -clock -layer $clock_wire_layer
set scene [lindex $timing_scenes 0]_slow
if {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""} {
  # The port budgets count from the mean arrival with these wires, so the constraints are read again.
  # Every corner takes the file, as in the flow and in sign-off: read for the slow corner alone, the
  # budgets counted from a register that the other corners saw without wires.
  read_spef $::env(CENSUS_SPEF)
  read_mode_constraints
  read_spef $::env(CENSUS_SPEF)
} elseif {[info exists ::env(CENSUS_PARASITICS)] && $::env(CENSUS_PARASITICS) eq "global_route"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# the unit of a cell path: its first level, with generate indexes folded
proc unit_of {name} {
  if {[string first . $name] < 0 && [string first / $name] < 0} {
    return top
  }
  set first [lindex [split $name ./] 0]
  regsub -all {\[[0-9]+\]} [string map {\\ {}} $first] {[*]} unit
  return $unit
}

# the kind of a path, from where it starts and where it ends
proc kind_of {start end start_unit end_unit} {
  if {$start eq "port"} { return "port to register" }
  if {$end eq "port"} { return "register to port" }
  if {$start eq "macro"} { return "SRAM to register" }
  if {$end eq "macro"} { return "register to SRAM" }
  if {$end eq "gate"} { return "clock gate enable" }
  switch -glob -- $end_unit {
    u_lanes { return "lane accumulate" }
    u_decide { return "compare" }
    u_rotation_table - u_phase_gen { return "rotation" }
    u_correct { return "correction" }
    u_pair_product { return "pair product" }
  }
  return "control ($end_unit)"
}

proc pin_role {pin} {
  global macro_master
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if {$master eq $macro_master} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return register
}

# Every path group counts, clock gating checks too, where the path ends on a clk_dsp edge.
set paths {}
foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max [expr {$bar * 1.0}] -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  if {$clock ne "" && [get_name $clock] eq "clk_dsp"} {
    lappend paths $path
  }
}
set worst_slack ""
set endpoint_lines {}
array set count {}
array set worst {}
array set unit_count {}
set bins {0 -10 -20 -40 -60 -80 -100 -150 -1000000}
array set bin_count {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst_slack eq ""} {
    set worst_slack $slack
  }
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  set start_role [pin_role $start_pin]
  set end_role [pin_role $end_pin]
  set start_unit [expr {$start_role eq "port" ? "port" : [unit_of $start_name]}]
  set end_unit [expr {$end_role eq "port" ? "port" : [unit_of $end_name]}]
  set kind [kind_of $start_role $end_role $start_unit $end_unit]
  incr count($kind)
  incr unit_count($end_unit)
  lappend endpoint_lines [format "%8.1f  %-24s %s <- %s" $slack $kind $end_name $start_name]
  if {![info exists worst($kind)]} {
    set cells [expr {[llength [get_property $path points]] / 2}]
    set worst($kind) [list $slack $start_name $end_name $cells $start_role $end_role]
  }
  set previous 0
  foreach edge [lrange $bins 1 end] {
    if {$slack < $previous && $slack >= $edge} {
      incr bin_count($previous)
      break
    }
    set previous $edge
  }
}

set report [open $::env(CENSUS_OUT) w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
say [format "census %s: %d clk_dsp endpoints under %+.1f ps at %s, worst %s ps" \
  [file tail $::env(CENSUS_DB)] [llength $paths] $bar $scene [expr {$worst_slack eq "" ? "none" : [format %.1f $worst_slack]}]]
set previous 0
foreach edge [lrange $bins 1 end] {
  if {[info exists bin_count($previous)]} {
    say [format "census slack %s to %s ps: %d" $previous [expr {$edge < -1000 ? "below" : $edge}] $bin_count($previous)]
  }
  set previous $edge
}
foreach unit [lsort [array names unit_count]] {
  say [format "census unit %s: %d" $unit $unit_count($unit)]
}
foreach kind [lsort [array names count]] {
  lassign $worst($kind) slack start end cells
  say [format "census kind %s: %d endpoints, worst %.1f ps from %s to %s (%d pins)" $kind $count($kind) $slack $start $end $cells]
}

# the SLVT share and the cell count
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *FILLER* $master] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
say [format "census cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]

# every counted endpoint
puts $report "\n== endpoints: slack, kind, endpoint <- startpoint"
foreach line $endpoint_lines {
  puts $report $line
}

# the worst path of each kind in full
foreach kind [lsort [array names count]] {
  lassign $worst($kind) slack start end cells start_role end_role
  puts $report "\n== $kind"
  set from [expr {$start_role eq "port" ? [get_ports $start] : [get_pins $start]}]
  set to [expr {$end_role eq "port" ? [get_ports $end] : [get_pins $end]}]
  with_output_to_variable text {
    report_checks -scenes $scene -from $from -to $to -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1
  }
  puts $report $text
}
close $report
