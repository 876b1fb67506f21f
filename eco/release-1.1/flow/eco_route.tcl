# functional ECO: route the touched nets alone
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set directory $::env(LAYOUT_DIR)
read_db $directory/edited.odb
set block [ord::get_db_block]
set report_dir $directory/reports
file mkdir $report_dir

set handle [open $directory/touched_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set touched $name 1
}
close $handle

# Hold every other net: its wires become special wires, which the router keeps as they are.
# The router otherwise reroutes neighbours and clock trunks as well.
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wires ($shapes shapes), [dict size $touched] nets to route"

# route what is left
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $report_dir/eco_groute_congestion.rpt -verbose
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
write_def $directory/touched_routed.def
puts "eco: wrote $directory/touched_routed.def"
