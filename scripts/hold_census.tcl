# Hold buffer census of a layout stage
#   CENSUS_DB      the stage's database
#   CENSUS_OUT     the report to write
#   CENSUS_SPEF    extracted parasitics of a routed stage, CORNER standing for the corner's name
#   CENSUS_PARASITICS  placement (default) or global_route, without CENSUS_SPEF
#   CENSUS_STAGES  earlier stages, in flow order, whose DEF beside the database dates each buffer
#                  (default cts groute route eco)
#   CENSUS_KEEP    slack in ps that an end keeps when buffers are judged spare (default the ECO's margin)
#   CENSUS_TABLE   a table of every hold buffer (optional)
#   CENSUS_LINKS   a table of every scan link (optional)
#   CENSUS_REMOVE  1 to time the ends again without the spare buffers and then without any
#                  (placement estimates only)
#   CENSUS_HOLD_PATTERN  names of the hold buffers (default ^hold[0-9]+$)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set database [file normalize $::env(CENSUS_DB)]
set stage [file rootname [file tail $database]]
set hold_pattern [setting CENSUS_HOLD_PATTERN {^hold[0-9]+$}]
set spef [setting CENSUS_SPEF ""]
set remove [setting CENSUS_REMOVE 0]
if {$remove && ($spef ne "" || [setting CENSUS_PARASITICS placement] ne "placement")} {
  error "hold census: CENSUS_REMOVE needs placement estimates, which the merged nets can be given again"
}

# load the stage in every scene
set ::clock_tree_built 1
load_scenes $database
set_wire_rc -clock -layer $clock_wire_layer
set scenes {}
foreach mode [dict keys $timing_scenes] {
  lappend scenes {*}[mode_scenes $mode]
}
set fast_scene [lindex $timing_scenes 0]_fast
if {$spef ne ""} {
  foreach scene $scenes {
    set file [string map [list CORNER [lindex [split $scene _] end]] $spef]
    puts "hold census: reading $file for $scene"
    read_spef -corner $scene $file
  }
  set parasitics "extracted, [file tail $spef]"
} elseif {[setting CENSUS_PARASITICS placement] eq "global_route"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Check the session against the stage's own summary: a census timed otherwise than the stage
# would count the wrong ends.
set check_lines {}
set mismatches {}
set summary [file join [file dirname $database] reports ${stage}_timing.txt]
set reported [dict create]
if {[file exists $summary]} {
  set stream [open $summary]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\S+ (\S+) \S+ hold: WNS (-?[0-9.]+) ps} $line -> scene wns]} {
      if {![dict exists $reported $scene] || $wns < [dict get $reported $scene]} {
        dict set reported $scene $wns
      }
    }
  }
  close $stream
}
foreach mode [dict keys $timing_scenes] {
  set_mode $mode
  foreach scene [mode_scenes $mode] {
    set worst [get_property [lindex [find_timing_paths -scenes $scene -path_delay min -group_path_count 1 -sort_by_slack \
      -endpoint_path_count 1] 0] slack]
    set line [format "  %s hold WNS %.1f ps in this session" $scene $worst]
    if {[dict exists $reported $scene]} {
      append line [format ", %.1f ps in %s" [dict get $reported $scene] [file tail $summary]]
      if {abs($worst - [dict get $reported $scene]) > 0.5} {
        lappend mismatches $scene
      }
    }
    lappend check_lines $line
  }
}
set_mode [lindex $timing_scenes 0]
if {[llength $mismatches]} {
  puts [join $check_lines \n]
  error "hold census: hold WNS in [join $mismatches {, }] differs from [file tail $summary] by over 0.5 ps; give the stage's own parasitics"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {name} {
  global hold_pattern
  regexp $hold_pattern $name
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the unit of a cell path: its first level, with generate indexes folded
proc unit_of {name} {
  if {[string first . $name] < 0 && [string first / $name] < 0} {
    return top
  }
  set first [lindex [split $name ./] 0]
  regsub -all {\[[0-9]+\]} [string map {\\ {}} $first] {[*]} unit
  return $unit
}

# find the hold buffers
set hold_insts [dict create]
foreach inst [$block getInsts] {
  if {[is_hold [$inst getName]]} {
    dict set hold_insts [$inst getName] $inst
  }
}
puts "hold census: [dict size $hold_insts] hold buffers in $stage"

# Date each buffer by the first earlier stage whose DEF lists it; the rest belong to this stage.
set dated [dict create]
foreach earlier [setting CENSUS_STAGES {cts groute route eco}] {
  if {$earlier eq $stage} {
    break
  }
  set def [file join [file dirname $database] $earlier.def]
  if {![file exists $def]} {
    puts "hold census: no $def, so no buffer is dated to $earlier"
    continue
  }
  set stream [open $def]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name] && [dict exists $hold_insts $name] && ![dict exists $dated $name]} {
      dict set dated $name $earlier
    }
  }
  close $stream
}
foreach name [dict keys $hold_insts] {
  if {![dict exists $dated $name]} {
    dict set dated $name $stage
  }
}

