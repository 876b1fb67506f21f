# signed-off constraints on the hand-off netlist at one corner

set script_name handoff_signed
source [file join [file dirname [info script]] handoff_slack.tcl]
need_env {TIMING_MODE TIMING_CORNER TIMING_NETLIST TIMING_SPEF TIMING_SDC TIMING_ROOT TIMING_HELPER
  TIMING_ARRIVALS TIMING_SLACKS}
foreach name {TIMING_NETLIST TIMING_SPEF TIMING_SDC TIMING_HELPER} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set here [pwd]
set netlist [file normalize $::env(TIMING_NETLIST)]
set spef [file normalize $::env(TIMING_SPEF)]
set sdc [file normalize $::env(TIMING_SDC)]

# netlist and parasitics of the corner
foreach lib [corner_liberty $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design spey_dpc
read_spef $spef

# Read the constraints as sign-off does: the helper, the built tree, the SDC sourced from the
# project's root, then propagated clocks.
source $::env(TIMING_HELPER)
set ::clock_tree_built 1
cd $::env(TIMING_ROOT)
if {[catch {uplevel #0 [list source $sdc]} message]} {
  fail "$sdc: $message"
}
cd $here
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The helper's arrivals keep each net's reduced model, which the later set_load does not reach.
read_spef $spef

# each clock's reference register, nearest its mean arrival
if {![array exists ::clock_arrival::chosen]} {
  fail "$sdc chose no reference register, so its port delays count from no tree"
}
set out [open $::env(TIMING_ARRIVALS) w]
puts $out "# clock arrivals of spey_dpc, $mode mode, $corner corner, ps: clock, reference pin, mean, early, late"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  set mean [mean_clock_arrival $clock]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $out [format "%s\t%s\t%.4f\t%.4f\t%.4f" $clock [get_full_name $pin] $mean $early $late]
  puts "$script_name: $clock reference [get_full_name $pin], mean [format %.4f $mean] ps, early [format %.4f $early] ps, late [format %.4f $late] ps"
}
close $out

puts "$script_name: worst setup [picoseconds [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [picoseconds [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
write_port_slacks $::env(TIMING_SLACKS) $mode $corner "[file tail $sdc] as signed off"

# the worst setup path from m_axis_tready, for the integration notes
if {[info exists ::env(TIMING_PATH)] && $::env(TIMING_PATH) ne ""} {
  with_output_to_variable text {
    report_checks -from [get_ports m_axis_tready] -path_delay max -format full_clock_expanded -digits 3
  }
  set file [open $::env(TIMING_PATH) w]
  puts $file $text
  close $file
}
