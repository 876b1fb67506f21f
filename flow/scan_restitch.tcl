# scan chain order by clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]

# the cells that a net reaches through buffers and inverters
proc chain_sinks {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] ""]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      } else {
        lappend found [list $iterm [[$iterm getMTerm] getName] $inst]
      }
    }
  }
  return $found
}

# follow each chain from its scan_in to its scan_out
proc trace_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set first_si ""
  while 1 {
    set next ""
    foreach sink [chain_sinks $net] {
      lassign $sink iterm pin inst
      if {$iterm eq "port" && $pin eq "scan_out\[$index\]"} {
        return [list $first_si $flops]
      }
      if {$pin eq "SI"} {
        set next $inst
        if {$first_si eq ""} {
          set first_si $iterm
        }
      }
    }
    if {$next eq ""} {
      error "scan chain $index: no scan flop or scan_out after [$net getName]"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# members {item x y} up or down a strip, in bands that alternate direction
proc strip_order {members height upward} {
  set bands [dict create]
  foreach member $members {
    dict lappend bands [expr {[lindex $member 2] / $height}] $member
  }
  set order {}
  set direction [expr {$upward ? "-increasing" : "-decreasing"}]
  set flip 0
  foreach key [lsort -integer $direction [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    set order [concat $order [lmap member $row {lindex $member 0}]]
    set flip [expr {!$flip}]
  }
  return $order
}

# the clock net above a clock net, through buffers, inverters and clock gates, "" at the top
proc clock_parent {name} {
  global block parent_of
  if {[info exists parent_of($name)]} {
    return $parent_of($name)
  }
  set parent_of($name) ""
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set inputs [$inst findITerm CLK]
  if {$inputs eq "NULL"} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
    set parent_of($name) [[[lindex $inputs 0] getNet] getName]
  }
  return $parent_of($name)
}

# take the flops under a clock net, its own first, then each branch, the nearest next
proc take_branch {name} {
  global members centre children spread band order upward here
  if {[dict exists $members $name]} {
    set order [concat $order [strip_order [dict get $members $name] $band $upward]]
    set upward [expr {!$upward}]
    set here [dict get $centre $name]
  }
  set branches {}
  if {[dict exists $children $name]} {
    set branches [dict get $children $name]
  }
  while {[llength $branches]} {
    set nearest ""
    foreach branch $branches {
      lassign [dict get $spread $branch] sum_x sum_y count
      set distance [expr {abs($sum_x / $count - [lindex $here 0]) + abs($sum_y / $count - [lindex $here 1])}]
      if {$nearest eq "" || $distance < $shortest} {
        set nearest $branch
        set shortest $distance
      }
    }
    set branches [lsearch -all -inline -not -exact $branches $nearest]
    take_branch $nearest
  }
}

# Each chain keeps its flops, its scan_in and scan_out and its last flop, which the stitching
# chose so that no chain ends on a synchronizer's first stage. The others are taken depth first
# over the clock tree above them, so that the flops under one branch follow each other. A link
# between branches that part near the root takes the derate of both as hold step, 20 ps and more
# at the fast corner, and such links took most of the hold buffers after the tree.
set listing [open $::env(LAYOUT_DIR)/reports/scan_chains.txt w]
set links 0
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [trace_chain $index] head flops
  set head_net [$head getNet]
  set last [lindex $flops end]
  set domain [get_name [lindex [get_property [get_pins [$last getName]/CLK] clocks] 0]]

  # group the flops by the clock net at their pins
  set members [dict create]
  set centre [dict create]
  foreach flop [lrange $flops 0 end-1] {
    set box [$flop getBBox]
    dict lappend members [[[$flop findITerm CLK] getNet] getName] [list $flop \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # build the tree above those nets, with the sum of flop locations under each net
  set children [dict create]
  set spread [dict create]
  dict for {leaf group} $members {
    set x 0
    set y 0
    foreach member $group {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set count [llength $group]
    dict set centre $leaf [list [expr {$x / $count}] [expr {$y / $count}]]
    set name $leaf
    while {$name ne ""} {
      if {![dict exists $spread $name]} {
        dict set spread $name {0 0 0}
        dict lappend children [clock_parent $name] $name
      }
      lassign [dict get $spread $name] sum_x sum_y sum_count
      dict set spread $name [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$sum_count + $count}]]
      set name [clock_parent $name]
    }
  }

  # walk the tree from the top, starting nearest the scan input
  set order {}
  set upward 1
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  take_branch ""
  lappend order $last
  if {[llength $order] != [llength $flops]} {
    error "scan chain $index: [llength $order] flops ordered of [llength $flops]"
  }

  # stitch again, QN into the next SI
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set net $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    incr links
  }
  if {$net ne [[$last findITerm QN] getNet]} {
    error "scan chain $index: the last flop moved"
  }

  puts $listing "chain $index $domain [llength $order]"
  foreach flop $order {
    puts $listing "  [$flop getName]"
  }
  puts [format "scan order: chain %2d, %s, %d flops on %d clock nets under %d tree nets" \
    $index $domain [llength $order] [dict size $members] [dict size $spread]]
}
close $listing
puts "scan order: $links links stitched again"

# Remove the buffers and inverters that fed an old scan input and now drive nothing.
set removed 1
set dead 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr dead
    }
  }
}
puts "scan order: $dead unloaded buffers removed"