# Group the buffers into chains: a head is driven by something other than a hold buffer.
set head_of [dict create]
set chain_members [dict create]
dict for {name inst} $hold_insts {
  set driver [[[signal_iterm $inst 0] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [[$driver getInst] getName]]} {
    continue
  }
  set queue [list $name]
  while {[llength $queue]} {
    set queue [lassign $queue member]
    dict set head_of $member $name
    dict lappend chain_members $name $member
    foreach iterm [[[signal_iterm [dict get $hold_insts $member] 1] getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [is_hold $load]} {
        lappend queue $load
      }
    }
  }
}
puts "hold census: [dict size $chain_members] chains"

# the clock pin of a register, macro or clock gate
proc clock_pin_of {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# early and late rising clock arrival at a pin at the fast corner
proc clock_edges {pin} {
  global fast_scene
  with_output_to_variable text {report_arrival -scene $fast_scene $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {0.0 0.0}
}

# The clock nets from a net up to the root, each as {net gate early late}: the nearest clock gate
# above it, and the arrivals at its driver.
proc tree_path {net} {
  global tree_memo
  set name [$net getName]
  if {[info exists tree_memo($name)]} {
    return $tree_memo($name)
  }
  set driver [$net getFirstOutput]
  set above {}
  set gate root
  if {$driver eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    set edges [expr {$bterm eq "" ? {0.0 0.0} : [clock_edges [sta::get_port_pin [get_ports [$bterm getName]]]]}]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set edges [clock_edges [sta::db_to_sta_pin $driver]]
    set input [expr {[string match ICG* $master] ? [$inst findITerm CLK] : [signal_iterm $inst 0]}]
    if {[regexp {^(ICG|BUF|INV|CKINV)} $master] && $input ne "" && [$input getNet] ne "NULL"} {
      set above [tree_path [$input getNet]]
      set gate [expr {[string match ICG* $master] ? [$inst getName] : [lindex $above 0 1]}]
    } else {
      set gate [$inst getName]
    }
  }
  set tree_memo($name) [linsert $above 0 [list $name $gate {*}$edges]]
}

# clock facts of a clocked instance: leaf net, nearest gate, gates up to the root, and the early,
# late and mid arrival at the fast corner
proc clock_facts {inst} {
  global facts_memo
  set name [$inst getName]
  if {[info exists facts_memo($name)]} {
    return $facts_memo($name)
  }
  set iterm [clock_pin_of $inst]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    set facts_memo($name) {}
    return {}
  }
  set path [tree_path [$iterm getNet]]
  set depth [llength [lsort -unique [lmap level $path {expr {[lindex $level 1] eq "root" ? [continue] : [lindex $level 1]}}]]]
  lassign [clock_edges [sta::db_to_sta_pin $iterm]] early late
  set facts_memo($name) [list [lindex $path 0 0] [lindex $path 0 1] $depth [expr {($early + $late) / 2.0}] $early $late $path]
}

# How two clocked instances relate: the relation, the step of mid arrivals (capture less launch),
# the hold step (late capture less early launch, less the pessimism that the shared part of the
# tree takes back) and the driver of the last shared net.
proc clock_relation {launch capture} {
  lassign $launch launch_leaf launch_gate - launch_mid launch_early - launch_path
  lassign $capture capture_leaf capture_gate - capture_mid - capture_late capture_path
  if {$launch_leaf eq $capture_leaf} {
    set relation "same leaf net"
  } elseif {$launch_gate eq $capture_gate} {
    set relation "other leaf, same gate"
  } else {
    set relation "other gate"
  }
  set shared [dict create]
  foreach level $capture_path {
    dict set shared [lindex $level 0] $level
  }
  set common ""
  foreach level $launch_path {
    if {[dict exists $shared [lindex $level 0]]} {
      set common $level
      break
    }
  }
  set credit [expr {$common eq "" ? 0.0 : [lindex $common 3] - [lindex $common 2]}]
  list $relation [expr {$capture_mid - $launch_mid}] [expr {$capture_late - $launch_early - $credit}] \
    [expr {$common eq "" ? "none" : [lindex $common 0]}]
}

# the role of a path's startpoint and the kind of its endpoint
proc start_role {pin} {
  global macro_master register_pattern
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {$master eq $macro_master} {
    return SRAM
  }
  if {[regexp $register_pattern $master]} {
    return register
  }
  return other
}

proc end_kind {pin} {
  global macro_master register_pattern
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set master [get_property [$pin instance] ref_name]
  if {$master eq $macro_master} {
    return "SRAM input"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  if {[regexp $register_pattern $master]} {
    switch -- [get_property $pin lib_pin_name] {
      SI { return "scan input" }
      D { return "data input" }
      default { return "register [get_property $pin lib_pin_name]" }
    }
  }
  return "other"
}

# The delay that the hold buffers on a path add, in all and buffer by buffer: each buffer from its
# input to the pin after it, which takes in the wire that it drives.
proc hold_delay {path} {
  set total 0.0
  set each {}
  set name ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [expr {[get_property $pin is_port] ? "" : [get_full_name [$pin instance]]}]
    if {$name ne "" && $inst ne $name} {
      lappend each [list $name [expr {$arrival - $start}]]
      set total [expr {$total + $arrival - $start}]
      set name ""
    }
    if {$name eq "" && [is_hold $inst] && [get_property $pin direction] eq "input"} {
      set name $inst
      set start $arrival
    }
  }
  list $total $each
}

# Time the worst path through each buffer in each scene. The estimate without the buffers is the
# slack less the delay of every hold buffer on that path, and the worst estimate over the ends
# a buffer reaches stands for it. Each end keeps its worst path through hold buffers too.
proc margin_for {stage} {
  global hold_margin eco_hold_margin
  expr {$stage in {eco final} ? $eco_hold_margin : $hold_margin}
}
array set timing {}
array set end_path {}
set all_ends [dict create]
foreach mode [dict keys $timing_scenes] {
  set_mode $mode
  foreach scene [mode_scenes $mode] {
    puts "hold census: timing the buffers in $scene"
    dict for {name inst} $hold_insts {
      set paths [find_timing_paths -through [sta::db_to_sta_pin [signal_iterm $inst 1]] -path_delay min \
        -scenes $scene -group_path_count 100000 -endpoint_path_count 1]
      set best ""
      foreach path $paths {
        set slack [get_property $path slack]
        lassign [hold_delay $path] delay each
        set estimate [expr {$slack - $delay}]
        set end [get_full_name [get_property $path endpoint]]
        dict set all_ends $end [get_property $path endpoint]
        if {![info exists end_path($end,$scene)] || $estimate < [lindex $end_path($end,$scene) 0]} {
          set end_path($end,$scene) [list $estimate $slack $each]
        }
        if {$best eq "" || $estimate < [lindex $best 2]} {
          set best [list $slack $delay $estimate [llength $each] [get_property $path startpoint] \
            [get_property $path endpoint] [llength $paths]]
        }
      }
      set timing($name,$scene) $best
    }
  }
}
set_mode [lindex $timing_scenes 0]

# each buffer's record, from its worst path at the fast corner of the main mode
set mean_fast [mean_arrival [register_clock_pins clk_dsp] $fast_scene]
set records [dict create]
dict for {name inst} $hold_insts {
  set best $timing($name,$fast_scene)
  if {$best eq ""} {
    foreach scene $scenes {
      if {$timing($name,$scene) ne ""} {
        set best $timing($name,$scene)
        break
      }
    }
  }
  set record [dict create stage [dict get $dated $name] master [[$inst getMaster] getName] \
    head [dict get $head_of $name] chain [llength [dict get $chain_members [dict get $head_of $name]]]]
  if {$best eq ""} {
    dict set record kind "untimed"
    dict set record end ""
    dict set records $name $record
    continue
  }
  lassign $best slack delay estimate buffers start_pin end_pin ends
  set role [start_role $start_pin]
  set kind [end_kind $end_pin]
  set end_name [get_full_name $end_pin]
  dict set record end $end_name
  dict set record end_pin $end_pin
  dict set record start [get_full_name $start_pin]
  dict set record kind $kind
  dict set record path "$role to $kind"
  dict set record ends $ends
  dict set record on_path $buffers
  dict set record unit [expr {$kind eq "output port" ? "port" : [unit_of $end_name]}]

  # launch and capture clocks
  set launch {}
  set capture {}
  if {$role in {register SRAM}} {
    set launch [clock_facts [sta::sta_to_db_inst [$start_pin instance]]]
  }
  if {$kind ne "output port"} {
    set capture [clock_facts [sta::sta_to_db_inst [$end_pin instance]]]
  }
  set hold_step ""
  set common "-"
  if {[llength $launch] && [llength $capture]} {
    lassign [clock_relation $launch $capture] relation skew hold_step common
    dict set record leaves "[lindex $launch 0] -> [lindex $capture 0]"
    dict set record gates "[lindex $launch 1] ([lindex $launch 2]) -> [lindex $capture 1] ([lindex $capture 2])"
  } elseif {[llength $capture]} {
    set relation "from port"
    set skew [expr {[lindex $capture 3] - $mean_fast}]
    dict set record leaves "port -> [lindex $capture 0]"
    dict set record gates "port -> [lindex $capture 1] ([lindex $capture 2])"
  } elseif {[llength $launch]} {
    set relation "to port"
    set skew [expr {$mean_fast - [lindex $launch 3]}]
    dict set record leaves "[lindex $launch 0] -> port"
    dict set record gates "[lindex $launch 1] ([lindex $launch 2]) -> port"
  } else {
    set relation "unclocked"
    set skew 0.0
    dict set record leaves "-"
    dict set record gates "-"
  }
  dict set record hold_step $hold_step
  dict set record common $common
  dict set record relation $relation
  dict set record skew $skew

  # the scenes whose estimate misses 0 ps and those under the stage's margin
  set margin [margin_for [dict get $dated $name]]
  set missing {}
  set under {}
  set worst ""
  foreach scene $scenes {
    set entry $timing($name,$scene)
    if {$entry eq ""} {
      dict set record estimate,$scene ""
      continue
    }
    lassign $entry scene_slack scene_delay scene_estimate
    dict set record slack,$scene $scene_slack
    dict set record delay,$scene $scene_delay
    dict set record estimate,$scene $scene_estimate
    if {$scene_estimate < 0} {
      lappend missing $scene
    }
    if {$scene_estimate < $margin} {
      lappend under $scene
    }
    if {$worst eq "" || $scene_estimate < $worst} {
      set worst $scene_estimate
    }
  }
  dict set record worst $worst
  dict set record missing [expr {[llength $missing] ? [join $missing +] : "none"}]
  dict set record under [expr {[llength $under] ? [join $under +] : "none"}]
  dict set records $name $record
}

# bins of the mid step and of the hold step, capture less launch at the fast corner
set step_bins {-10 "under -10" 0 "-10 to 0" 5 "0 to 5" 10 "5 to 10" 20 "10 to 20" 40 "20 to 40" "" "40 and over"}
set hold_bins {0 "under 0" 5 "0 to 5" 10 "5 to 10" 15 "10 to 15" 20 "15 to 20" 30 "20 to 30" "" "30 and over"}
proc bin_of {bins value} {
  if {$value eq ""} {
    return none
  }
  foreach {edge label} $bins {
    if {$edge eq "" || $value < $edge} {
      return $label
    }
  }
}

proc bin_labels {bins} {
  lmap {edge label} $bins {set label}
}

proc tally {field} {
  global records
  set counts [dict create]
  dict for {name record} $records {
    dict incr counts [expr {[dict exists $record $field] ? [dict get $record $field] : "-"}]
  }
  return $counts
}

set report [open $::env(CENSUS_OUT) w]
proc say {{line ""}} {
  global report
  puts $line
  puts $report $line
}

proc say_counts {title counts} {
  say "$title:"
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    say [format "  %6d  %s" $count $key]
  }
}

