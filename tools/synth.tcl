# spey-dpc synthesis
lassign $argv file_list sdc_file out_dir threads activity
set top spey_dpc
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $out_dir/reports
file mkdir $reports
set_thread_count $threads

# Read the slow corner, LVT first for the units
puts "synthesis: reading the SS libraries"
set cell_groups {
    SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
    INVBUF_%s_SS_nldm_220122.lib.gz SEQ_%s_SS_nldm_220123.lib
}
foreach flavour {LVT RVT SLVT} {
    foreach group $cell_groups {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Bar cells
# DFFHQx4 has no scan twin, and scan flops replace the others after placement. Flops and clock gates
# stay LVT, so that the scan swap and the clock tree see one flavour. The xp and x1p cells are barred
# as the platform bars them in layout.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFL* DHL* DLL* SDF*
    DFF*_R DFF*_SL ICG*_R ICG*_SL ICG*DC_*
}

# Read the design
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list_file
read_rtl -top $top {*}$sources

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register groups by their load enables
# The west port slice loads in every cycle of a stream, and behind a shared gate its registers came
# 31 ps after the clock's mean arrival, over the port budgets' 30 ps, so it stays on the tree.
# The east port register follows m_axis_tready, so a gate on it would put the port on a clock gate's
# enable, whose clock comes early from the root of its branch: it stays on the tree too.
set_clock_gating -except {u_ingress/u_port/* u_egress/u_port/*}

# Group cells by unit, optimised across the borders
set_keep_hierarchy -all -across -min_size 200

# Build paths 5% faster than the constraints ask, as room for what placement and routing lose
set_layout_estimate -figures {derate 0.05}

puts "synthesis: reading $sdc_file"
read_sdc -read_dir /opt/signoff $sdc_file

# Count port budgets from the clock edge at the registers, as sign-off counts them from the mean
# arrival of the built tree. A zero latency keeps the estimated tree off the port paths.
set_clock_latency 0 [all_clocks]

# The east port's ready selects the next value of some hundred port-register inputs. Layout adds the
# port's kept buffer and the tree's derate spread, which this estimate does not see, so the ready is
# taken 60 ps later than its budget here, to keep it last in the logic that it meets.
set_input_delay -max 415 -clock clk_dsp [get_ports m_axis_tready]

# Price power by the ports of the workload run, from reset through the first full-load window, so
# that clock gates and sizes follow what moves there
puts "synthesis: activity from $activity"
read_activity -scope power_trace_tb/bench/dut $activity

puts "synthesis: building"
synthesize -effort high -power 3 -stages $out_dir/stages
write_hints $out_dir/stages

# Write the netlist
write_netlist -flat -paths $out_dir/$top.v

# Report
report_results > $reports/results.txt
report_cell_usage > $reports/cells_by_module.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 50 > $reports/paths.txt
report_check_types > $reports/design_rules.txt
report_self_check > $reports/self_check.txt
write_register_record -flat $reports/registers.tsv

# Count cells by unit
# A unit is the first kept instance of a cell's path, with generate indexes folded. A flop counts
# as gated when a clock gate drives its clock net.
puts "synthesis: counting cells by unit"
set columns {cells area flops gated gates slvt macros}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set type [get_property $cell ref_name]
    set instance [expr {[string first / $name] < 0 ? $top : [lindex [split $name /] 0]}]
    set unit [regsub -all {\[[0-9]+\]} $instance {[*]}]
    if {![info exists count($unit,cells)]} {
        foreach key $columns {
            set count($unit,$key) 0
        }
        set instances($unit) 0
    }
    if {![info exists seen($instance)]} {
        set seen($instance) 1
        incr instances($unit)
    }
    if {[string match fakeram7_* $type]} {
        incr count($unit,macros)
        continue
    }
    incr count($unit,cells)
    set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $type]} {
        incr count($unit,slvt)
    }
    if {[string match ICG* $type]} {
        incr count($unit,gates)
    }
    if {[string match DFF* $type] || [string match SDF* $type]} {
        incr count($unit,flops)
        set pins [$cell pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin port_name] ne "CLK"} continue
            set neighbours [[$pin net] pin_iterator]
            while {[$neighbours has_next]} {
                set other [$neighbours next]
                if {[$other is_driver] && ![$other is_top_level_port]
                    && [string match ICG* [get_property [$other instance] ref_name]]} {
                    incr count($unit,gated)
                }
            }
            $neighbours finish
        }
        $pins finish
    }
}

# Write the unit table
set summary [open $reports/summary.txt w]
set layout "%-34s %5s %8s %10s %7s %7s %6s %6s %6s"
puts $summary [format $layout unit count cells area_um2 flops gated gates slvt macros]
foreach key $columns {
    set total($key) 0
}
foreach unit [lsort [lmap entry [array names count *,cells] {lindex [split $entry ,] 0}]] {
    set row [list $instances($unit)]
    foreach key $columns {
        set total($key) [expr {$total($key) + $count($unit,$key)}]
        lappend row [expr {$key eq "area" ? [format %.1f $count($unit,$key)] : $count($unit,$key)}]
    }
    puts $summary [format $layout $unit {*}$row]
}
set row [list {}]
foreach key $columns {
    lappend row [expr {$key eq "area" ? [format %.1f $total($key)] : $total($key)}]
}
puts $summary [format $layout total {*}$row]
puts $summary [format "SLVT %.1f%% of %d cells, %.1f%% of %d flops behind a clock gate, worst slack %.1f ps by report_checks" \
    [expr {100.0 * $total(slvt) / $total(cells)}] $total(cells) \
    [expr {100.0 * $total(gated) / max(1, $total(flops))}] $total(flops) [worst_slack -max]]
close $summary

# Hold the flavour mix to the specification's SLVT share
set slvt_share [expr {100.0 * $total(slvt) / $total(cells)}]
if {$slvt_share > 25.0} {
    error "SLVT cells are [format %.1f $slvt_share]% of the netlist, over 25%"
}

report_results
