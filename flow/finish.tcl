# fill and final checks
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set ::clock_tree_built 1
load_scenes $::env(LAYOUT_DIR)/eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set directory $::env(LAYOUT_DIR)
set report_dir $directory/reports
file mkdir $report_dir

# give back setup slack by slower thresholds, on the extracted routes
extract_for_timing
source $flow_dir/vt_recovery.tcl

# fill every gap in the rows
filler_placement $fill_cells
check_placement

# count what the router's checker and the antenna rules still find
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
puts "final antennas: [check_antennas -report_file $report_dir/final_antennas.txt] nets"
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database and the DEF before extracting, which drops the router's patches.
save_stage final
write_verilog -remove_cells [get_lib_cells $physical_cells] $directory/spey_dpc.v

# Extract once and copy it for every corner. The kit has one set of extraction rules, so the
# slow and the fast parasitics are the same.
set spef [extract_for_timing]
foreach corner $view_corners {
  file copy -force $spef $directory/spey_dpc_$corner.spef
}

# report timing, clocks and area on the extracted routes
report_timing_summary final
report_port_registers final
report_macro_clocks final
report_clock_slews final
report_design_area
report_wire_length -summary