say [format "hold census %s: %d hold buffers in %d chains, parasitics: %s" \
  [file tail $database] [dict size $hold_insts] [dict size $chain_members] $parasitics]
foreach line $check_lines {
  say $line
}
say

say_counts "buffers by stage" [tally stage]
say_counts "buffers by cell" [tally master]
say_counts "buffers by endpoint kind" [tally kind]
say_counts "buffers by path" [tally path]
say_counts "buffers by unit of the endpoint" [tally unit]
say_counts "buffers by clock relation" [tally relation]
say_counts "buffers by scenes that miss 0 ps without them (estimate)" [tally missing]
say_counts "buffers by scenes under the stage's margin without them (estimate)" [tally under]

# stage by kind
say
say "buffers by stage and endpoint kind:"
set kinds [lsort [dict keys [tally kind]]]
set stages [dict keys [tally stage]]
foreach kind $kinds {
  set line [format "  %-22s" $kind]
  foreach each $stages {
    set count 0
    dict for {name record} $records {
      if {[dict get $record stage] eq $each && [dict get $record kind] eq $kind} {
        incr count
      }
    }
    append line [format "  %s %5d" $each $count]
  }
  say $line
}

# relation against the mid step and the hold step
proc say_bins {title field bins selected} {
  global records
  say
  say $title
  say [format "  %-24s %s" "" [join [lmap bin [bin_labels $bins] {format %12s $bin}] ""]]
  foreach relation $selected {
    set counts [dict create]
    dict for {name record} $records {
      if {[dict exists $record relation] && [dict get $record relation] eq $relation} {
        dict incr counts [bin_of $bins [dict get $record $field]]
      }
    }
    say [format "  %-24s %s" $relation [join [lmap bin [bin_labels $bins] {
      format %12d [expr {[dict exists $counts $bin] ? [dict get $counts $bin] : 0}]
    }] ""]]
  }
}
set relations [lsort [dict keys [tally relation]]]
say_bins "buffers by clock relation and mid step (capture less launch at $fast_scene, ps):" skew $step_bins $relations
say_bins "buffers by clock relation and hold step (late capture less early launch less the shared part's pessimism, ps):" \
  hold_step $hold_bins [lsearch -all -inline -not $relations *port*]
