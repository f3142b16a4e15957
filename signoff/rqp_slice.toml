# rqp_slice: sign-off configuration of the placement slice partition

include = "signoff/rqp_slice.limits.toml"
design  = "designs/rqp_slice.json"

[files]
synth = "build/rqp_slice/synth/synth.v"
def   = "build/rqp_slice/flow/final.def"
gds   = "build/rqp_slice/flow/final.gds"

# The functional mode holds scan_en low; the flow reads the same file without
# scan_enable and leaves it free.
[[mode]]
name = "func"
sdc  = ["constraints/rqp_slice_func.sdc"]
vars = { scan_enable = "0" }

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

# The slice is tested where it stands, in the top's bench, which needs the
# page SRAMs' model too.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan cells after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# Static drop is fed where the top's M8 straps land on the slice's M7 supply
# pins, one point a crossing, in the frame of the north instances. Fed along
# the whole of each pin, the drop would read lower than the top can give.
[power]
sources.VDD = [
    ["M7",   3.168,  2.23], ["M7",  13.968,  2.23], ["M7",  24.768,  2.23], ["M7",  35.568,  2.23], ["M7",  46.368,  2.23],
    ["M7",  57.168,  2.23], ["M7",  67.968,  2.23], ["M7",  78.768,  2.23], ["M7",  89.568,  2.23], ["M7", 100.368,  2.23],
    ["M7", 111.168,  2.23], ["M7", 121.968,  2.23], ["M7", 132.768,  2.23], ["M7", 143.568,  2.23], ["M7", 154.368,  2.23],
    ["M7",   3.168, 13.03], ["M7",  13.968, 13.03], ["M7",  24.768, 13.03], ["M7",  35.568, 13.03], ["M7",  46.368, 13.03],
    ["M7",  57.168, 13.03], ["M7",  67.968, 13.03], ["M7",  78.768, 13.03], ["M7",  89.568, 13.03], ["M7", 100.368, 13.03],
    ["M7", 111.168, 13.03], ["M7", 121.968, 13.03], ["M7", 132.768, 13.03], ["M7", 143.568, 13.03], ["M7", 154.368, 13.03],
    ["M7",   3.168, 23.83], ["M7",  13.968, 23.83], ["M7",  24.768, 23.83], ["M7",  35.568, 23.83], ["M7",  46.368, 23.83],
    ["M7",  57.168, 23.83], ["M7",  67.968, 23.83], ["M7",  78.768, 23.83], ["M7",  89.568, 23.83], ["M7", 100.368, 23.83],
    ["M7", 111.168, 23.83], ["M7", 121.968, 23.83], ["M7", 132.768, 23.83], ["M7", 143.568, 23.83], ["M7", 154.368, 23.83],
    ["M7",   3.168, 34.63], ["M7",  13.968, 34.63], ["M7",  24.768, 34.63], ["M7",  35.568, 34.63], ["M7",  46.368, 34.63],
    ["M7",  57.168, 34.63], ["M7",  67.968, 34.63], ["M7",  78.768, 34.63], ["M7",  89.568, 34.63], ["M7", 100.368, 34.63],
    ["M7", 111.168, 34.63], ["M7", 121.968, 34.63], ["M7", 132.768, 34.63], ["M7", 143.568, 34.63], ["M7", 154.368, 34.63],
    ["M7",   3.168, 45.43], ["M7",  13.968, 45.43], ["M7",  24.768, 45.43], ["M7",  35.568, 45.43], ["M7",  46.368, 45.43],
    ["M7",  57.168, 45.43], ["M7",  67.968, 45.43], ["M7",  78.768, 45.43], ["M7",  89.568, 45.43], ["M7", 100.368, 45.43],
    ["M7", 111.168, 45.43], ["M7", 121.968, 45.43], ["M7", 132.768, 45.43], ["M7", 143.568, 45.43], ["M7", 154.368, 45.43],
    ["M7",   3.168, 56.23], ["M7",  13.968, 56.23], ["M7",  24.768, 56.23], ["M7",  35.568, 56.23], ["M7",  46.368, 56.23],
    ["M7",  57.168, 56.23], ["M7",  67.968, 56.23], ["M7",  78.768, 56.23], ["M7",  89.568, 56.23], ["M7", 100.368, 56.23],
    ["M7", 111.168, 56.23], ["M7", 121.968, 56.23], ["M7", 132.768, 56.23], ["M7", 143.568, 56.23], ["M7", 154.368, 56.23],
    ["M7",   3.168, 67.03], ["M7",  13.968, 67.03], ["M7",  24.768, 67.03], ["M7",  35.568, 67.03], ["M7",  46.368, 67.03],
    ["M7",  57.168, 67.03], ["M7",  67.968, 67.03], ["M7",  78.768, 67.03], ["M7",  89.568, 67.03], ["M7", 100.368, 67.03],
    ["M7", 111.168, 67.03], ["M7", 121.968, 67.03], ["M7", 132.768, 67.03], ["M7", 143.568, 67.03], ["M7", 154.368, 67.03],
]
sources.VSS = [
    ["M7",   2.080,  9.83], ["M7",  12.880,  9.83], ["M7",  23.680,  9.83], ["M7",  34.480,  9.83], ["M7",  45.280,  9.83],
    ["M7",  56.080,  9.83], ["M7",  66.880,  9.83], ["M7",  77.680,  9.83], ["M7",  88.480,  9.83], ["M7",  99.280,  9.83],
    ["M7", 110.080,  9.83], ["M7", 120.880,  9.83], ["M7", 131.680,  9.83], ["M7", 142.480,  9.83], ["M7", 153.280,  9.83],
    ["M7",   2.080, 20.63], ["M7",  12.880, 20.63], ["M7",  23.680, 20.63], ["M7",  34.480, 20.63], ["M7",  45.280, 20.63],
    ["M7",  56.080, 20.63], ["M7",  66.880, 20.63], ["M7",  77.680, 20.63], ["M7",  88.480, 20.63], ["M7",  99.280, 20.63],
    ["M7", 110.080, 20.63], ["M7", 120.880, 20.63], ["M7", 131.680, 20.63], ["M7", 142.480, 20.63], ["M7", 153.280, 20.63],
    ["M7",   2.080, 31.43], ["M7",  12.880, 31.43], ["M7",  23.680, 31.43], ["M7",  34.480, 31.43], ["M7",  45.280, 31.43],
    ["M7",  56.080, 31.43], ["M7",  66.880, 31.43], ["M7",  77.680, 31.43], ["M7",  88.480, 31.43], ["M7",  99.280, 31.43],
    ["M7", 110.080, 31.43], ["M7", 120.880, 31.43], ["M7", 131.680, 31.43], ["M7", 142.480, 31.43], ["M7", 153.280, 31.43],
    ["M7",   2.080, 42.23], ["M7",  12.880, 42.23], ["M7",  23.680, 42.23], ["M7",  34.480, 42.23], ["M7",  45.280, 42.23],
    ["M7",  56.080, 42.23], ["M7",  66.880, 42.23], ["M7",  77.680, 42.23], ["M7",  88.480, 42.23], ["M7",  99.280, 42.23],
    ["M7", 110.080, 42.23], ["M7", 120.880, 42.23], ["M7", 131.680, 42.23], ["M7", 142.480, 42.23], ["M7", 153.280, 42.23],
    ["M7",   2.080, 53.03], ["M7",  12.880, 53.03], ["M7",  23.680, 53.03], ["M7",  34.480, 53.03], ["M7",  45.280, 53.03],
    ["M7",  56.080, 53.03], ["M7",  66.880, 53.03], ["M7",  77.680, 53.03], ["M7",  88.480, 53.03], ["M7",  99.280, 53.03],
    ["M7", 110.080, 53.03], ["M7", 120.880, 53.03], ["M7", 131.680, 53.03], ["M7", 142.480, 53.03], ["M7", 153.280, 53.03],
    ["M7",   2.080, 63.83], ["M7",  12.880, 63.83], ["M7",  23.680, 63.83], ["M7",  34.480, 63.83], ["M7",  45.280, 63.83],
    ["M7",  56.080, 63.83], ["M7",  66.880, 63.83], ["M7",  77.680, 63.83], ["M7",  88.480, 63.83], ["M7",  99.280, 63.83],
    ["M7", 110.080, 63.83], ["M7", 120.880, 63.83], ["M7", 131.680, 63.83], ["M7", 142.480, 63.83], ["M7", 153.280, 63.83],
    ["M7",   2.080, 74.63], ["M7",  12.880, 74.63], ["M7",  23.680, 74.63], ["M7",  34.480, 74.63], ["M7",  45.280, 74.63],
    ["M7",  56.080, 74.63], ["M7",  66.880, 74.63], ["M7",  77.680, 74.63], ["M7",  88.480, 74.63], ["M7",  99.280, 74.63],
    ["M7", 110.080, 74.63], ["M7", 120.880, 74.63], ["M7", 131.680, 74.63], ["M7", 142.480, 74.63], ["M7", 153.280, 74.63],
]
