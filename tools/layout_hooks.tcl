# router options for the layout scripts

# laypnr's hold repair also pads ends that already meet the margin unless -hold_missed_only is
# given. At global route that took 4,147 buffers where 610 ends were under the margin, and after the
# tree of release 2.0 557 of 2,019 buffers could go with every end keeping its margin. The option
# is given at the tree, at global route and in the ECO.
set hold_repair_options {-hold_missed_only}

# The unit and slab gates sit at the root of branches of up to 2,400 flops, so their clock came
# 250 ps before the flops that launch their enables, and at 625 ps those enable paths missed by up
# to 57 ps after the tree. Copies of a gate near each group of its flops take their clock later.
set clock_tree_options {-clone_clock_gates}

# A repair that leaves the clock missed goes on to close the ends within reach, not only the worst.
set repair_settings {-close_reachable 1}
