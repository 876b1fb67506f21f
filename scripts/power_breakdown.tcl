# power breakdown data

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
  puts "power_breakdown: FAIL, $message"
  exit 1
}

foreach name {POWER_DESIGN POWER_SPEF POWER_SDC POWER_VCD POWER_SCOPE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {POWER_DESIGN POWER_SPEF POWER_SDC POWER_VCD} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
if {[file extension $::env(POWER_DESIGN)] ne ".odb"} {
  fail "$::env(POWER_DESIGN) is not a routed database"
}
set out $::env(POWER_OUT)
file mkdir [file dirname $out]

# read the routed block at the typical corner
foreach lib [corner_libs typical] {
  read_liberty $lib
}
read_db $::env(POWER_DESIGN)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
puts "power_breakdown: $::env(POWER_DESIGN) with the parasitics of $::env(POWER_SPEF)"

# annotate the window's activity
puts "power_breakdown: activity from $::env(POWER_VCD)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out.annotation.txt.new
report_power > $out.power.txt.new

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# record the clocks and units
set file [open $out.info.tsv.new w]
puts $file "key\tvalue"
puts $file "dbu_per_micron\t[$block getDbUnitsPerMicron]"
foreach clk [all_clocks] {
  puts $file "clock_period_s:[get_name $clk]\t[expr {[get_property $clk period] * 1e-12}]"
}
# Keep the design groups at full precision to check the instance sums against.
set groups [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} {
  lassign [lrange $groups 0 3] internal switching leakage total
  set groups [lrange $groups 4 end]
  puts $file "design_w:$group\t$internal $switching $leakage $total"
}
puts $file "vcd\t$::env(POWER_VCD)"
puts $file "design\t$::env(POWER_DESIGN)"
puts $file "spef\t$::env(POWER_SPEF)"
close $file

# The slab macros read is_macro 0 in the timer, so they are found by their master.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}

# write each instance's power and each pin's activity
set inst_file [open $out.instances.tsv.new w]
puts $inst_file "instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pin_file [open $out.pins.tsv.new w]
puts $pin_file "instance\tpin\tdirection\tis_clock\tis_register_clock\tdensity\tduty\torigin\tpin_cap_f"
set registers {}
set count 0
foreach inst [get_cells *] {
  set pins [get_pins -of_objects $inst]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {![llength $outputs]} {
    continue
  }
  set name [get_full_name $inst]
  set clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
      break
    }
  }
  set register [llength [get_pins -of_objects $inst -filter "is_register_clock == 1"]]
  if {[dict exists $macros $name]} {
    set group macro
  } elseif {$clock} {
    set group clock
  } elseif {$register} {
    set group register
    lappend registers $inst
  } else {
    set group combinational
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $inst_file [join [list $name [get_property $inst ref_name] $group $internal $switching $leakage $total] \t]
  foreach pin $pins {
    lassign [get_property $pin activity] density duty origin
    set port [sta::Pin_liberty_port $pin]
    set cap [expr {$port eq "NULL" ? 0.0 : [$port capacitance $scene max]}]
    puts $pin_file [join [list $name [get_property $pin name] [get_property $pin direction] \
      [sta::is_clock $pin] [get_property $pin is_register_clock] $density $duty $origin $cap] \t]
  }
  incr count
}
close $inst_file
close $pin_file
puts "power_breakdown: $count instances, [llength $registers] registers"

# write each net's capacitance
set file [open $out.nets.tsv.new w]
puts $file "net\tcap_f\tpin_cap_f\twire_cap_f"
foreach net [get_nets *] {
  puts $file [join [list [get_full_name $net] [$net capacitance $scene max] [$net pin_capacitance $scene max] \
    [$net wire_capacitance $scene max]] \t]
}
close $file

# write connectivity, pin places and routed length from the database
set file [open $out.layout.tsv.new w]
puts $file "kind\tname\tpin\tnet\tdirection\tx_dbu\ty_dbu"
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    puts $file [join [list pin $name [[$iterm getMTerm] getName] [string map {\\ {}} [$net getName]] \
      [$iterm getIoType] $x $y] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $file [join [list port [string map {\\ {}} [$bterm getName]] - [string map {\\ {}} [$net getName]] \
    [$bterm getIoType] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \t]
}
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts $file [join [list net [string map {\\ {}} [$net getName]] - - [$net getSigType] $length 0] \t]
}
close $file

# The second pass keeps each register's data, scan, reset and output pins at their duty but with no
# transitions, so the internal power left is what the clock pin alone draws.
set quiet {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set duty [lindex [get_property $pin activity] 1]
    dict lappend quiet $duty $pin
  }
}
dict for {duty pins} $quiet {
  set_power_activity -pins $pins -activity 0 -duty $duty
}
set file [open $out.clock_pins.tsv.new w]
puts $file "instance\tinternal_w\tswitching_w\tleakage_w"
foreach inst $registers {
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $file [join [list [get_full_name $inst] $internal $switching $leakage] \t]
}
close $file
puts "power_breakdown: clock-pin pass on [llength $registers] registers with [dict size $quiet] duty groups"

# rename only a whole set
foreach suffix {annotation.txt power.txt info.tsv instances.tsv pins.tsv nets.tsv layout.tsv clock_pins.tsv} {
  file rename -force $out.$suffix.new $out.$suffix
}
puts "power_breakdown: raw data in $out.*"