set commons [tally common]
say
say "buffers by the last clock net that launch and capture share ([dict size $commons] nets, the first fifteen):"
foreach {common count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $commons] 0 29] {
  say [format "  %6d  %s" $count $common]
}

# the ends, each once, with its worst record
set end_records [dict create]
dict for {name record} $records {
  set end [dict get $record end]
  if {$end eq ""} {
    continue
  }
  if {![dict exists $end_records $end] || [dict get $record worst] < [dict get [dict get $end_records $end] worst]} {
    dict set end_records $end $record
  }
}
set end_kinds [dict create]
dict for {end record} $end_records {
  dict incr end_kinds [dict get $record kind]
}
say
say_counts "endpoints reached by hold buffers, by kind ([dict size $end_records] in all)" $end_kinds
set chain_lengths [dict create]
dict for {head members} $chain_members {
  dict incr chain_lengths [format "%2d buffers" [llength $members]]
}
say_counts "chains by length" $chain_lengths

# Buffers that the stage could spare: per end, take buffers off its worst path, the fastest first,
# while every scene keeps the bar. A buffer is spare when every end whose path holds it can spare it.
set keep [setting CENSUS_KEEP $eco_hold_margin]
array set reached {}
array set spared {}
foreach end [dict keys $all_ends] {
  set order [dict create]
  foreach scene $scenes {
    if {[info exists end_path($end,$scene)]} {
      foreach item [lindex $end_path($end,$scene) 2] {
        lassign $item buffer delay
        dict set delay_of $scene $buffer $delay
        if {![dict exists $order $buffer] || $delay > [dict get $order $buffer]} {
          dict set order $buffer $delay
        }
      }
    }
  }
  set removed [dict create]
  foreach {buffer delay} [lsort -stride 2 -index 1 -real $order] {
    incr reached($buffer)
    set fits 1
    foreach scene $scenes {
      if {![info exists end_path($end,$scene)]} {
        continue
      }
      set taken [expr {[dict exists $removed $scene] ? [dict get $removed $scene] : 0.0}]
      set own [expr {[dict exists $delay_of $scene $buffer] ? [dict get $delay_of $scene $buffer] : 0.0}]
      if {[lindex $end_path($end,$scene) 1] - $taken - $own < $keep} {
        set fits 0
        break
      }
    }
    if {$fits} {
      incr spared($buffer)
      foreach scene $scenes {
        if {[dict exists $delay_of $scene $buffer]} {
          dict set removed $scene [expr {([dict exists $removed $scene] ? [dict get $removed $scene] : 0.0) \
            + [dict get $delay_of $scene $buffer]}]
        }
      }
    }
  }
  unset -nocomplain delay_of
}
set spare_counts [dict create]
set unjudged 0
dict for {name record} $records {
  if {![info exists reached($name)]} {
    incr unjudged
  } elseif {[info exists spared($name)] && $spared($name) == $reached($name)} {
    dict incr spare_counts "[dict get $record stage], [dict get $record path]"
    dict set records $name spare 1
  }
}
say
say_counts "buffers that every end they reach could spare and keep $keep ps in every scene\
 ([tcl::mathop::+ 0 {*}[dict values $spare_counts]] in all, $unjudged on no worst path)" $spare_counts

