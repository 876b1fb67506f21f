# port slacks of the block in a timer session

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

proc fail {message} {
  puts "$::script_name: FAIL, $message"
  exit 1
}

proc need_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

# the kit's cell and SRAM Liberty of one corner, as the layout takes them
# The sequential files come from TIMING_LIBERTY, where their clock gates pass the clock unconditionally.
proc corner_liberty {corner} {
  set ::env(LAYOUT_HOOKS) ""
  uplevel #0 [list source $::flow_dir/settings.tcl]
  need_env TIMING_LIBERTY
  set replaced 0
  set libs [lmap lib [corner_libs $corner] {
    set copy [file join $::env(TIMING_LIBERTY) [file tail $lib]]
    if {[string match *_SEQ_* [file tail $lib]]} {
      if {![file isfile $copy]} {
        fail "no copy $copy of $lib"
      }
      incr replaced
      set copy
    } else {
      set lib
    }
  }]
  if {!$replaced} {
    fail "no sequential Liberty among the libraries of the $corner corner"
  }
  return $libs
}

proc picoseconds {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  format %.3f $value
}

# Worst setup and hold slack at each port and clock: paths from an input, paths to an output. The
# max side also holds recovery and max-delay ends, the min side removal ends.
proc write_port_slacks {file mode corner source} {
  set rows {}
  foreach port [lsort [lmap port [get_ports *] {get_name $port}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[sta::is_clock_src [sta::get_port_pin $object]]} {
      dict set rows [list $port clock] [list $direction none none]
      continue
    }
    set found {}
    foreach side {max min} {
      set ends [expr {$direction eq "input"
        ? [find_timing_paths -from $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        : [find_timing_paths -to $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]}]
      foreach end $ends {
        set clock [expr {$direction eq "input" ? [get_property $end startpoint_clock] : [get_property $end endpoint_clock]}]
        set clock [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
        set slack [get_property $end slack]
        if {![dict exists $found $clock $side] || $slack < [dict get $found $clock $side]} {
          dict set found $clock $side $slack
        }
      }
    }
    if {![dict size $found]} {
      dict set rows [list $port -] [list $direction none none]
    }
    dict for {clock sides} $found {
      set values [list $direction]
      foreach side {max min} {
        lappend values [if {[dict exists $sides $side]} {picoseconds [dict get $sides $side]} else {string cat none}]
      }
      dict set rows [list $port $clock] $values
    }
  }
  set out [open $file w]
  puts $out "# Port slacks of spey_dpc, $mode mode, $corner corner, from $source"
  puts $out "# Worst slack in ps over the paths from each input or to each output, by the clock of the port's"
  puts $out "# delay. Setup includes recovery and max-delay ends, hold includes removal ends, none is untimed."
  puts $out [format "%-22s %-9s %-8s %12s %12s" port direction clock setup_ps hold_ps]
  dict for {key values} $rows {
    lassign $key port clock
    lassign $values direction setup hold
    puts $out [format "%-22s %-9s %-8s %12s %12s" $port $direction $clock $setup $hold]
  }
  close $out
  puts "$::script_name: [dict size $rows] port rows into $file"
}
