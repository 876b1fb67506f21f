# area record of a layout
#   AREA_DB          the stage's database (default build/layout/final.odb)
#   AREA_GROUTE_LOG  the global route log (default logs/groute.log beside the database)
#   AREA_REFERENCE   a DEF of the netlist before sizing (default floorplan.def beside the database)
#   AREA_SDC         the constraints that name the clocks (default the functional mode's)
#   AREA_OUT         the record to write; the raw tables go beside it
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

proc fail {message} {
  puts "area_record: FAIL, $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting AREA_DB build/layout/final.odb]
set layout_dir [file dirname $design]
set groute_log [setting AREA_GROUTE_LOG $layout_dir/logs/groute.log]
set reference [setting AREA_REFERENCE $layout_dir/floorplan.def]
set sdc [setting AREA_SDC [file join $flow_dir .. constraints spey_dpc_func.sdc]]
set out [setting AREA_OUT ""]
if {$out eq ""} {
  fail "AREA_OUT is not set"
}
foreach path [list $design $sdc] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
if {[file extension $design] ne ".odb"} {
  fail "$design is not a database"
}
set raw $out.raw
file mkdir $raw

# read the database with the typical libraries and the clocks
foreach lib [corner_libs typical] {
  read_liberty $lib
}
read_db $design
read_sdc $sdc
puts "area_record: read $design"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc box_fields {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc plain {name} {
  string map {\\ {}} $name
}

# write outline, settings and sources
set file [open $raw/info.tsv w]
puts $file "key\tvalue"
puts $file "dbu\t$dbu"
puts $file "die\t[box_fields [$block getDieArea]]"
puts $file "core\t[box_fields [$block getCoreArea]]"
puts $file "macro_master\t$macro_master"
puts $file "macro_halo\t$macro_halo"
puts $file "shortest_row\t$shortest_row"
puts $file "channel_width\t$channel_width"
puts $file "tap_cell\t$tap_cell"
puts $file "fill_cells\t$fill_cells"
puts $file "utilization\t$utilization"
puts $file "place_density\t$place_density"
puts $file "scan_flop_pattern\t$scan_flop_pattern"
puts $file "register_pattern\t$register_pattern"
puts $file "reset_sync_master\t$reset_sync_master"
puts $file "macro_clock_prefix\t$macro_clock_prefix"
puts $file "scan_enable_prefix\t$scan_enable_prefix"
puts $file "bundle_layer\t$bundle_layer"
puts $file "routing_adjustment\t$routing_adjustment"
puts $file "buffer_pattern\t$buffer_pattern"
puts $file "design\t[file normalize $design]"
puts $file "groute_log\t[file normalize $groute_log]"
puts $file "reference\t[file normalize $reference]"
puts $file "sdc\t[file normalize $sdc]"
close $file

# write rows
set file [open $raw/rows.tsv w]
puts $file "row\tsite\tsite_width\tsite_height\tsites\tx_min\ty_min\tx_max\ty_max"
set rows 0
foreach row [$block getRows] {
  set site [$row getSite]
  puts $file [join [list [$row getName] [$site getName] [$site getWidth] [$site getHeight] [$row getSiteCount] \
    {*}[box_fields [$row getBBox]]] \t]
  incr rows
}
close $file
puts "area_record: $rows rows"

# write macros by master, with any halo the database holds
set file [open $raw/macros.tsv w]
puts $file "instance\tmaster\torient\tstatus\tx_min\ty_min\tx_max\ty_max\thalo"
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [$inst getHalo]
  set halo_fields [expr {$halo eq "NULL" ? "none" : [join [box_fields $halo] ,]}]
  puts $file [join [list [plain [$inst getName]] [$master getName] [$inst getOrient] [$inst getPlacementStatus] \
    {*}[box_fields [$inst getBBox]] $halo_fields] \t]
  incr macro_count
}
close $file
if {$macro_count == 0} {
  fail "no block instances in $design"
}
puts "area_record: $macro_count macros"

# write placement blockages and routing obstructions
set file [open $raw/blockages.tsv w]
puts $file "kind\tlayer\tsoft\tmax_density\tx_min\ty_min\tx_max\ty_max"
foreach blockage [$block getBlockages] {
  puts $file [join [list placement - [$blockage isSoft] [$blockage getMaxDensity] {*}[box_fields [$blockage getBBox]]] \t]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  puts $file [join [list routing [expr {$layer eq "NULL" ? "-" : [$layer getName]}] - - {*}[box_fields $box]] \t]
}
close $file

# write the size of every master in the libraries
set file [open $raw/masters.tsv w]
puts $file "master\ttype\twidth\theight"
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $file [join [list [$master getName] [$master getType] [$master getWidth] [$master getHeight]] \t]
  }
}
close $file

# write track pitches
set file [open $raw/tracks.tsv w]
puts $file "layer\tdirection\tpitch_x\tpitch_y"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  set pitch_x 0
  set pitch_y 0
  if {$grid ne "NULL"} {
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    if {[llength $xs] > 1} { set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}] }
    if {[llength $ys] > 1} { set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}] }
  }
  puts $file [join [list [$layer getName] [$layer getDirection] $pitch_x $pitch_y] \t]
}
close $file

# Take the clock and register groups from the timer, as the power breakdown does, so that both
# records put a cell in the same group.
set group [dict create]
foreach inst [get_cells *] {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {![llength $outputs]} {
    continue
  }
  set clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
      break
    }
  }
  if {$clock} {
    dict set group [get_full_name $inst] clock
  } elseif {[llength [get_pins -of_objects $inst -filter "is_register_clock == 1"]]} {
    dict set group [get_full_name $inst] register
  } else {
    dict set group [get_full_name $inst] combinational
  }
}
puts "area_record: [dict size $group] cells with outputs grouped by the timer"

# write every instance and the signal connections
set cells [open $raw/cells.tsv w]
puts $cells "instance\tmaster\tmaster_type\tsource\tgroup\tstatus\tx_min\ty_min\tx_max\ty_max"
set pins [open $raw/connections.tsv w]
puts $pins "instance\tpin\tnet\tdirection"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $group $name]} {
    set kind [dict get $group $name]
  } else {
    set kind none
  }
  puts $cells [join [list $name [$master getName] [$master getType] [$inst getSourceType] $kind \
    [$inst getPlacementStatus] {*}[box_fields [$inst getBBox]]] \t]
  incr count
  if {$kind eq "none"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    puts $pins [join [list $name [[$iterm getMTerm] getName] [plain [$net getName]] [$iterm getIoType]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $pins [join [list "" [plain [$bterm getName]] [plain [$net getName]] [$bterm getIoType]] \t]
}
close $cells
close $pins
puts "area_record: $count instances written"

# write the boundary pins
set file [open $raw/ports.tsv w]
puts $file "port\tsignal\tdirection\tlayer\tx_min\ty_min\tx_max\ty_max"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [join [list [plain [$bterm getName]] [$bterm getSigType] [$bterm getIoType] \
        [[$box getTechLayer] getName] {*}[box_fields $box]] \t]
    }
  }
}
close $file
puts "area_record: [llength [$block getBTerms]] ports written to $raw"

# tables and checks
set python [setting PYTHON python3]
set status [catch {
  exec $python [file join [file dirname [info script]] area_record.py] --raw $raw --groute-log $groute_log \
    --reference $reference --out $out >@ stdout 2>@ stderr
} message]
if {$status} {
  fail "the tables could not be made ($message)"
}
