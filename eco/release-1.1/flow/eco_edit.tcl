# functional ECO: netlist edits on the released database
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set directory $::env(LAYOUT_DIR)

# find an instance or a net under either spelling of its escaped brackets
proc find_object {kind name} {
  global block
  foreach spelling [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $spelling]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no $kind named $name"
}

# move each listed pin from its old net to the new one
set touched [dict create]
set edits 0
set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line action instance_name pin old_name new_name
  if {$action ne "connect"} {
    error "eco: unknown edit '$line'"
  }
  set instance [find_object Inst $instance_name]
  set iterm [$instance findITerm $pin]
  set old_net [find_object Net $old_name]
  set new_net [find_object Net $new_name]
  if {$iterm eq "NULL" || [$iterm getNet] ne $old_net} {
    error "eco: $instance_name/$pin is not on $old_name, so the edits do not fit this database"
  }
  $iterm disconnect
  $iterm connect $new_net
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
  incr edits
}
close $handle
puts "eco: $edits pins moved, [dict size $touched] nets touched"

# take the wires off every touched net, so that only those are routed again
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  $net setWireOrdered 0
}
puts "eco: wires removed from $unwired nets"
set names [open $directory/touched_nets.txt w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names

# no cell is added, moved or removed
check_placement
save_stage edited