# the ten ends of each kind of path that need their buffers most
foreach kind [lsort [dict keys [tally path]]] {
  set members {}
  dict for {end record} $end_records {
    if {[dict exists $record path] && [dict get $record path] eq $kind && [dict get $record worst] ne ""} {
      lappend members [list [dict get $record worst] $end $record]
    }
  }
  say
  say "worst $kind ends, by estimate without buffers (ps per scene: $scenes):"
  foreach member [lrange [lsort -real -index 0 $members] 0 9] {
    lassign $member worst end record
    say [format "  %s <- %s" $end [dict get $record start]]
    say [format "    %s, %s, mid step %+.1f ps, hold step %s ps, shared to %s" [dict get $record relation] \
      [dict get $record gates] [dict get $record skew] \
      [expr {[dict get $record hold_step] eq "" ? "-" : [format %+.1f [dict get $record hold_step]]}] [dict get $record common]]
    say [format "    chain of %d, %d on the path, stage %s" [dict get $record chain] [dict get $record on_path] [dict get $record stage]]
    say "    estimate [join [lmap scene $scenes {
      expr {[dict get $record estimate,$scene] eq "" ? "-" : [format %.1f [dict get $record estimate,$scene]]}
    }] /], slack now [format %.1f [dict get $record slack,$fast_scene]] at $fast_scene"
  }
}

