# the 1 GHz speed grade: the function of release 1.1, built anew at 1.000 ns
include = "signoff/mre_slice_1g.limits.toml"
design = "grade1g/mre_slice_1g.json"
patience = 3

[files]
synth = "build/1g/synth/mre_slice.v"
def = "build/1g/flow/mre_slice_final.def"
gds = "build/1g/flow/mre_slice_final.gds"

# the aged slow corner takes the tightened libraries; TT and FF take the kit's own in the flavours used
[[corner]]
name = "SS_aged"
lib = ["build/kit/asap7sc7p5t_*_LVT_SS_aged.lib*", "build/kit/asap7sc7p5t_*_SLVT_SS_aged.lib*",
       "build/kit/asap7sc7p5t_*_RVT_SS_aged.lib*"]

[[corner]]
name = "TT"

[[corner]]
name = "FF"

# the macros have one typical view, with their inputs limited to 90 ps; the kit's register-file model has other pins
[[macro]]
name = "fakeram_256x128"
lib = "build/kit/fakeram_256x128.lib"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lib = "build/kit/fakeram_256x64.lib"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/kit/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mre_slice_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice_shift.sdc"]

# scan chains are stitched by placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped after the floorplan and stitched after global placement"

# APB crossing: a four-phase request and acknowledge, each through two flip-flops
[[crossing]]
scheme = "synchroniser"
from = ["apb_bridge.request", "registers.acknowledge", "registers.reset_notice", "apb_bridge.notice_ack"]
reason = "request and acknowledge, and the core reset notice and its acknowledge, each a register into an mre_sync of two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["apb_bridge.request_address", "apb_bridge.request_write", "apb_bridge.request_write_data"]
reason = "held stable by the bridge while the request is high; the core reads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["registers.acknowledge_read_data", "registers.acknowledge_error"]
reason = "held stable by the core while the acknowledge is high; the bridge reads them only after its synchronized acknowledge rises. A core reset while the acknowledge is high drops it, and the core can then rewrite them while the synchronized acknowledge is still high: a fault of this RTL, mended in release 1.5"

# the grade takes the 900 MHz grade's slot in the parent: its ports, their pins and order, and the
# outline stay as in the routed 900 MHz layout, while macros, grid, tree and cells are placed anew
[frozen]
start = "build/flow/mre_slice_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade drops into the parent in the same slot as the 900 MHz grade, so one abstract footprint serves both"
