# hand-off views
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set directory $::env(LAYOUT_DIR)
set view_dir $directory/views
file mkdir $view_dir
set corner $::env(VIEW_CORNER)

if {$corner eq "lef"} {
  read_db $directory/final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lef $view_dir/spey_dpc.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # find the reserved bundles, the full-height blockages of the bundle layer
  set layer [[[ord::get_db] getTech] findLayer $bundle_layer]
  set bundles {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend bundles [list [$box xMin] [$box xMax]]
    }
  }
  set bundles [lsort -integer -index 0 $bundles]

  # Obstruct the bundle layer only between bundles, a spacing clear of each, so that the top's
  # wires on the reserved tracks see no block metal.
  set spacing [$layer getSpacing]
  set rects {}
  set from [$die xMin]
  foreach bundle $bundles {
    lassign $bundle x1 x2
    if {$x1 - $spacing > $from} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($from) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double($x1 - $spacing) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set from [expr {$x2 + $spacing}]
  }
  # A bundle that the east edge cuts leaves a sliver narrower than a track, which stays open.
  set tracks [[$block findTrackGrid $layer] getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  if {$from + $pitch < [$die xMax]} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($from) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }

  # put them in place of the abstract's whole-layer obstruction
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set obs [lsearch -exact $lines "  OBS"]
  set at [lsearch -exact -start $obs $lines "    LAYER $bundle_layer ;"]
  if {$obs < 0 || $at < 0} {
    error "views: the abstract has no $bundle_layer obstruction to replace"
  }
  set lines [lreplace $lines [expr {$at + 1}] [expr {$at + 1}] {*}$rects]
  set file [open $lef w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "views: wrote $lef, $bundle_layer obstructed in [llength $rects] spans between [llength $bundles] bundles"
  exit
}

# one mode and corner alone, its parasitics and the constraints without driving cells
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $directory/final.odb
read_spef $directory/spey_dpc_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The func views keep their first names, so that their content stays as released.
set mode $::env(VIEW_MODE)
set name [expr {$mode eq "func" ? "spey_dpc_$corner" : "spey_dpc_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name spey_dpc $view_dir/$name.lib
puts "views: wrote $view_dir/$name.lib, $mode mode"