# every buffer, one line each
if {[setting CENSUS_TABLE ""] ne ""} {
  set table [open $::env(CENSUS_TABLE) w]
  set fields {stage master head chain on_path kind path unit relation skew hold_step common missing under spare start end leaves gates}
  puts $table [join [concat buffer $fields [lmap scene $scenes {string cat slack_$scene}] \
    [lmap scene $scenes {string cat delay_$scene}]] \t]
  dict for {name record} $records {
    set line [list $name]
    foreach field $fields {
      lappend line [expr {[dict exists $record $field] ? [dict get $record $field] : ""}]
    }
    foreach prefix {slack delay} {
      foreach scene $scenes {
        lappend line [expr {[dict exists $record $prefix,$scene] ? [format %.2f [dict get $record $prefix,$scene]] : ""}]
      }
    }
    puts $table [join $line \t]
  }
  close $table
}

# Walk every scan input back through buffers and inverters to the flop or port that drives it.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set holds 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $holds]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [list flop $inst $holds]
    }
    if {[is_hold [$inst getName]]} {
      incr holds
    }
    set net [[signal_iterm $inst 0] getNet]
  }
  return [list none "" $holds]
}

set mid_bins $step_bins
set link_counts [dict create]
set link_buffers [dict create]
set link_lines {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  lassign [scan_source $si] type source holds
  set capture [clock_facts $inst]
  lassign $capture leaf gate depth arrival
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$type eq "flop"} {
    set launch [clock_facts $source]
    set source_name [$source getName]
    lassign $launch source_leaf source_gate
    lassign [clock_relation $launch $capture] relation skew hold_step common
  } else {
    set source_name $source
    set source_leaf "-"
    set source_gate "-"
    set relation "from port"
    set skew [expr {$arrival - $mean_fast}]
    set hold_step ""
    set common "-"
  }
  foreach {table value} [list mid $skew hold $hold_step] {
    set key "$table|$relation|[bin_of [set ${table}_bins] $value]"
    dict incr link_counts $key
    dict incr link_buffers $key $holds
  }
  set slack [get_property [sta::db_to_sta_pin $si] slack_min]
  lappend link_lines [join [list [$inst getName] [format %.3f $x] [format %.3f $y] $leaf $gate $depth \
    [format %.2f $arrival] $source_name $source_leaf $source_gate [format %.2f $skew] \
    [expr {$hold_step eq "" ? "" : [format %.2f $hold_step]}] $common $holds [format %.2f $slack]] \t]
}
foreach {table title} {mid "mid step" hold "hold step"} {
  say
  say "scan links by clock relation and $title at $fast_scene (ps): links/hold buffers on them"
  set bins [set ${table}_bins]
  say [format "  %-24s %s" "" [join [lmap bin [bin_labels $bins] {format %12s $bin}] ""]]
  set total_links 0
  set total_buffers 0
  foreach relation {"same leaf net" "other leaf, same gate" "other gate" "from port"} {
    set line [format "  %-24s" $relation]
    foreach bin [bin_labels $bins] {
      set key "$table|$relation|$bin"
      set links [expr {[dict exists $link_counts $key] ? [dict get $link_counts $key] : 0}]
      set buffers [expr {[dict exists $link_buffers $key] ? [dict get $link_buffers $key] : 0}]
      append line [format "%12s" "$links/$buffers"]
      incr total_links $links
      incr total_buffers $buffers
    }
    say $line
  }
  say "  $total_links links, $total_buffers hold buffers on them"
}
if {[setting CENSUS_LINKS ""] ne ""} {
  set table [open $::env(CENSUS_LINKS) w]
  puts $table [join {flop x y leaf gate depth arrival source source_leaf source_gate step hold_step common holds slack_min} \t]
  puts $table [join $link_lines \n]
  close $table
}

