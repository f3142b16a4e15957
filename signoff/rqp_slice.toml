# rqp_slice: sign-off configuration of the placement slice partition

include = "signoff/rqp_slice.limits.toml"
design  = "designs/rqp_slice.json"

[files]
synth = "build/rqp_slice/synth/synth.v"
def   = "build/rqp_slice/flow/final.def"
gds   = "build/rqp_slice/flow/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rqp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqp_slice_shift.sdc"]

# First port budgets: the spine takes 60% of the period at every port, the
# slice 40%. The rebudget from flat timing replaces these figures.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan cells after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"
