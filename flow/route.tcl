# routing stages
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set stage $::env(LAYOUT_STAGE)
set previous [dict get {groute cts route groute} $stage]
set ::clock_tree_built 1
load_scenes $::env(LAYOUT_DIR)/$previous.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir

switch $stage {
  groute {
    # route on the gcell grid, and stop on overflow
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose

    # judge the timing on the global routes
    estimate_for_timing global_routing
    report_timing_summary groute_before_repair

    # repair what the routes changed, then route the changed nets again
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -skip_size_down
    repair_timing -recover_power 100 -setup_margin $power_recovery_margin
    # Pad only the ends under the margin, where the router can be told so. By default its repair
    # also pads ends that meet the margin narrowly, which took 4,147 buffers where 610 ends were under it.
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repaired.rpt

    estimate_for_timing global_routing
    report_timing_summary groute
    report_port_registers groute
    report_design_area
    save_stage groute
  }
  route {
    # route in detail, with the router's own antenna cure
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

    # repair what antennas remain, and route those nets again
    set antennas [check_antennas -report_file $report_dir/route_antennas.txt]
    puts "route antennas: $antennas nets"
    if {$antennas > 0} {
      repair_antennas -ratio_margin $antenna_margin
      detailed_placement
      detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
      puts "route antennas after repair: [check_antennas -report_file $report_dir/route_antennas.txt] nets"
    }
    save_stage route

    # time the extracted routes
    extract_for_timing
    report_timing_summary route
    report_port_registers route
    report_macro_clocks route
    report_design_area
  }
}