# Take the spare buffers out and then the rest, and time the ends again each time, to check the
# estimates.
if {$remove} {
  set ends [dict values $all_ends]
  set spare_names [lmap {name record} $records {expr {[dict exists $record spare] ? $name : [continue]}}]
  say
  say "ends timed again without the [llength $spare_names] spare buffers, against the bar of $keep ps:"
  if {[llength $spare_names]} {
    remove_buffers [get_cells $spare_names]
    estimate_parasitics -placement
  }
  foreach mode [dict keys $timing_scenes] {
    set_mode $mode
    foreach scene [mode_scenes $mode] {
      set short 0
      set worst ""
      foreach path [find_timing_paths -to $ends -path_delay min -scenes $scene -group_path_count 1000000 \
          -endpoint_path_count 1] {
        set slack [get_property $path slack]
        incr short [expr {$slack < $keep}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set design [get_property [lindex [find_timing_paths -scenes $scene -path_delay min -group_path_count 1 -sort_by_slack \
        -endpoint_path_count 1] 0] slack]
      say [format "  %-14s %5d ends under the bar, worst %.1f ps, design hold WNS %.1f ps" $scene $short $worst $design]
    }
  }
  set_mode [lindex $timing_scenes 0]
  remove_buffers [get_cells [lmap name [dict keys $hold_insts] {expr {$name in $spare_names ? [continue] : $name}}]]
  estimate_parasitics -placement
  say
  say "ends timed again without hold buffers: under 0 ps and under the stage margin, against the estimate"
  set bare [dict create]
  foreach mode [dict keys $timing_scenes] {
    set_mode $mode
    foreach scene [mode_scenes $mode] {
      set timed [dict create]
      foreach path [find_timing_paths -to $ends -path_delay min -scenes $scene -group_path_count 1000000 \
          -endpoint_path_count 1] {
        dict set timed [get_full_name [get_property $path endpoint]] [get_property $path slack]
      }
      set counts {0 0 0 0}
      set error_sum 0.0
      set compared 0
      dict for {end record} $end_records {
        set margin [margin_for [dict get $record stage]]
        set estimate [dict get $record estimate,$scene]
        if {$estimate eq "" || ![dict exists $timed $end]} {
          continue
        }
        set slack [dict get $timed $end]
        lset counts 0 [expr {[lindex $counts 0] + ($slack < 0)}]
        lset counts 1 [expr {[lindex $counts 1] + ($estimate < 0)}]
        lset counts 2 [expr {[lindex $counts 2] + ($slack < $margin)}]
        lset counts 3 [expr {[lindex $counts 3] + ($estimate < $margin)}]
        set error_sum [expr {$error_sum + abs($slack - $estimate)}]
        incr compared
      }
      say [format "  %-14s under 0: %5d timed, %5d estimated; under margin: %5d timed, %5d estimated; mean gap %.1f ps over %d ends" \
        $scene {*}$counts [expr {$compared ? $error_sum / $compared : 0.0}] $compared]
      dict for {end slack} $timed {
        dict lappend bare $end $slack
      }
    }
  }
  set met 0
  set padded 0
  dict for {end record} $end_records {
    set margin [margin_for [dict get $record stage]]
    if {[dict exists $bare $end] && [tcl::mathfunc::min {*}[dict get $bare $end]] >= $margin} {
      incr met
      incr padded [dict get $record on_path]
    }
  }
  say "  $met ends met the margin in every scene without hold buffers, and $padded buffers stand on their worst paths"
}
close $report
