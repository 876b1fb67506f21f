# spey-dpc shared constraints

# clock margins
set_clock_uncertainty -setup 21 [get_clocks clk_dsp]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_dsp clk_fab}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The slab macros have a typical view only, so their delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 5 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set fab_outside [at_mean_arrival clk_fab]

# west stream
set west_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$dsp_outside -max 285 $west_inputs
set_input_delay {*}$dsp_outside -min 0 $west_inputs
set_output_delay {*}$dsp_outside -max 285 [get_ports s_axis_tready]
set_output_delay {*}$dsp_outside -min 0 [get_ports s_axis_tready]

# east stream
set east_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$dsp_outside -max 355 $east_outputs
set_output_delay {*}$dsp_outside -min 0 $east_outputs
set_input_delay {*}$dsp_outside -max 355 [get_ports m_axis_tready]
set_input_delay {*}$dsp_outside -min 0 [get_ports m_axis_tready]

# register port and its reset
set fab_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwrite ahb_hready ahb_hwdata* rst_fab_n}]
set fab_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 900 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 900 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# scan controls
set scan_controls [get_ports {scan_mode scan_en}]
set_input_delay {*}$dsp_outside -max 900 $scan_controls
set_input_delay {*}$dsp_outside -min 0 $scan_controls
set_input_delay {*}$fab_outside -max 900 -add_delay $scan_controls
set_input_delay {*}$fab_outside -min 0 -add_delay $scan_controls

# scan chains
# Chains 0 to 13 hold clk_dsp flops and chains 14 and 15 clk_fab flops, as the scan stitching assigns them.
set dsp_chain_inputs {}
set dsp_chain_outputs {}
set fab_chain_inputs {}
set fab_chain_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 14} {
        lappend dsp_chain_inputs [get_ports scan_in[$chain]]
        lappend dsp_chain_outputs [get_ports scan_out[$chain]]
    } else {
        lappend fab_chain_inputs [get_ports scan_in[$chain]]
        lappend fab_chain_outputs [get_ports scan_out[$chain]]
    }
}
set_input_delay {*}$dsp_outside -max 900 $dsp_chain_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_chain_inputs
set_output_delay {*}$dsp_outside -max 900 $dsp_chain_outputs
set_output_delay {*}$dsp_outside -min 0 $dsp_chain_outputs
set_input_delay {*}$fab_outside -max 900 $fab_chain_inputs
set_input_delay {*}$fab_outside -min 0 $fab_chain_inputs
set_output_delay {*}$fab_outside -max 900 $fab_chain_outputs
set_output_delay {*}$fab_outside -min 0 $fab_chain_outputs

# clock domain crossings
# clk_dsp and clk_fab are asynchronous. Every crossing ends in a synchronizer or in held data that a synchronized
# enable qualifies, so its delay is bounded by one functional clk_dsp period (dsp_period, set by the
# mode's file) instead of a clock relation.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_fab]

# Hold has no meaning between the edges of unrelated clocks, and the synchronizers absorb any early change.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fab]

# asynchronous reset
# rst_dsp_n only enters the reset synchronizer, which releases the reset on a clk_dsp edge. The port takes a delay
# without a clock, and its paths are bounded by one functional clk_dsp period and have no hold check.
set_input_delay 0 [get_ports rst_dsp_n]
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
