# layout settings

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {L R SL} {string cat $platform/lef/asap7sc7p5t_28_ ${flavor}_1x_220121a.lef}]
set macro_master fakeram7_256x256
set macro_lef $platform/lef/$macro_master.lef
set cell_gds [lmap flavor {L R SL} {string cat $platform/gds/asap7sc7p5t_28_ ${flavor}_220121a.gds}]
set layer_tech $platform/KLayout/asap7.lyt
set slow_libs [concat \
  [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz]] \
  [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib]] \
  $platform/lib/NLDM/$macro_master.lib]
set site asap7sc7p5t
# Scan flops stay in LVT as the clock tree sees them, beside the platform's own bars. Timing repair
# may size them up to SDFHx2 only: the larger flops cost half as much again at every clock edge.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL*
  DFF*_R DFF*_SL SDF*_R SDF*_SL ICG*_R ICG*_SL ICG*DC_* SDFHx3* SDFHx4*
}

# floorplan
# Release 4.0's outline of 71,876 um2 at 1.6:1, sized from release 3.0's region densities (41 to
# 48% against a target of 60%). Release 3.0 had 360.396 x 225.450 um and 30 um channels at 63%.
set die_size {339.120 211.950}
set core_margin 2.16
set utilization 0.72
set utilization_tolerance 0.01
set aspect_ratio 1.6
set channel_width 28.0
set bank_gap 1.5
set column_orientations {MY R0 MY R0 MY R0}
# A macro's slice and bank are the first two numbers in its name.
set macro_name_pattern {^\D*(\d+)\D+(\d+)}
set macro_halo 2.0
set shortest_row 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# reserved M7 bundles, counted in tracks from the west edge of the outline
set bundle_layer M7
set bundle_period 48
set bundle_tracks 16

# scan
set scan_chains 16
set scan_flop_map {
  {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} {SDFH\1_\2}
}
set scan_flop_pattern {^SDFH}
set register_pattern {^(DFF|SDF|DHL|DLL)}
set reset_sync_master {^DFFASR}
set scan_domains {clk_dsp clk_fab}
set scan_length_margin 0.10
set scan_band_height 5.4
set scan_enable_port scan_en
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_prefix scan_enable_
set scan_out_buffer BUFx2_ASAP7_75t_L

# spare groups for metal-only changes, on a grid of columns by rows over the core
set spare_grid {8 5}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cells {
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
}

# pins
# The committed pin table fixes every signal pin from release 2.0 on. A pin's shape is length by
# width on the horizontal layer, turned on the vertical one.
set pin_table doc/pins.rst
set pin_shape {0.084 0.024}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 5.0
set egress_span 0.5
set test_span {0.04 0.44}
set register_span {0.56 0.96}

# power grid, VDD and VSS alternating at half the pitch
# M5 straps of 0.12 um every 2.7 um gave an estimated static drop of 2.7% against the 2% limit, hence these.
set rail_width 0.018
set m5_strap {width 0.216 pitch 4.32}
set m6_strap {width 0.288 pitch 4.32}
set m7_strap_width 0.544
set m7_spans_per_strap 2

# The grid's own V6 arrays stand 34 nm apart and the kit's deck wants 45, so the cuts are spaced out.
set v6_cut_pitch {0.078 0.078}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.70

# repair
set slew_margin 10
set cap_margin 10

# timing scenes: the corners of each mode, the main mode first
# The typical corner serves the clock slew limit, and the shift mode needs no typical corner.
set timing_scenes {func {slow typical fast} shift {slow fast}}

