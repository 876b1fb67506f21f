# spey-dpc sign-off at the 1.6 GHz speed grade: clk_dsp at 625 ps on the same layout
include = ["signoff/spey_dpc.limits.toml", "signoff/spey_dpc.sources.toml", "signoff/spey_dpc.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/spey_dpc_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spey_dpc_1600_shift.sdc"]

# the workload at the grade's clock, and each SRAM at 6 mW x 709/625
[power]
workload = "test=workload +period_ns=0.625"
macro_mw.fakeram7_256x256 = 6.81

[[goal]]
figure = "period_ns"
max = 0.625

# Power goals at 625 ps: at most 66.9 mW of standard cells at full load by the project's power
# check. Sign-off reads standard cells 1.2% lower than that check and adds 135.5 mW for the twelve
# SRAMs (12 x 6.81 mW and their views' own 47.36 mW x 709/625), so the goals are 66.1 mW and
# 201.6 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 66.1

[[goal]]
figure = "power_mw"
max = 201.6

# Release 4.0's outline: at most 72,000 um2 (release 3.0: 81,251 um2).
[[goal]]
figure = "die_area_um2"
max = 72000
