# spey-dpc scan shift mode of the 1.6 GHz speed grade: crossings bounded by the grade's 625 ps
# clk_dsp period, all else as the specification's shift mode
set grade_period 625
source [file join [file dirname [info script]] spey_dpc_shift.sdc]
