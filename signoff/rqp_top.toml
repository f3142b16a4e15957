# rqp_top: sign-off configuration of the top level with four slices

include = "signoff/rqp_top.limits.toml"
design  = "design.json"

[files]
synth = "build/rqp_top/synth/synth.v"
def   = "build/rqp_top/flow/final.def"
gds   = "build/rqp_top/flow/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rqp_top_func.sdc"]
vars = { scan_enable = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/rqp_top_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.v"]

# The slice's views come from its own layout once it is routed; until then it
# stands in the top's netlist as a black box with its RTL's ports.
[[macro]]
name = "rqp_slice"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asynchronous, into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset pin, asynchronous, into its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_toggle", "u_bridge.response_toggle"]
reason = "toggle handshake of the APB bridge, one flop each way"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_apb_sync.stage2", "u_reset.core_ready"]
reason = "each domain's reset state, seen in the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_op", "u_apb.request_queue", "u_apb.request_wdata"]
reason = "request fields held still from the request toggle until the next request, taken by the core on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.response_data_held", "u_bridge.response_error_held"]
reason = "response held still from the response toggle until the next command, taken by the APB side on the synchronized toggle edge"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan cells after the floorplan and the chains are stitched after global placement; the RTL ties the top's own scan_out bits low"

[[coverage.exclude]]
module = "rqp_apb_sequencer"
text   = ["default: begin"]
reason = "the state register resets to the idle state and is only loaded with the five named states, so codes 5 to 7 never occur"
