# placement stages
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set stage $::env(LAYOUT_STAGE)
set previous [dict get {prelim pdn scan prelim global scan repair global placed repair} $stage]
load_design $::env(LAYOUT_DIR)/$previous.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

switch $stage {
  prelim {
    # place for wire length only, as a map for the scan chains
    global_placement -density $place_density
  }
  scan {
    source $flow_dir/scan_stitch.tcl
  }
  global {
    # place again for timing from the stitched map
    global_placement -timing_driven -skip_initial_place -density $place_density

    # add the spare groups where the logic now stands
    source $flow_dir/spares.tcl

    # free the scan enable tree for later repairs
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $scan_enable_prefix* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 0
          }
        }
      }
    }
  }
  repair {
    estimate_parasitics -placement
    set_opt_config -area_per_period 20
    if {[llength $repair_settings]} {
      set_opt_config {*}$repair_settings
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin

    # Legalize before the setup repair: the timing-driven placement leaves cells on the macros
    # between channels, and moving them afterwards undid most of an earlier repair.
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup
  }
  placed {
    detailed_placement
    check_placement

    # report setup timing over every path, then by path group (settings, report_timing_summary)
    estimate_parasitics -placement
    set report_dir $::env(LAYOUT_DIR)/reports
    file mkdir $report_dir
    set summary [open $report_dir/placed_timing.txt w]
    foreach group [concat all [sta::path_group_names]] {
      set options [expr {$group eq "all" ? {} : [list -path_group [list $group]]}]
      set figures [side_summary max $options]
      if {$figures eq ""} {
        continue
      }
      set name [string map {" " _} $group]
      set line [format "placed %s setup: %s" $name $figures]
      puts $line
      puts $summary $line
      report_checks -path_delay max {*}$options -group_path_count 5 -format full_clock -digits 1 \
        -fields {slew capacitance fanout} > $report_dir/placed_$name.txt
    }
    close $summary
    report_design_area
  }
}

save_stage $stage
