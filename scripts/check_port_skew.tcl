# port register skew against the mean clock arrival

# Take the routed layout from SKEW_DESIGN (a DEF), its extracted parasitics from SKEW_SPEF, the
# corner (slow or fast) from SKEW_CORNER and the constraints from SKEW_SDC. Run one session a
# corner: with several corners loaded, the fast corner can take the slow corner's delays.
proc fail {message} {
  puts "check_port_skew: FAIL, $message"
  exit 1
}

foreach name {SKEW_DESIGN SKEW_SDC SKEW_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name does not name an existing file"
  }
}
set design $::env(SKEW_DESIGN)
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : ""}]
if {$corner ni {slow fast}} {
  fail "SKEW_CORNER is '$corner', not slow or fast"
}
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set limit $port_register_skew

# kit at one corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
define_corners $corner
foreach library [corner_libs $corner] {
  read_liberty -corner $corner $library
}

# layout, constraints and parasitics
puts "check_port_skew: reading $design at the $corner corner"
read_def $design
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
puts "check_port_skew: reading $::env(SKEW_SPEF)"
read_spef $::env(SKEW_SPEF)

# refuse a layout without a clock tree
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $name"
  }
  set fanout [llength [[$port getNet] getITerms]]
  if {$fanout > 16} {
    fail "no clock tree built on $name: its port drives $fanout pins directly, so the check cannot run"
  }
}

# refuse clock nets that the parasitics leave out, wholly or in part
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
    set pin [sta::get_port_pin $port]
  }
  if {$pin ne "" && [sta::is_clock $pin]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] clock nets not wholly annotated by $::env(SKEW_SPEF), first the one driven by [lindex $missing 0]"
}
puts "check_port_skew: every clock net annotated"

# registers on port paths, through combinational logic only
proc path_register {path side} {
  global register_pattern
  set pin [get_property $path $side]
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if {![regexp $register_pattern [get_property $cell ref_name]]} {
    return ""
  }
  if {$side eq "endpoint" && [get_property $pin lib_pin_name] ne "D"} {
    return ""
  }
  return [get_full_name $cell]
}

set exempt [get_ports $port_skew_exempt]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $exempt} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {$port ni $exempt} {
    lappend outputs $port
  }
}
set port_registers [dict create]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set register [path_register $path endpoint]
  if {$register ne ""} {
    dict set port_registers $register [get_name [get_property $path endpoint_clock]]
  }
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set register [path_register $path startpoint]
  if {$register ne ""} {
    dict set port_registers $register [get_name [get_property $path startpoint_clock]]
  }
}
if {[dict size $port_registers] == 0} {
  fail "no registers on port paths"
}
puts "check_port_skew: [dict size $port_registers] port registers"

# With SKEW_BREAK, write a copy of the parasitics in which the wire into the clock pin of one port
# register has 200 kilohms more, which delays that register by about 60 ps at the slow corner, and stop.
if {[info exists ::env(SKEW_BREAK)]} {
  set register [lindex [lsort [dict keys $port_registers]] 0]
  set net [get_full_name [get_nets -of_objects [get_pins $register/CLK]]]
  set source [open $::env(SKEW_SPEF)]
  set copy [open $::env(SKEW_BREAK) w]
  set net_key $net
  set register_key $register
  set ohms 1.0
  set inside 0
  set section ""
  set raised 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*R_UNIT (\S+) (K?)OHM} $line -> unit kilo]} {
      set ohms [expr {$unit * ($kilo eq "K" ? 1000.0 : 1.0)}]
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      set name [string map {\\ ""} $name]
      if {$name eq $net} {
        set net_key $index
      } elseif {$name eq $register} {
        set register_key $index
      }
    } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
      set inside [expr {$name eq $net_key || [string map {\\ ""} $name] eq $net}]
    } elseif {$inside && [regexp {^\*(\w+)} $line -> section]} {
      set inside [expr {$section ne "END"}]
    } elseif {$inside && $section eq "RES" && [regexp {^(\d+ (\S+) (\S+) )(\S+)(.*)$} $line -> head from to value tail]
              && "$register_key:CLK" in [list $from $to]} {
      set line $head[format %.6g [expr {$value + 2e5 / $ohms}]]$tail
      incr raised
    }
    puts $copy $line
  }
  close $source
  close $copy
  if {!$raised} {
    fail "no wire into $register/CLK on $net in $::env(SKEW_SPEF)"
  }
  puts "check_port_skew: wrote $::env(SKEW_BREAK) with 200 kilohms more on the wire of $net into $register/CLK"
  exit 0
}

# clock arrival of a register, midway between early and late, in ps
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "unparsed arrival of [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# the cell that drives a clock pin
proc leaf_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    return "[get_full_name $cell] [get_property $cell ref_name]"
  }
  return "port"
}

# compare each port register with the mean of its clock
set failures 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[regexp $register_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  set ports [dict keys [dict filter $port_registers value $clock]]
  if {[llength $sinks] == 0 || [llength $ports] == 0} {
    fail "$clock has [llength $sinks] registers and [llength $ports] port registers"
  }
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [arrival $pin $corner $clock]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  set offsets {}
  set over 0
  foreach register $ports {
    set time [arrival [get_pins $register/CLK] $corner $clock]
    set offset [expr {$time - $mean}]
    lappend offsets [list [expr {abs($offset)}] $offset $time $register]
    if {abs($offset) > $limit} {
      incr over
    }
  }
  set times [lsort -real [lmap entry $offsets {lindex $entry 2}]]
  set ranked [lsort -real -decreasing -index 0 $offsets]
  lassign [lindex $ranked 0] - worst - worst_register
  puts [format "  %s %s: mean insertion %.1f ps over %d registers, %d port registers %.1f to %.1f ps, farthest %+.1f ps at %s, %d over %g ps" \
    $clock $corner $mean [llength $sinks] [llength $ports] [lindex $times 0] [lindex $times end] $worst $worst_register $over $limit]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry - offset time register
    puts [format "    %+.1f ps %s, clocked by %s" $offset $register [leaf_driver [get_pins $register/CLK]]]
  }
  incr failures $over
}

if {$failures > 0} {
  puts "check_port_skew: FAIL at the $corner corner, $failures port registers more than $limit ps from their clock's mean arrival"
  exit 1
}
puts "check_port_skew: PASS, every port register within $limit ps of its clock's mean arrival at the $corner corner"
