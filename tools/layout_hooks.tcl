# router options for the layout scripts

# laypnr's hold repair also pads ends that already meet the margin unless -hold_missed_only is
# given. At global route that took 4,147 buffers where 610 ends were under the margin, and after the
# tree of release 2.0 557 of 2,019 buffers could go with every end keeping its margin. The option
# is given at the tree, at global route and in the ECO.
set hold_repair_options {-hold_missed_only}

# Release 3.0 let the tree builder copy clock gates (-clone_clock_gates), because on its outline
# the enable paths of the unit and slab gates missed by up to 57 ps at 625 ps after the tree. On
# release 4.0's outline the layout without copies closed at +5.5 ps after routing (with copies
# +10.0 ps) and with 570 um2 less standard-cell area, and its routed netlist is provable against
# the RTL, so no gate is copied.
set clock_tree_options {}

# A repair that leaves the clock missed goes on to close the ends within reach, not only the worst.
set repair_settings {-close_reachable 1}
