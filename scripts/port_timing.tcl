# port timing of the routed block in one mode and corner

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
  puts "port_timing: FAIL, $message"
  exit 1
}

foreach name {TIMING_MODE TIMING_CORNER TIMING_DB TIMING_SPEF TIMING_SDC TIMING_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
foreach name {TIMING_DB TIMING_SPEF TIMING_SDC} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# the corner alone, its parasitics and the constraints without driving cells
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)

# Budgets count from the ideal clock edge here. With the tree built, each input delay hangs on a
# reference register, whose clock path then adds a reconvergence credit that the views leave out.
set ::clock_tree_built 0
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# The views take each output at its own load, so the outside load goes.
set_load 0 [all_outputs]

set out [open $::env(TIMING_OUT) w]
puts $out "corner $corner mode $mode"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

# worst path from each input edge to the registers of each clock, setup and hold
set count 0
set clock_pins {}
foreach port [lsort [lmap port [all_inputs] {get_name $port}]] {
  set pin [sta::get_port_pin [get_ports $port]]
  if {[sta::is_clock_src $pin]} {
    continue
  }
  foreach rf {rise fall} {
    foreach side {max min} {
      foreach clock $clocks {
        with_output_to_variable text {
          report_checks -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
            -format json -group_path_count 1 -endpoint_path_count 1
        }
        puts $out "### input $port $rf $side $clock"
        puts $out $text

        # An end bounded by set_max_delay reports no clock path, so its clock pin is read apart.
        foreach path [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
                        -group_path_count 1 -endpoint_path_count 1] {
          set endpoint [get_property $path endpoint]
          if {[get_property $endpoint is_port] || [dict exists $clock_pins [get_full_name $endpoint]]} {
            continue
          }
          set register [get_pins -of_objects [$endpoint instance] -filter "is_register_clock == 1"]
          if {[llength $register] == 1} {
            with_output_to_variable text {report_arrival $register}
            dict set clock_pins [get_full_name $endpoint] $text
          }
        }
      }
    }
  }
  incr count
}
puts "port_timing: $count inputs"
dict for {endpoint text} $clock_pins {
  puts $out "### clock $endpoint"
  puts $out $text
}

# Clock to output, early and late, at the output's own load. A delay arc of the views carries no
# derate, since the top's own derates apply to it, so the derates go here.
unset_timing_derate
set count 0
foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
  with_output_to_variable text {report_arrival [get_ports $port]}
  puts $out "### output $port"
  puts $out $text
  incr count
}
puts "port_timing: $count outputs"
close $out
