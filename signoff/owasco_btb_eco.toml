include = "signoff/owasco_btb.limits.toml"
name = "owasco_btb-$variant"
design = "build/eco/$variant/design.json"

[vars]
variant = "eco"

[files]
synth = "build/eco/$variant/synth/owasco_btb.v"
def = "build/eco/$variant/final/owasco_btb.def"
gds = "build/eco/$variant/final/owasco_btb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the functional ones after the floorplan, and the chains are stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["fetch_pred_target[0]", "fetch_pred_target[1]"]
reason = "instructions are 4 bytes, so a predicted target is word aligned and its two low bits are always 0"

[[allow]]
what = "unread_input"
names = ["fetch_req_addr[0]", "fetch_req_addr[1]"]
reason = "instructions are 4 bytes, so a lookup uses address bits 45 to 2 and never reads the byte offset"

[[allow]]
what = "unread_input"
names = ["be_data[90]", "be_data[91]", "be_data[92]", "be_data[93]", "be_data[94]", "be_data[95]"]
reason = "the top six payload bits of a back-end packet are reserved and no packet kind reads them"

# POWER
[power]
workload = "test=workload"

# FROZEN BASE
# The except list is written by scripts/eco_except.py from the late-change
# stage's record of changed cells (reports/changed_cells.txt); rerun it after
# any change of the patches or the stage.
[frozen]
start = "build/freeze/owasco_btb.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = [
    # new flops of the change on existing clock leaves (8)
    "u_footprint.u_expander.compare_epoch_q[0]$_DFF_P_",
    "u_footprint.u_expander.compare_epoch_q[1]$_DFF_P_",
    "u_footprint.u_expander.epoch_q[0]$_DFFE_PP_",
    "u_footprint.u_expander.epoch_q[1]$_DFFE_PP_",
    "u_footprint.u_expander.mask_epoch_q[0]$_DFFE_PP_",
    "u_footprint.u_expander.mask_epoch_q[1]$_DFFE_PP_",
    "u_footprint.u_expander.queue_epoch_q[0]$_DFF_P_",
    "u_footprint.u_expander.queue_epoch_q[1]$_DFF_P_",
    # base cells that the patches remove (0)
    # base cells that sizing after the change moved (8)
    "_51845_",
    "hold6809",
    "hold6821",
    "hold6827",
    "hold6830",
    "hold6837",
    "hold6841",
    "hold6845",
]
reason = "the late changes: their eight epoch flops join existing leaves of the free and footprint clocks beside base registers of their stages, the patches remove no base cell, and the repair after the change moves base cells by legalization, those that it enlarged and those beside its new hold buffers (port input buffers, hold buffers, a few gates and two port registers); pins, pin order, outline, the rest of the placement and the clock tree are the frozen base's. The power grid's M8 and M9 straps and the V7 and V8 vias between them and down to M7 carry no signal, since signals stop at M7, so they are held unchanged layer by layer. The grid's lower layers (the M1 and M2 rails, the M5 straps and the via stacks down from M8) share their layers with signal routing, which the change reroutes, so a layer comparison there would also count the rerouted signal wires; they are only as safe as the stage, which writes no special net"

# CHANGE SIZE
# At most 1% of the base's 46,194 placed cells are added or moved.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 461
