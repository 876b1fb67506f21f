# spey-dpc scan shift mode

# The clk_dsp period of the functional mode in ps, which bounds the crossings in this mode too: the
# specification's 709 ps, or a speed grade's, whose constraints set grade_period and then read this
# file. The grade's value is used once and dropped.
if {[info exists grade_period]} {
  set dsp_period $grade_period
  unset grade_period
} else {
  set dsp_period 709
}

# clocks
create_clock -name clk_dsp -period 5000 [get_ports clk_dsp]
create_clock -name clk_fab -period 5000 [get_ports clk_fab]

# Hold shift on, so that every clock gate is open, internal resets are inactive and the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] spey_dpc_common.sdc]
