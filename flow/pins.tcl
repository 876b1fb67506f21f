# pin placement
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
load_design $::env(LAYOUT_DIR)/floorplan.odb

set block [ord::get_db_block]

# The boundary is frozen at release 1.1: every signal pin goes to the centre and layer that the
# committed pin table gives, with the shape that the placer drew there.
if {$pin_table ne ""} {
  set file [open $pin_table]
  set placed 0
  foreach line [split [read $file] \n] {
    if {![regexp {^\s+"([^"]+)", "(input|output)", "(\w+)", "(M\d)", "([-0-9.]+)", "([-0-9.]+)"$} $line -> \
        name direction edge layer x y]} {
      continue
    }
    set size [expr {$layer eq $pin_layer_horizontal ? $pin_shape : [lreverse $pin_shape]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr placed
  }
  close $file
  if {$placed != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "pins: the table $pin_table places $placed pins, the design has [expr {[llength [all_inputs]] + [llength [all_outputs]]}]"
  }
  puts "pins: $placed pins from $pin_table"
} else {
  # Without a table, the pins are placed by region from the data flow.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]

  # find the lowest macro of the west column
  set west_column ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set box [$inst getBBox]
    if {$west_column eq "" || [$box xMin] < [[$west_column getBBox] xMin] ||
        ([$box xMin] == [[$west_column getBBox] xMin] && [$box yMin] < [[$west_column getBBox] yMin])} {
      set west_column $inst
    }
  }
  set ingress_top [expr {double([[$west_column getBBox] yMin]) / $dbu - $macro_halo}]

  # ingress on the west edge below the first column
  set_io_pin_constraint -pin_names [get_ports s_axis_*] \
    -region [format "left:%.3f-%.3f" $pin_corner_keepout $ingress_top]

  # egress in the middle of the east edge
  set egress_low [expr {$die_height * (1.0 - $egress_span) / 2.0}]
  set egress_high [expr {$die_height * (1.0 + $egress_span) / 2.0}]
  set_io_pin_constraint -pin_names [get_ports m_axis_*] \
    -region [format "right:%.3f-%.3f" $egress_low $egress_high]

  # test and DSP reset on the west half of the south edge
  set_io_pin_constraint -pin_names [get_ports {scan_* rst_dsp_n}] \
    -region [format "bottom:%.3f-%.3f" \
      [expr {$die_width * [lindex $test_span 0]}] [expr {$die_width * [lindex $test_span 1]}]]

  # keep each chain's ports together, in chain order from the west
  set scan_ports {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -pin_names [get_ports $scan_ports] -group -order

  # register port and fabric reset on the east half of the south edge
  set_io_pin_constraint -pin_names [get_ports {ahb_* rst_fab_n}] \
    -region [format "bottom:%.3f-%.3f" \
      [expr {$die_width * [lindex $register_span 0]}] [expr {$die_width * [lindex $register_span 1]}]]

  # fix the clocks: clk_dsp mid south, clk_fab just west of the register port
  place_pin -pin_name clk_dsp -layer $pin_layer_vertical -location [list [expr {$die_width / 2.0}] 0] \
    -force_to_die_boundary
  place_pin -pin_name clk_fab -layer $pin_layer_vertical \
    -location [list [expr {$die_width * [lindex $register_span 0] - 1.0}] 0] -force_to_die_boundary

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout -exclude top:*
}

save_stage pins
