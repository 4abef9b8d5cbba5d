include = "signoff/owasco_btb.limits.toml"
name = "owasco_btb-$variant"
design = "build/eco/$variant/design.json"

[vars]
variant = "metal"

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
# A metal-only change: every cell of the frozen base, spares, ties, taps and
# fill included, keeps its master and place, so the base layers are kept
# whole and nothing is excepted.
[frozen]
start = "build/freeze/owasco_btb.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the late changes as a change of the base's wiring alone: their gates and registers are spare cells of the base, reconnected, and only the touched nets on M1 to M7 are drawn again, so the base layers, pins, pin order, outline and clock tree are the frozen base's, and the grid's M8 and M9 straps with the V7 and V8 vias carry no signal and stay layer by layer"

# CHANGE SIZE
# No cell is added, moved, resized or removed.
[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_moved + cells_resized + cells_removed"
max = 0
