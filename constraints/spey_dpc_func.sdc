# spey-dpc functional mode

# The clk_dsp period in ps: the specification's 709 ps, or a speed grade's, whose constraints set
# grade_period and then read this file. The grade's value is used once and dropped, so that a later
# read of this file alone gives 709 ps again.
if {[info exists grade_period]} {
  set dsp_period $grade_period
  unset grade_period
} else {
  set dsp_period 709
}

# clocks
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]

# Hold scan off, so that every clock gate follows its own enable and every flop loads its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] spey_dpc_common.sdc]

# With scan_en at 0 no flop loads scan_in and nothing samples scan_out, so the setup checks of the clk_dsp chains,
# whose 900 ps budget exceeds the period, are left to the shift mode. Their hold checks stay.
set_false_path -setup -from $dsp_chain_inputs
set_false_path -setup -to $dsp_chain_outputs