# clock tree
set clock_buffers {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 55
set clock_max_skew 20
set clock_cluster_size 20
set clock_cluster_diameter 40
# further options of the tree builder, from the hook file
set clock_tree_options {}
set port_register_skew 30
set port_skew_exempt {scan_* rst_dsp_n}

# port buffers, on every port but those held constant in both modes
set port_buffer BUFx4_ASAP7_75t_L
set buffer_pattern {^(BUF|INV)x}
set constant_ports {scan_mode scan_en}

# The macro clock pins hang on the register tree ahead of the flops, by an offset sized at the
# fast corner. At 45 ps the slow corner put them 75 to 90 ps ahead, and writes into them missed by
# 24 ps at 625 ps where their reads kept 40 ps and more and hold at the fast corner 40 ps.
set macro_clock_pin clk
set macro_clock_offset 25
set macro_clock_tolerance 6
set macro_clock_repeater BUFx12f_ASAP7_75t_L
set macro_clock_driver BUFx6f_ASAP7_75t_L
set macro_clock_buffer BUFx2_ASAP7_75t_L
set macro_clock_hop 150
set macro_clock_prefix macro_clock_

# repair after the tree and after global routing
set hold_margin 8
set setup_margin 0
# further settings of the repairs, kept in the database from the placement repair on, from the
# hook file
set repair_settings {}
# Power recovery at global route gives back the setup slack above this margin, by smaller cells
# and slower thresholds. The ECO's own margin then stands between it and sign-off.
set power_recovery_margin 20
set hold_repair_options {}

# global and detailed routing
set routing_adjustment 0.25
set antenna_margin 10

# ECO on the extracted routes, where hold came within a picosecond of sign-off's and setup
# within two
# The setup target is the margin that the flow aims to keep at sign-off's slow corner.
set eco_rounds 2
set eco_setup_margin 10
set eco_hold_margin 4

# threshold recovery after the ECO: from, to, and the slack above which a path's cells change
set vt_recovery_steps {SL L 40 SL L 20 L R 60}
set vt_recovery_margin 10

# fill and hand-off views
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells {*/FILLER* */TAPCELL*}
set view_corners {slow typical fast}

# options that only the installed router takes, from its hook file
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# open a design and its constraints in a fresh session
proc load_design {source} {
  global tech_lef cell_lefs macro_lef slow_libs dont_use platform
  foreach lib $slow_libs {
    read_liberty $lib
  }
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_lef $macro_lef
    read_verilog $source
    link_design spey_dpc
  }
  read_sdc $::env(LAYOUT_SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# the kit's libraries of a corner; the macro has a typical view only, which the constraints derate
proc corner_libs {corner} {
  global slow_libs macro_master
  set tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  lmap lib $slow_libs {
    if {[string match *$macro_master* $lib]} { set lib } else { string map [list _SS_ $tag] $lib }
  }
}

# open a database with a scene for each mode and corner, named MODE_CORNER
proc load_scenes {source} {
  global timing_scenes dont_use platform
  set main [lindex $timing_scenes 0]
  define_corners {*}[mode_scenes $main]
  foreach corner [dict get $timing_scenes $main] {
    foreach lib [corner_libs $corner] {
      read_liberty -corner ${main}_$corner $lib
    }
  }
  read_db $source
  read_mode_constraints
  foreach mode [lrange [dict keys $timing_scenes] 1 end] {
    foreach corner [dict get $timing_scenes $mode] {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
  }
  set_mode $main
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# read each mode's constraints, again once the tree is built so that port budgets follow it
proc read_mode_constraints {} {
  global timing_scenes
  foreach mode [dict keys $timing_scenes] {
    read_sdc -mode $mode $::env(LAYOUT_[string toupper $mode]_SDC)
  }
  set_mode [lindex $timing_scenes 0]
}

# the scenes of a mode
proc mode_scenes {mode} {
  global timing_scenes
  lmap corner [dict get $timing_scenes $mode] { string cat ${mode}_$corner }
}

# the middle of the early and late rising clock arrival at a pin in one scene, as the port budgets take it
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# the clock pins of a clock's flops, without macros and clock gates
proc register_clock_pins {clock} {
  global macro_master
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] eq $macro_master} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

# the mean arrival over pins in one scene
proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# WNS, TNS and failing endpoints of one side, over the paths that find_timing_paths takes with the
# given options (a scene, a path group); an end that several groups time counts once, at its worst
proc side_summary {side options} {
  set worst [find_timing_paths -path_delay $side {*}$options \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    return ""
  }
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $side {*}$options \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end $slack
    }
  }
  set total 0.0
  foreach slack [dict values $ends] {
    set total [expr {$total + $slack}]
  }
  format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" [get_property [lindex $worst 0] slack] $total [dict size $ends]
}

# WNS, TNS and failing endpoints of setup and hold, by mode and corner: first over every path
# (group "all"), then for each path group that the timer has. The groups are the clocks, "path
# delay" (every path that set_max_delay bounds: the crossings between the clocks and the paths
# from rst_dsp_n), "asynchronous" (recovery and removal) and "gated clock"; a space in a name
# becomes "_".
proc report_timing_summary {stage} {
  global timing_scenes
  set summary [open $::env(LAYOUT_DIR)/reports/${stage}_timing.txt w]
  foreach mode [dict keys $timing_scenes] {
    set_mode $mode
    foreach scene [mode_scenes $mode] {
      foreach group [concat all [sta::path_group_names]] {
        set options [list -scenes $scene]
        if {$group ne "all"} {
          lappend options -path_group [list $group]
        }
        foreach {side check} {max setup min hold} {
          set figures [side_summary $side $options]
          if {$figures eq ""} {
            continue
          }
          set line [format "%s %s %s %s: %s" $stage $scene [string map {" " _} $group] $check $figures]
          puts $line
          puts $summary $line
        }
      }
    }
  }
  set_mode [lindex $timing_scenes 0]
  close $summary
}

# the flops that take or give port data in the main mode, by clock pin
proc port_register_pins {} {
  global port_skew_exempt
  set exempt [get_ports $port_skew_exempt]
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]] && $port ni $exempt} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {$port ni $exempt} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  dict values $pins
}

