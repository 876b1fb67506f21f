# clock tree
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
load_scenes $::env(LAYOUT_DIR)/placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(LAYOUT_DIR)/reports
file mkdir $report_dir
set fast_scene [lindex $timing_scenes 0]_fast

# Put a buffer between each switching port and the logic it meets, so that the port's load and
# drive are those of one known cell, and keep it through later repairs. Clock ports get theirs
# from the tree.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[sta::is_clock_src [sta::get_port_pin [get_ports $name]]]} {
    continue
  }
  if {[lsearch -glob $constant_ports $name] >= 0 || ![llength [$net getITerms]]} {
    continue
  }
  # A repair buffer already there can be removed later, and logic can then reach the port, so
  # every port gets a kept buffer of its own unless one is its only load.
  set bare 0
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isDoNotTouch]} {
    set bare 1
  }
  if {$bare} {
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_nets
  }
  [$bterm getNet] setDoNotTouch 1
}
detailed_placement
puts "port buffers: $port_nets ports"

# Take the macro clock pins off the clock nets. The tree builder would put them on a macro tree
# of their own, clocked well before the flops, so they are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  dict lappend macro_clocks [[$iterm getNet] getName] $iterm
  $iterm disconnect
}

# build the trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options
report_cts -out_file $report_dir/cts.txt
foreach mode [dict keys $timing_scenes] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $timing_scenes 0]
estimate_parasitics -placement

# the nets of a tree that no clock gate separates from its root
proc ungated_nets {root} {
  global clock_buffers
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $clock_buffers} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
  }
  return $nets
}

# the pin that drives a clock net, and where it stands
proc net_source {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    lassign [$driver getAvgXY] found x y
    return [list [get_pins [$inst getName]/[[$driver getMTerm] getName]] $x $y]
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found x y
  return [list [get_ports [$bterm getName]] $x $y]
}

# place a clock buffer that the net drives, and return the net that it drives
proc add_clock_buffer {name master net x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# take a macro's clock buffers out again, leaving the pin free
proc remove_clock_buffers {iterm buffers} {
  $iterm disconnect
  foreach inst $buffers {
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        lappend nets [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}

# where a macro pin's last buffer goes: just outside the keep-out, level with the pin
proc beside_pin {iterm} {
  global dbu macro_halo
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set gap [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    return [list [expr {[$box xMax] + $gap}] $y]
  }
  return [list [expr {[$box xMin] - $gap}] $y]
}

# Hang each macro on the ungated part of its register tree, ahead of the flops by the offset at
# the fast corner, where hold binds. The chain runs from a tap net to a buffer beside the pin,
# with a repeater at least every macro_clock_hop um; delay buffers ahead of the last one set the
# arrival. A candidate tap is ranked by an estimate of the chain, and one that lands late is
# taken out again.
set chain_delay_per_um 0.25
set last_buffer_delay 30.0
set hop [expr {round($macro_clock_hop * $dbu)}]
dict for {root_name iterms} $macro_clocks {
  set root [$block findNet $root_name]
  set clock [get_name [lindex [get_property [get_ports [[lindex [$root getBTerms] 0] getName]] clocks] 0]]
  set sinks [register_clock_pins $clock]
  set target [expr {[mean_arrival $sinks $fast_scene] - $macro_clock_offset}]
  puts [format "macro clocks: %s flops at %.1f ps at %s, macro target %.1f ps" \
    $clock [expr {$target + $macro_clock_offset}] $fast_scene $target]

  set taps {}
  foreach net [ungated_nets $root] {
    lassign [net_source $net] pin x y
    lappend taps [list $net [clock_arrival $pin $fast_scene] $x $y]
  }

  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    set tag $macro_clock_prefix[regsub -all {[^A-Za-z0-9]+} $name _]
    lassign [beside_pin $iterm] pin_x pin_y
    set ranked {}
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set estimate [expr {$arrival + $chain_delay_per_um * $distance + $last_buffer_delay}]
      if {$estimate <= $target + $macro_clock_tolerance} {
        lappend ranked [list [expr {$target - $estimate}] $net $arrival $x $y]
      }
    }
    set ranked [lsort -real -index 0 $ranked]

    set placed 0
    foreach choice $ranked {
      lassign $choice short net tap_arrival x y

      # repeaters across to the pin's x, then along to its y, and the last buffer beside the pin
      set buffers {}
      set points {}
      set step [expr {$pin_x > $x ? $hop : -$hop}]
      for {set at $x} {abs($pin_x - $at) > $hop} {incr at $step} {
        lappend points [list $at $y]
      }
      set step [expr {$pin_y > $y ? $hop : -$hop}]
      for {set at [expr {[llength $points] ? $y + $step : $y}]} {abs($pin_y - $at) > $hop} {incr at $step} {
        lappend points [list $pin_x $at]
      }
      if {![llength $points]} {
        lappend points [list $x $y]
      }
      set feed $net
      foreach point $points {
        set buffer_name ${tag}_[llength $buffers]
        set feed [add_clock_buffer $buffer_name $macro_clock_repeater $feed {*}$point]
        lappend buffers [$block findInst $buffer_name]
      }
      set last_name ${tag}_last
      $iterm connect [add_clock_buffer $last_name $macro_clock_driver $feed $pin_x $pin_y]
      lappend buffers [$block findInst $last_name]
      estimate_parasitics -placement
      set arrival [clock_arrival [get_pins $name/$macro_clock_pin] $fast_scene]

      # delay buffers ahead of the last one until the arrival reaches the window
      set last [$block findInst $last_name]
      set input [lindex [lmap pin [$last getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
      while {$arrival < $target - $macro_clock_tolerance} {
        set net_in [$input getNet]
        $input disconnect
        set buffer_name ${tag}_[llength $buffers]
        $input connect [add_clock_buffer $buffer_name $macro_clock_buffer $net_in $pin_x $pin_y]
        lappend buffers [$block findInst $buffer_name]
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $name/$macro_clock_pin] $fast_scene]
      }
      if {$arrival > $target + $macro_clock_tolerance} {
        puts [format "macro clocks: %s from %s lands at %.1f ps, later than %.1f ps, trying an earlier tap" \
          $name [$net getName] $arrival $target]
        remove_clock_buffers $iterm $buffers
        continue
      }
      set placed 1
      foreach inst $buffers {
        $inst setDoNotTouch 1
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            [$pin getNet] setDoNotTouch 1
          }
        }
      }
      puts [format "macro clocks: %s tapped at %s (%.1f ps) with %d buffers, clock at %.1f ps" \
        $name [$net getName] $tap_arrival [llength $buffers] $arrival]
      break
    }
    if {!$placed} {
      error "macro clocks: no tap of $root_name brings $name within $macro_clock_tolerance ps of $target ps"
    }
  }
}

# time the port budgets from the built tree
set ::clock_tree_built 1
estimate_for_timing placement
report_port_registers tree
report_macro_clocks tree

# Order the scan chains along the clock tree now that it exists. Stitched by location alone, three
# links in four crossed clock nets and took most of the hold buffers. Ordered by clock net and
# arrival, the links between branches of different gates still took 946 of release 2.0's 2,289.
source $flow_dir/scan_restitch.tcl
estimate_for_timing placement

# Repair setup, then hold with margin, in every mode and corner. Setup repair keeps every cell at
# least its size, because its first sizing pass, which also shrinks cells, left four times as
# many ends failing as it began with.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_size_down
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement

# report the tree and the timing
estimate_for_timing placement
report_timing_summary cts
report_port_registers cts
report_macro_clocks cts
report_clock_slews cts
report_design_area

save_stage cts
