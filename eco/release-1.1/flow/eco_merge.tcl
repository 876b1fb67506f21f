# functional ECO: the design with the rerouted nets spliced in
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set directory $::env(LAYOUT_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $directory/eco.def
check_placement
write_db $directory/eco.odb
puts "saved $directory/eco.odb"