# arrival of each port register against its clock's mean, at each corner of the main mode
proc report_port_registers {stage} {
  global timing_scenes port_register_skew
  set_mode [lindex $timing_scenes 0]
  set report [open $::env(LAYOUT_DIR)/reports/${stage}_port_registers.txt w]
  set ports [port_register_pins]
  set worst 0.0
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set sinks [register_clock_pins $clock]
    set names [lmap pin $sinks {get_full_name $pin}]
    set members [lmap pin $ports {expr {[get_full_name $pin] in $names ? $pin : [continue]}}]
    foreach scene [mode_scenes [lindex $timing_scenes 0]] {
      set mean [mean_arrival $sinks $scene]
      set over 0
      set far 0.0
      set far_pin ""
      foreach pin $members {
        set offset [expr {[clock_arrival $pin $scene] - $mean}]
        puts $report [format "%s %s %s %+.1f" $scene $clock [get_full_name $pin] $offset]
        if {abs($offset) > $port_register_skew} {
          incr over
        }
        if {abs($offset) >= abs($far)} {
          set far $offset
          set far_pin [get_full_name $pin]
        }
      }
      set line [format "%s port registers %s %s: mean %.1f ps, %d registers, farthest %+.1f ps (%s), %d over %.0f ps" \
        $stage $scene $clock $mean [llength $members] $far $far_pin $over $port_register_skew]
      puts $line
      puts $report $line
      set worst [expr {max($worst, abs($far))}]
    }
  }
  close $report
  return $worst
}

# each macro's clock arrival against the flops of its clock and those that feed it, at the slow and fast corners
proc report_macro_clocks {stage} {
  global timing_scenes macro_clock_pin
  set mode [lindex $timing_scenes 0]
  set_mode $mode
  set report [open $::env(LAYOUT_DIR)/reports/${stage}_macro_clocks.txt w]
  set means {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set inst [get_cells [$macro getName]]
    set pin [get_pins [get_full_name $inst]/$macro_clock_pin]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $means $clock]} {
      set sinks [register_clock_pins $clock]
      foreach corner {slow fast} {
        dict set means $clock $corner [mean_arrival $sinks ${mode}_$corner]
      }
    }
    set inputs [get_pins -of_objects $inst -filter "direction == input && is_clock == 0"]
    set feeding [lmap start [get_fanin -to $inputs -startpoints_only] {
      expr {[get_property $start is_register_clock] ? $start : [continue]}
    }]
    set line [format "%s macro %s" $stage [get_full_name $inst]]
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set arrival [clock_arrival $pin $scene]
      set mean [dict get $means $clock $corner]
      set feed [mean_arrival $feeding $scene]
      set hold [find_timing_paths -scenes $scene -to $inputs -path_delay min -group_path_count 1 -endpoint_path_count 1]
      set hold_slack [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]
      append line [format ", %s: clock %.1f ps, %.1f ps before the flops, %.1f ps before its %d feeding flops, hold %s ps" \
        $corner $arrival [expr {$mean - $arrival}] [expr {$feed - $arrival}] [llength $feeding] $hold_slack]
    }
    puts $line
    puts $report $line
  }
  close $report
}

