include = "signoff/owasco_btb_compact.limits.toml"
name = "owasco_btb-$variant"
design = "$build/design.json"

# The compact derivative: the base's RTL and synthesis, laid out anew in
# an outline 22% smaller. build names its build folder.
[vars]
variant = "compact"
build = "build/compact"

[files]
synth = "$build/synth/owasco_btb.v"
def = "$build/final/owasco_btb.def"
gds = "$build/final/owasco_btb.gds"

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
