# hand-off constraints read alone, in a copy of the hand-off folder

set script_name handoff_alone
source [file join [file dirname [info script]] handoff_slack.tcl]
need_env {TIMING_MODE TIMING_CORNER TIMING_FOLDER TIMING_SDC TIMING_SLACKS}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set slacks [file normalize $::env(TIMING_SLACKS)]
set libs [corner_liberty $corner]
set path_report [expr {[info exists ::env(TIMING_PATH)] ? [file normalize $::env(TIMING_PATH)] : ""}]

# Everything but the kit's Liberty comes from the folder, by names relative to it.
cd $::env(TIMING_FOLDER)
set folder [pwd]
foreach name [list spey_dpc.v spey_dpc_$corner.spef $::env(TIMING_SDC)] {
  if {![file isfile $name]} {
    fail "no file $name in $folder"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog spey_dpc.v
link_design spey_dpc
read_spef spey_dpc_$corner.spef

# Refuse any file outside the folder while the SDC is read. A symbolic link counts where it leads,
# so every part of the path is resolved.
proc inside {path} {
  set full [file dirname [file normalize [file join $path .probe]]]
  string match $::folder/* $full
}

proc guarded {command real position args} {
  set path [lindex $args $position]
  if {[string match |* $path]} {
    error "$command $path: a pipe, outside the hand-off folder [file tail $::folder]"
  }
  if {![inside $path]} {
    error "$command $path: outside the hand-off folder [file tail $::folder]"
  }
  # The timer reads each frame's command as a list to find the SDC line, so no line here may hold {*}.
  set call [linsert $args 0 $real]
  uplevel 1 $call
}

proc refused {command args} {
  error "$command: not allowed in a hand-off SDC"
}

# A copy or link could bring an outside file into the folder.
proc file_guarded {subcommand args} {
  if {$subcommand in {copy link rename delete mkdir}} {
    error "file $subcommand: not allowed in a hand-off SDC"
  }
  set call [linsert $args 0 ::file_unguarded $subcommand]
  uplevel 1 $call
}

set guards {::source end ::open 0 ::sta::include_file 0 ::read_sdc end ::read_liberty end ::read_verilog end
  ::read_spef end ::read_sdf end ::read_saif end ::read_vcd end ::read_db end ::read_def end ::read_lef end}
foreach {command position} $guards {
  if {[info commands $command] ne ""} {
    rename $command ${command}_unguarded
    interp alias {} $command {} guarded $command ${command}_unguarded $position
  }
}
foreach command {::exec ::load ::cd ::socket} {
  rename $command ${command}_unguarded
  interp alias {} $command {} refused [string trimleft $command :]
}
rename ::file ::file_unguarded
interp alias {} ::file {} file_guarded
set status [catch {read_sdc_unguarded $::env(TIMING_SDC)} message]
interp alias {} ::file {}
rename ::file_unguarded ::file
foreach {command position} $guards {
  if {[info commands ${command}_unguarded] ne ""} {
    interp alias {} $command {}
    rename ${command}_unguarded $command
  }
}
foreach command {::exec ::load ::cd ::socket} {
  interp alias {} $command {}
  rename ${command}_unguarded $command
}

# A refused or failed read leaves a table without rows, which the views check fails.
if {$status} {
  set out [open $slacks w]
  puts $out "# Port slacks of spey_dpc, $mode mode, $corner corner, from $::env(TIMING_SDC) alone"
  puts $out "unread [string map {\n { }} $message]"
  close $out
  puts "$script_name: $::env(TIMING_SDC) unread: $message"
  exit 0
}
puts "$script_name: worst setup [picoseconds [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [picoseconds [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
write_port_slacks $slacks $mode $corner "$::env(TIMING_SDC) alone"

if {$path_report ne ""} {
  with_output_to_variable text {
    report_checks -from [get_ports m_axis_tready] -path_delay max -format full_clock_expanded -digits 3
  }
  set file [open $path_report w]
  puts $file $text
  close $file
}
