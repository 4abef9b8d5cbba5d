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
    # base cells that the netlist update rebuilt (96)
    "_43777_",
    "_43827_",
    "_43842_",
    "_43855_",
    "_43868_",
    "_43869_",
    "_43880_",
    "_43894_",
    "_43920_",
    "_43921_",
    "_43934_",
    "_43947_",
    "_43960_",
    "_43974_",
    "_43975_",
    "_43977_",
    "_44058_",
    "_44162_",
    "_44377_",
    "_44378_",
    "_44481_",
    "_44482_",
    "_45011_",
    "_45015_",
    "_45025_",
    "_45029_",
    "_45154_",
    "_45158_",
    "_45168_",
    "_45172_",
    "_45309_",
    "_45313_",
    "_45321_",
    "_45325_",
    "_45461_",
    "_45465_",
    "_45473_",
    "_45477_",
    "_45615_",
    "_45619_",
    "_45627_",
    "_45631_",
    "_45750_",
    "_45755_",
    "_45763_",
    "_45768_",
    "_53318_",
    "_54253_",
    "_54254_",
    "_54457_",
    "_54463_",
    "_54469_",
    "_54475_",
    "_54478_",
    "_54481_",
    "_54484_",
    "_54490_",
    "_54493_",
    "_54496_",
    "_54499_",
    "_54502_",
    "_54504_",
    "_54510_",
    "_54513_",
    "_54524_",
    "_54527_",
    "_54530_",
    "_54533_",
    "_54536_",
    "_54538_",
    "_54541_",
    "_54543_",
    "_54547_",
    "_54554_",
    "_54557_",
    "_54560_",
    "_54563_",
    "_54569_",
    "_54843_",
    "_54846_",
    "_54847_",
    "_54849_",
    "_54851_",
    "_54856_",
    "_54859_",
    "_54861_",
    "_73776_",
    "hold8232",
    "remap6523",
    "remap6524",
    "remap6566",
    "remap7292",
    "remap7977",
    "remap7978",
    "remap8065",
    "remap8066",
    # base cells that repair resized and legalization moved (10)
    "_45009_",
    "_53552_",
    "_73797_",
    "_73798_",
    "rebuffer3023",
    "rebuffer3029",
    "rebuffer4474",
    "rebuffer7564",
    "remap7418",
    "remap8098",
]
reason = "the late changes: their eight epoch flops join existing leaves of the free and footprint clocks, the netlist update rebuilds the base cells of the changed cones in place of the removed ones, and sizing after the change moves a few base buffers by legalization; pins, pin order, outline, the rest of the placement and the clock tree are the frozen base's. The power grid's M8 and M9 straps and the V7 and V8 vias between them and down to M7 carry no signal, since signals stop at M7, so they are held unchanged layer by layer. The grid's lower layers (the M1 and M2 rails, the M5 straps and the via stacks down from M8) share their layers with signal routing, which the change reroutes, so a layer comparison there would also count the rerouted signal wires; they are only as safe as the stage, which writes no special net"

# CHANGE SIZE
# At most 1% of the base's 47,469 placed cells are added or moved.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 474
