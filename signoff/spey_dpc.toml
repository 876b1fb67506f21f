# spey-dpc sign-off at the specification's clock
include = ["signoff/spey_dpc.limits.toml", "signoff/spey_dpc.sources.toml", "signoff/spey_dpc.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/spey_dpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spey_dpc_shift.sdc"]

# the workload and each SRAM at the specification's clock
[power]
workload = "test=workload"
macro_mw.fakeram7_256x256 = 6.0

# Power goals at 709 ps: at most 59.0 mW of standard cells at full load by the project's power
# check. Sign-off reads standard cells 1.2% lower than that check (52.96 against 53.62 mW in release
# 2.0) and adds 119.36 mW for the twelve SRAMs (12 x 6.0 mW and their views' own 47.36 mW), so the
# goals are 58.3 mW and 177.7 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 58.3

[[goal]]
figure = "power_mw"
max = 177.7

# Release 4.0's outline: at most 72,000 um2 (release 3.0: 81,251 um2).
[[goal]]
figure = "die_area_um2"
max = 72000
