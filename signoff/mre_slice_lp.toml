# release 1.1 with its threshold flavours swapped for standby power
include = "signoff/mre_slice.limits.toml"
design = "eco/mre_slice_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/mre_slice.v"
def = "build/lp/flow/mre_slice_lp.def"
gds = "build/lp/flow/mre_slice_lp.gds"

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
sdc = ["constraints/mre_slice_func.sdc"]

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

# the swap stage changes threshold flavours alone: every cell keeps its place, connections and wires,
# and the footprint stays that of release 1.1
[frozen]
start = "build/eco1/flow/mre_slice_eco1.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "threshold-flavour swaps on the routed release 1.1, for standby power at SS_aged"

# the plan of the stage: no cell added, removed or moved and no net rerouted, and at most the plan's
# 46,221 changed cells (run lp-r2) rounded up to the next 500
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
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 46500
