# threshold recovery on the extracted routes

# Cells of the faster flavour whose paths keep more slack than they need take the slower flavour
# of the same footprint. The flavours differ only in their implant layers, so no wire moves. Each
# pass takes the cells above a slack step, times the design again and puts back every changed cell
# on a path that fell under the margin.
proc vt_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# the worst setup path of the main mode's slow corner
proc worst_setup_path {} {
  global vt_recovery_scene
  set worst ""
  foreach path [find_timing_paths -scenes $vt_recovery_scene -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc func_setup_wns {} {
  set path [worst_setup_path]
  expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# the cells on the worst paths of every end under a slack
proc cells_under {slack} {
  global vt_recovery_scene
  set cells [dict create]
  foreach path [find_timing_paths -scenes $vt_recovery_scene -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 4 -slack_max $slack] {
    foreach point [get_property $path points] {
      dict set cells [get_full_name [[get_property $point pin] instance]] 1
    }
  }
  return $cells
}

# the pins over the slew limit, and the cells that drive them
proc slew_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set first [list [$pin instance]]
    } else {
      set first [lmap driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        $driver instance
      }]
    }
    # The driver's own input edges count too, so the cells one level back are taken as well.
    foreach inst $first {
      lappend drivers [get_full_name $inst]
      foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          lappend drivers [get_full_name [$driver instance]]
        }
      }
    }
  }
  lsort -unique $drivers
}

# Slower cells drive slower edges, so the recovery keeps the repair's slew margin under the kit's
# 320 ps limit.
set_max_transition [expr {320.0 * (1.0 - $slew_margin / 100.0)}] [current_design]
set vt_recovery_scene [lindex $timing_scenes 0]_slow
set_mode [lindex $timing_scenes 0]
set swapped 0
set restored 0
foreach {from to step} $vt_recovery_steps {
  # choose the cells of this step, those on no path under the step's slack
  set critical [cells_under $step]
  set chosen {}
  foreach inst [get_cells *] {
    set flavour [vt_flavour [get_property $inst ref_name]]
    if {![llength $flavour] || [lindex $flavour 1] ne $from} {
      continue
    }
    set stem [lindex $flavour 0]
    if {[regexp $register_pattern [get_property $inst ref_name]] || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    # Buffers and inverters were sized for their slew by the repair, and keep their flavour.
    if {[regexp $buffer_pattern [get_property $inst ref_name]]} {
      continue
    }
    if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} {
      continue
    }
    if {![llength [get_lib_cells -quiet $stem$to]] || [sta::is_clock [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]]} {
      continue
    }
    if {![dict exists $critical [get_full_name $inst]]} {
      lappend chosen [list $inst $stem]
    }
  }
  foreach item $chosen {
    lassign $item inst stem
    replace_cell $inst [get_lib_cells $stem$to]
  }

  # put back the changed cells on paths under the margin, the worst path first
  set changed [dict create]
  foreach item $chosen {
    dict set changed [get_full_name [lindex $item 0]] [lindex $item 1]
  }
  set back 0
  while {[func_setup_wns] < $vt_recovery_margin} {
    set path [worst_setup_path]
    set found 0
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      set name [get_full_name $inst]
      if {[dict exists $changed $name]} {
        replace_cell $inst [get_lib_cells [dict get $changed $name]$from]
        dict unset changed $name
        incr back
        set found 1
      }
    }
    if {!$found} {
      break
    }
  }
  # put back the changed cells that drive a slew over the limit
  while 1 {
    set found 0
    foreach name [slew_drivers] {
      if {[dict exists $changed $name]} {
        replace_cell [get_cells $name] [get_lib_cells [dict get $changed $name]$from]
        dict unset changed $name
        incr back
        set found 1
      }
    }
    if {!$found} {
      break
    }
  }
  set kept [expr {[llength $chosen] - $back}]
  incr swapped $kept
  incr restored $back
  puts [format "vt recovery: %s to %s above %.0f ps, %d cells changed, %d put back, setup WNS %.1f ps" \
    $from $to $step [llength $chosen] $back [func_setup_wns]]
}
puts "vt recovery: $swapped cells changed flavour, $restored put back"
