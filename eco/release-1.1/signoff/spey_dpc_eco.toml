# spey-dpc sign-off configuration of the release 1.1 ECO
include = ["signoff/spey_dpc.limits.toml", "signoff/spey_dpc.sources.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/src/build/synth/spey_dpc.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The ECO rewires pins on the released routed database and adds, moves or removes no cell.
# ports, pins, pin_order and outline: the top owner's abstract and floorplan stay valid.
# clock_tree: the released tree is kept, so the block's clock insertion and skew stay as handed off.
# placement and base_layers: every cell stays where it was, fill included, so the change is in
# the metal and via layers alone.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "release 1.1 changes the decision's tie rule by rewiring 405 register data pins of the released layout; ports, pins, pin order and outline keep the top's abstract valid, the clock tree keeps the handed-off insertion delay, and placement with the base layers keeps every cell and fill cell in place so that only metal and vias change"

# goals from the netlist difference: 405 pins move between 414 nets, and no cell is added or removed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 414

[[mode]]
name = "func"
sdc = ["constraints/spey_dpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spey_dpc_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the sixteen chains are inserted in the layout; the RTL ties scan_out low"

# unread register port bits
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register holds a field above bit 15 on writes; the register file decodes HTRANS[1] alone, so it answers BUSY and IDLE alike with OKAY and no wait state, and it keeps no burst state, so SEQ and NONSEQ transfers are decoded alike"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_run_ctrl.idle", "u_run_ctrl.running", "u_counter_mirror.request", "u_counter_mirror.acknowledge"]
reason = "CTRL.ENABLE into clk_dsp, the idle and running status into clk_fab, and the counter handshake toggles, each through a two-flop dpc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
reason = "the asynchronous data path reset, released through dpc_reset_sync on each clock"

[[crossing]]
scheme = "qualified"
from = ["u_counter_mirror.snapshot"]
reason = "the counter snapshot is held while the acknowledge crosses, and the register side copies it only when the synchronized acknowledge returns"

[[crossing]]
scheme = "static"
from = ["u_regs.slot_time", "u_regs.pair_first", "u_regs.pair_second", "u_regs.shift"]
reason = "configuration is written only while CTRL.ENABLE is 0 and STATUS.IDLE is 1, and the data path uses it only on a complete slab received after a new enable"

# power runs
[power]
mode = "func"
workload = "+test=workload +cases=build/eco/src/tests/cases/"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeram7_256x256 = 6.0
