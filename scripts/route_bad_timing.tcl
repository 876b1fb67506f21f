# Re-time the routed layout with two bounds that no layout meets, for the routed gate's planted fault:
# the clk_fab to clk_dsp crossing of the func mode and the rst_dsp_n paths of the shift mode, each
# bounded to 5 ps. Both come under the timer's "path delay" group, and the summary is written as the
# final stage writes it, to $LAYOUT_DIR/reports/final_timing.txt.
# Inputs: BAD_DB (the final database), BAD_SPEF (its extracted parasitics).
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set ::clock_tree_built 1
load_scenes $::env(BAD_DB)
read_spef $::env(BAD_SPEF)
budgets_from_mean_arrival [list read_spef $::env(BAD_SPEF)]

set_mode func
set_max_delay 5 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_dsp]
set_mode shift
set_max_delay 5 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_mode func

file mkdir $::env(LAYOUT_DIR)/reports
report_timing_summary final
