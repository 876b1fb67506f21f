# routed parasitics as sign-off extracts them
read_lef $::env(EXTRACT_TECH_LEF)
foreach lef $::env(EXTRACT_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# take the cut resistances from the platform's estimate, since the rules hold none
set tech [ord::get_db_tech]
[$tech findLayer V0] setResistance 0.0
set rc [open $::env(EXTRACT_PLATFORM)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc

# extract with the rules' first model and write the nets with their couplings
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_PLATFORM)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
