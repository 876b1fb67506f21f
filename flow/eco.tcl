# timing ECO on the routed design
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set ::clock_tree_built 1
load_scenes $::env(LAYOUT_DIR)/route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir

# count the ends that miss on the extracted routes, in every scene, each side with its margin
proc failing_ends {} {
  global timing_scenes eco_setup_margin eco_hold_margin
  set count 0
  foreach mode [dict keys $timing_scenes] {
    set_mode $mode
    foreach scene [mode_scenes $mode] {
      foreach {side margin} [list max $eco_setup_margin min $eco_hold_margin] {
        incr count [llength [find_timing_paths -scenes $scene -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]]
      }
    }
  }
  set_mode [lindex $timing_scenes 0]
  return $count
}

extract_for_timing
set directory $::env(LAYOUT_DIR)
set kept route

# bring late port registers' clocks forward, and route what changed
global_route -start_incremental
source $flow_dir/port_skew_repair.tcl
if {$skew_resized > 0} {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  save_stage eco
  set kept eco
  extract_for_timing
  report_port_registers eco
} else {
  global_route -end_incremental
}

set failing [failing_ends]
puts "eco: $failing failing ends on the routed design"

# Repair in place and route only what changed. Each round reruns the router's early passes, so
# rounds stop once one of them gains nothing, and the design of the last round that gained is
# kept. Each round is written ahead of its extraction, which drops the router's patches.
set round 0
while {$failing > 0 && $round < $eco_rounds} {
  incr round
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  save_stage eco_round

  extract_for_timing
  set before $failing
  set failing [failing_ends]
  puts "eco: round $round leaves $failing failing ends"
  if {$failing >= $before} {
    break
  }
  report_timing_summary eco
  report_design_area
  foreach extension {odb def} {
    file rename -force $directory/eco_round.$extension $directory/eco.$extension
  }
  set kept eco
}

# with no round that gained, the routed design goes on unchanged
foreach extension {odb def} {
  file delete $directory/eco_round.$extension
  if {$kept eq "route"} {
    file copy -force $directory/route.$extension $directory/eco.$extension
  }
}
puts "eco: the $kept design goes on"
