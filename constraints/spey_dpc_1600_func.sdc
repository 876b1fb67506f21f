# spey-dpc functional mode of the 1.6 GHz speed grade: clk_dsp at 625 ps, all else as the
# specification's functional mode
set grade_period 625
source [file join [file dirname [info script]] spey_dpc_func.sdc]