# the slowest clock edge at a register at the typical corner
proc report_clock_slews {stage} {
  global timing_scenes
  set scene [lindex $timing_scenes 0]_typical
  set worst 0.0
  set worst_pin ""
  foreach clock [all_clocks] {
    foreach pin [register_clock_pins [get_name $clock]] {
      with_output_to_variable text {report_slews -scenes $scene $pin}
      foreach pair [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
        foreach slew [split $pair :] {
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
        }
      }
    }
  }
  puts [format "%s clock slew %s: %.1f ps at %s" $stage $scene $worst $worst_pin]
}

# Extract the routed wires for the timer exactly as sign-off does: the same extractor, rules, model,
# cut resistances and couplings, run on the stage's DEF in a session of its own. The router's own
# extraction for timing read up to 10 ps more setup slack than sign-off at 625 ps.
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_for_timing {} {
  global platform tech_lef cell_lefs macro_lef extract_script
  set folder $::env(LAYOUT_DIR)/extraction
  file mkdir $folder
  write_def $folder/current.def

  # A stage often opens on a design that an earlier step extracted: the route stage's for the ECO,
  # and the last kept ECO round's for the final stage. The last two extractions are kept, and a
  # DEF equal to one of them takes its parasitics.
  set spef ""
  foreach slot {routed previous} {
    if {$spef eq "" && [file exists $folder/$slot.spef] && [file exists $folder/$slot.def]
        && [catch {exec cmp -s $folder/current.def $folder/$slot.def}] == 0} {
      puts "extraction: the design is the one extracted as $slot, its parasitics stand"
      set spef $folder/$slot.spef
    }
  }
  if {$spef eq ""} {
    file delete $folder/previous.def $folder/previous.spef
    if {[file exists $folder/routed.spef]} {
      file rename $folder/routed.def $folder/previous.def
      file rename $folder/routed.spef $folder/previous.spef
    }
    file rename -force $folder/current.def $folder/routed.def
    set ::env(EXTRACT_TECH_LEF) $tech_lef
    set ::env(EXTRACT_CELL_LEFS) [concat $cell_lefs [list $macro_lef]]
    set ::env(EXTRACT_PLATFORM) $platform
    set ::env(EXTRACT_DEF) $folder/routed.def
    set ::env(EXTRACT_SPEF) $folder/routed.spef.new
    file delete $folder/routed.spef $folder/routed.spef.new
    set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    exec $extractor -no_splash -no_init -threads 1 -exit $extract_script > $folder/extract.log 2>@1
    if {![file exists $folder/routed.spef.new]} {
      error "extraction wrote no parasitics, see $folder/extract.log"
    }
    file rename $folder/routed.spef.new $folder/routed.spef
    set spef $folder/routed.spef
  }
  file delete $folder/current.def
  read_spef $spef
  budgets_from_mean_arrival [list read_spef $spef]
  return $spef
}

# estimate the wires of the placement or of the global routes for the timer
proc estimate_for_timing {source} {
  estimate_parasitics -$source
  budgets_from_mean_arrival [list estimate_parasitics -$source]
}

# Read the constraints again once the wires are known, so that the port budgets count from the
# register nearest the mean clock arrival with these wires, then give the wires to the timer again
# for the loads that the constraints set. Read before the extraction, the budgets counted from a
# register that the extracted tree put 11 ps ahead of the mean, and sign-off then read 11 ps less
# setup slack on the east port's paths than the flow.
proc budgets_from_mean_arrival {parasitics} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_mode_constraints
    uplevel #0 $parasitics
  }
}

# write the stage's database and DEF, with new cells on the supplies
proc save_stage {name} {
  set directory $::env(LAYOUT_DIR)
  global_connect
  write_db $directory/$name.odb
  write_def $directory/$name.def
  puts "saved $directory/$name.odb"
}
