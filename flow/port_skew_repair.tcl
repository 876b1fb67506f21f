# port register skew on the extracted routes

# A port register whose clock arrives more than port_skew_target ps after its clock's mean at the
# slow corner gets the buffer with the slowest output edge on its clock path one size up. The
# extracted routes put the west port registers about 10 ps later than the tree's estimate did.
set port_skew_target [expr {$port_register_skew - 10.0}]
set port_skew_passes 3
set skew_scene [lindex $timing_scenes 0]_slow
set_mode [lindex $timing_scenes 0]

# the slowest edge at a pin in the slow scene
proc pin_slew {pin} {
  global skew_scene
  with_output_to_variable text {report_slews -scenes $skew_scene $pin}
  set worst 0.0
  foreach pair [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
    foreach slew [split $pair :] {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set skew_resized 0
for {set pass 0} {$pass < $port_skew_passes} {incr pass} {
  # find the late port registers
  set ports [port_register_pins]
  set late {}
  foreach clock [all_clocks] {
    set sinks [register_clock_pins [get_name $clock]]
    set members [dict create]
    foreach sink $sinks {
      dict set members [get_full_name $sink] 1
    }
    set mean [mean_arrival $sinks $skew_scene]
    foreach pin $ports {
      if {[dict exists $members [get_full_name $pin]] && [clock_arrival $pin $skew_scene] - $mean > $port_skew_target} {
        lappend late $pin
      }
    }
  }
  puts "port skew: pass $pass, [llength $late] port registers over $port_skew_target ps"
  if {![llength $late]} {
    break
  }

  # on each late register's clock path, the buffer with the slowest edge that can grow
  set chosen [dict create]
  foreach pin $late {
    set best ""
    set best_slew 0.0
    set net [get_nets -of_objects $pin]
    while 1 {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set inst [$driver instance]
      set at [lsearch -exact $clock_buffers [get_property $inst ref_name]]
      if {$at < 0} {
        break
      }
      set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
      if {$at < [llength $clock_buffers] - 1 && ($db_inst eq "NULL" || ![$db_inst isDoNotTouch])} {
        set slew [pin_slew $driver]
        if {$slew > $best_slew} {
          set best $inst
          set best_slew $slew
        }
      }
      set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
    if {$best ne ""} {
      dict set chosen [get_full_name $best] $best
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name inst} $chosen {
    set at [lsearch -exact $clock_buffers [get_property $inst ref_name]]
    replace_cell $inst [get_lib_cells [lindex $clock_buffers [expr {$at + 1}]]]
    incr skew_resized
  }
}
puts "port skew: $skew_resized clock buffers sized up"
