# rqp_slice: sign-off configuration of the placement slice partition

# The port budgets come generated beside the slice's constraint table.
include = ["signoff/rqp_slice.limits.toml", "signoff/rqp_slice_ports.toml"]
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

[[allow]]
what   = "constant_output"
names  = ["hw_addr[0]", "hw_addr[1]", "hw_addr[2]", "hw_addr[3]", "hw_addr[4]", "hw_addr[5]"]
reason = "host writes address whole 64-byte lines, so the low six address bits are always zero"

[[allow]]
what   = "unread_input"
names  = ["in_page[61]", "in_page[62]", "in_page[63]", "in_page[125]", "in_page[126]", "in_page[127]"]
reason = "the page row's post count is kept for the top alone, and its remaining bits are zero"

[[allow]]
what   = "unread_input"
names  = [
    "in_side[35]", "in_side[36]", "in_side[37]", "in_side[38]", "in_side[39]", "in_side[40]",
    "in_side[41]", "in_side[42]", "in_side[43]", "in_side[44]", "in_side[45]", "in_side[46]",
    "in_side[47]", "in_side[48]", "in_side[49]", "in_side[50]", "in_side[51]", "in_side[52]",
    "in_side[53]", "in_side[54]", "in_side[55]", "in_side[56]", "in_side[57]", "in_side[58]",
    "in_side[59]", "in_side[60]", "in_side[61]", "in_side[62]", "in_side[63]"
]
reason = "sideband bits above the abort bit carry nothing to a slice, and the spine drives them zero"

# Static drop is fed where the top's M8 straps land on the slice's M7 supply
# pins, one point a crossing, in the frame of the north instances. Fed along
# the whole of each pin, the drop would read lower than the top can give.
[power]
sources.VDD = [
    ["M7",   3.168,  2.23], ["M7",   5.868,  2.23], ["M7",   8.568,  2.23], ["M7",  11.268,  2.23], ["M7",  13.968,  2.23],
    ["M7",  16.668,  2.23], ["M7",  19.368,  2.23], ["M7",  22.068,  2.23], ["M7",  24.768,  2.23], ["M7",  27.468,  2.23],
    ["M7",  30.168,  2.23], ["M7",  32.868,  2.23], ["M7",  35.568,  2.23], ["M7",  38.268,  2.23], ["M7",  40.968,  2.23],
    ["M7",  43.668,  2.23], ["M7",  46.368,  2.23], ["M7",  49.068,  2.23], ["M7",  51.768,  2.23], ["M7",  54.468,  2.23],
    ["M7",  57.168,  2.23], ["M7",  59.868,  2.23], ["M7",  62.568,  2.23], ["M7",  65.268,  2.23], ["M7",  67.968,  2.23],
    ["M7",  70.668,  2.23], ["M7",  73.368,  2.23], ["M7",  76.068,  2.23], ["M7",  78.768,  2.23], ["M7",  81.468,  2.23],
    ["M7",  84.168,  2.23], ["M7",  86.868,  2.23], ["M7",  89.568,  2.23], ["M7",  92.268,  2.23], ["M7",  94.968,  2.23],
    ["M7",  97.668,  2.23], ["M7", 100.368,  2.23], ["M7", 103.068,  2.23], ["M7", 105.768,  2.23], ["M7", 108.468,  2.23],
    ["M7", 111.168,  2.23], ["M7", 113.868,  2.23], ["M7", 116.568,  2.23], ["M7", 119.268,  2.23], ["M7", 121.968,  2.23],
    ["M7", 124.668,  2.23], ["M7", 127.368,  2.23], ["M7", 130.068,  2.23], ["M7", 132.768,  2.23], ["M7", 135.468,  2.23],
    ["M7", 138.168,  2.23], ["M7", 140.868,  2.23], ["M7", 143.568,  2.23], ["M7", 146.268,  2.23], ["M7", 148.968,  2.23],
    ["M7", 151.668,  2.23], ["M7", 154.368,  2.23],
    ["M7",   3.168, 13.03], ["M7",   5.868, 13.03], ["M7",   8.568, 13.03], ["M7",  11.268, 13.03], ["M7",  13.968, 13.03],
    ["M7",  16.668, 13.03], ["M7",  19.368, 13.03], ["M7",  22.068, 13.03], ["M7",  24.768, 13.03], ["M7",  27.468, 13.03],
    ["M7",  30.168, 13.03], ["M7",  32.868, 13.03], ["M7",  35.568, 13.03], ["M7",  38.268, 13.03], ["M7",  40.968, 13.03],
    ["M7",  43.668, 13.03], ["M7",  46.368, 13.03], ["M7",  49.068, 13.03], ["M7",  51.768, 13.03], ["M7",  54.468, 13.03],
    ["M7",  57.168, 13.03], ["M7",  59.868, 13.03], ["M7",  62.568, 13.03], ["M7",  65.268, 13.03], ["M7",  67.968, 13.03],
    ["M7",  70.668, 13.03], ["M7",  73.368, 13.03], ["M7",  76.068, 13.03], ["M7",  78.768, 13.03], ["M7",  81.468, 13.03],
    ["M7",  84.168, 13.03], ["M7",  86.868, 13.03], ["M7",  89.568, 13.03], ["M7",  92.268, 13.03], ["M7",  94.968, 13.03],
    ["M7",  97.668, 13.03], ["M7", 100.368, 13.03], ["M7", 103.068, 13.03], ["M7", 105.768, 13.03], ["M7", 108.468, 13.03],
    ["M7", 111.168, 13.03], ["M7", 113.868, 13.03], ["M7", 116.568, 13.03], ["M7", 119.268, 13.03], ["M7", 121.968, 13.03],
    ["M7", 124.668, 13.03], ["M7", 127.368, 13.03], ["M7", 130.068, 13.03], ["M7", 132.768, 13.03], ["M7", 135.468, 13.03],
    ["M7", 138.168, 13.03], ["M7", 140.868, 13.03], ["M7", 143.568, 13.03], ["M7", 146.268, 13.03], ["M7", 148.968, 13.03],
    ["M7", 151.668, 13.03], ["M7", 154.368, 13.03],
    ["M7",   3.168, 23.83], ["M7",   5.868, 23.83], ["M7",   8.568, 23.83], ["M7",  11.268, 23.83], ["M7",  13.968, 23.83],
    ["M7",  16.668, 23.83], ["M7",  19.368, 23.83], ["M7",  22.068, 23.83], ["M7",  24.768, 23.83], ["M7",  27.468, 23.83],
    ["M7",  30.168, 23.83], ["M7",  32.868, 23.83], ["M7",  35.568, 23.83], ["M7",  38.268, 23.83], ["M7",  40.968, 23.83],
    ["M7",  43.668, 23.83], ["M7",  46.368, 23.83], ["M7",  49.068, 23.83], ["M7",  51.768, 23.83], ["M7",  54.468, 23.83],
    ["M7",  57.168, 23.83], ["M7",  59.868, 23.83], ["M7",  62.568, 23.83], ["M7",  65.268, 23.83], ["M7",  67.968, 23.83],
    ["M7",  70.668, 23.83], ["M7",  73.368, 23.83], ["M7",  76.068, 23.83], ["M7",  78.768, 23.83], ["M7",  81.468, 23.83],
    ["M7",  84.168, 23.83], ["M7",  86.868, 23.83], ["M7",  89.568, 23.83], ["M7",  92.268, 23.83], ["M7",  94.968, 23.83],
    ["M7",  97.668, 23.83], ["M7", 100.368, 23.83], ["M7", 103.068, 23.83], ["M7", 105.768, 23.83], ["M7", 108.468, 23.83],
    ["M7", 111.168, 23.83], ["M7", 113.868, 23.83], ["M7", 116.568, 23.83], ["M7", 119.268, 23.83], ["M7", 121.968, 23.83],
    ["M7", 124.668, 23.83], ["M7", 127.368, 23.83], ["M7", 130.068, 23.83], ["M7", 132.768, 23.83], ["M7", 135.468, 23.83],
    ["M7", 138.168, 23.83], ["M7", 140.868, 23.83], ["M7", 143.568, 23.83], ["M7", 146.268, 23.83], ["M7", 148.968, 23.83],
    ["M7", 151.668, 23.83], ["M7", 154.368, 23.83],
    ["M7",   3.168, 34.63], ["M7",   5.868, 34.63], ["M7",   8.568, 34.63], ["M7",  11.268, 34.63], ["M7",  13.968, 34.63],
    ["M7",  16.668, 34.63], ["M7",  19.368, 34.63], ["M7",  22.068, 34.63], ["M7",  24.768, 34.63], ["M7",  27.468, 34.63],
    ["M7",  30.168, 34.63], ["M7",  32.868, 34.63], ["M7",  35.568, 34.63], ["M7",  38.268, 34.63], ["M7",  40.968, 34.63],
    ["M7",  43.668, 34.63], ["M7",  46.368, 34.63], ["M7",  49.068, 34.63], ["M7",  51.768, 34.63], ["M7",  54.468, 34.63],
    ["M7",  57.168, 34.63], ["M7",  59.868, 34.63], ["M7",  62.568, 34.63], ["M7",  65.268, 34.63], ["M7",  67.968, 34.63],
    ["M7",  70.668, 34.63], ["M7",  73.368, 34.63], ["M7",  76.068, 34.63], ["M7",  78.768, 34.63], ["M7",  81.468, 34.63],
    ["M7",  84.168, 34.63], ["M7",  86.868, 34.63], ["M7",  89.568, 34.63], ["M7",  92.268, 34.63], ["M7",  94.968, 34.63],
    ["M7",  97.668, 34.63], ["M7", 100.368, 34.63], ["M7", 103.068, 34.63], ["M7", 105.768, 34.63], ["M7", 108.468, 34.63],
    ["M7", 111.168, 34.63], ["M7", 113.868, 34.63], ["M7", 116.568, 34.63], ["M7", 119.268, 34.63], ["M7", 121.968, 34.63],
    ["M7", 124.668, 34.63], ["M7", 127.368, 34.63], ["M7", 130.068, 34.63], ["M7", 132.768, 34.63], ["M7", 135.468, 34.63],
    ["M7", 138.168, 34.63], ["M7", 140.868, 34.63], ["M7", 143.568, 34.63], ["M7", 146.268, 34.63], ["M7", 148.968, 34.63],
    ["M7", 151.668, 34.63], ["M7", 154.368, 34.63],
    ["M7",   3.168, 45.43], ["M7",   5.868, 45.43], ["M7",   8.568, 45.43], ["M7",  11.268, 45.43], ["M7",  13.968, 45.43],
    ["M7",  16.668, 45.43], ["M7",  19.368, 45.43], ["M7",  22.068, 45.43], ["M7",  24.768, 45.43], ["M7",  27.468, 45.43],
    ["M7",  30.168, 45.43], ["M7",  32.868, 45.43], ["M7",  35.568, 45.43], ["M7",  38.268, 45.43], ["M7",  40.968, 45.43],
    ["M7",  43.668, 45.43], ["M7",  46.368, 45.43], ["M7",  49.068, 45.43], ["M7",  51.768, 45.43], ["M7",  54.468, 45.43],
    ["M7",  57.168, 45.43], ["M7",  59.868, 45.43], ["M7",  62.568, 45.43], ["M7",  65.268, 45.43], ["M7",  67.968, 45.43],
    ["M7",  70.668, 45.43], ["M7",  73.368, 45.43], ["M7",  76.068, 45.43], ["M7",  78.768, 45.43], ["M7",  81.468, 45.43],
    ["M7",  84.168, 45.43], ["M7",  86.868, 45.43], ["M7",  89.568, 45.43], ["M7",  92.268, 45.43], ["M7",  94.968, 45.43],
    ["M7",  97.668, 45.43], ["M7", 100.368, 45.43], ["M7", 103.068, 45.43], ["M7", 105.768, 45.43], ["M7", 108.468, 45.43],
    ["M7", 111.168, 45.43], ["M7", 113.868, 45.43], ["M7", 116.568, 45.43], ["M7", 119.268, 45.43], ["M7", 121.968, 45.43],
    ["M7", 124.668, 45.43], ["M7", 127.368, 45.43], ["M7", 130.068, 45.43], ["M7", 132.768, 45.43], ["M7", 135.468, 45.43],
    ["M7", 138.168, 45.43], ["M7", 140.868, 45.43], ["M7", 143.568, 45.43], ["M7", 146.268, 45.43], ["M7", 148.968, 45.43],
    ["M7", 151.668, 45.43], ["M7", 154.368, 45.43],
    ["M7",   3.168, 56.23], ["M7",   5.868, 56.23], ["M7",   8.568, 56.23], ["M7",  11.268, 56.23], ["M7",  13.968, 56.23],
    ["M7",  16.668, 56.23], ["M7",  19.368, 56.23], ["M7",  22.068, 56.23], ["M7",  24.768, 56.23], ["M7",  27.468, 56.23],
    ["M7",  30.168, 56.23], ["M7",  32.868, 56.23], ["M7",  35.568, 56.23], ["M7",  38.268, 56.23], ["M7",  40.968, 56.23],
    ["M7",  43.668, 56.23], ["M7",  46.368, 56.23], ["M7",  49.068, 56.23], ["M7",  51.768, 56.23], ["M7",  54.468, 56.23],
    ["M7",  57.168, 56.23], ["M7",  59.868, 56.23], ["M7",  62.568, 56.23], ["M7",  65.268, 56.23], ["M7",  67.968, 56.23],
    ["M7",  70.668, 56.23], ["M7",  73.368, 56.23], ["M7",  76.068, 56.23], ["M7",  78.768, 56.23], ["M7",  81.468, 56.23],
    ["M7",  84.168, 56.23], ["M7",  86.868, 56.23], ["M7",  89.568, 56.23], ["M7",  92.268, 56.23], ["M7",  94.968, 56.23],
    ["M7",  97.668, 56.23], ["M7", 100.368, 56.23], ["M7", 103.068, 56.23], ["M7", 105.768, 56.23], ["M7", 108.468, 56.23],
    ["M7", 111.168, 56.23], ["M7", 113.868, 56.23], ["M7", 116.568, 56.23], ["M7", 119.268, 56.23], ["M7", 121.968, 56.23],
    ["M7", 124.668, 56.23], ["M7", 127.368, 56.23], ["M7", 130.068, 56.23], ["M7", 132.768, 56.23], ["M7", 135.468, 56.23],
    ["M7", 138.168, 56.23], ["M7", 140.868, 56.23], ["M7", 143.568, 56.23], ["M7", 146.268, 56.23], ["M7", 148.968, 56.23],
    ["M7", 151.668, 56.23], ["M7", 154.368, 56.23],
    ["M7",   3.168, 67.03], ["M7",   5.868, 67.03], ["M7",   8.568, 67.03], ["M7",  11.268, 67.03], ["M7",  13.968, 67.03],
    ["M7",  16.668, 67.03], ["M7",  19.368, 67.03], ["M7",  22.068, 67.03], ["M7",  24.768, 67.03], ["M7",  27.468, 67.03],
    ["M7",  30.168, 67.03], ["M7",  32.868, 67.03], ["M7",  35.568, 67.03], ["M7",  38.268, 67.03], ["M7",  40.968, 67.03],
    ["M7",  43.668, 67.03], ["M7",  46.368, 67.03], ["M7",  49.068, 67.03], ["M7",  51.768, 67.03], ["M7",  54.468, 67.03],
    ["M7",  57.168, 67.03], ["M7",  59.868, 67.03], ["M7",  62.568, 67.03], ["M7",  65.268, 67.03], ["M7",  67.968, 67.03],
    ["M7",  70.668, 67.03], ["M7",  73.368, 67.03], ["M7",  76.068, 67.03], ["M7",  78.768, 67.03], ["M7",  81.468, 67.03],
    ["M7",  84.168, 67.03], ["M7",  86.868, 67.03], ["M7",  89.568, 67.03], ["M7",  92.268, 67.03], ["M7",  94.968, 67.03],
    ["M7",  97.668, 67.03], ["M7", 100.368, 67.03], ["M7", 103.068, 67.03], ["M7", 105.768, 67.03], ["M7", 108.468, 67.03],
    ["M7", 111.168, 67.03], ["M7", 113.868, 67.03], ["M7", 116.568, 67.03], ["M7", 119.268, 67.03], ["M7", 121.968, 67.03],
    ["M7", 124.668, 67.03], ["M7", 127.368, 67.03], ["M7", 130.068, 67.03], ["M7", 132.768, 67.03], ["M7", 135.468, 67.03],
    ["M7", 138.168, 67.03], ["M7", 140.868, 67.03], ["M7", 143.568, 67.03], ["M7", 146.268, 67.03], ["M7", 148.968, 67.03],
    ["M7", 151.668, 67.03], ["M7", 154.368, 67.03],
]
sources.VSS = [
    ["M7",   2.080,  9.83], ["M7",   4.780,  9.83], ["M7",   7.480,  9.83], ["M7",  10.180,  9.83], ["M7",  12.880,  9.83],
    ["M7",  15.580,  9.83], ["M7",  18.280,  9.83], ["M7",  20.980,  9.83], ["M7",  23.680,  9.83], ["M7",  26.380,  9.83],
    ["M7",  29.080,  9.83], ["M7",  31.780,  9.83], ["M7",  34.480,  9.83], ["M7",  37.180,  9.83], ["M7",  39.880,  9.83],
    ["M7",  42.580,  9.83], ["M7",  45.280,  9.83], ["M7",  47.980,  9.83], ["M7",  50.680,  9.83], ["M7",  53.380,  9.83],
    ["M7",  56.080,  9.83], ["M7",  58.780,  9.83], ["M7",  61.480,  9.83], ["M7",  64.180,  9.83], ["M7",  66.880,  9.83],
    ["M7",  69.580,  9.83], ["M7",  72.280,  9.83], ["M7",  74.980,  9.83], ["M7",  77.680,  9.83], ["M7",  80.380,  9.83],
    ["M7",  83.080,  9.83], ["M7",  85.780,  9.83], ["M7",  88.480,  9.83], ["M7",  91.180,  9.83], ["M7",  93.880,  9.83],
    ["M7",  96.580,  9.83], ["M7",  99.280,  9.83], ["M7", 101.980,  9.83], ["M7", 104.680,  9.83], ["M7", 107.380,  9.83],
    ["M7", 110.080,  9.83], ["M7", 112.780,  9.83], ["M7", 115.480,  9.83], ["M7", 118.180,  9.83], ["M7", 120.880,  9.83],
    ["M7", 123.580,  9.83], ["M7", 126.280,  9.83], ["M7", 128.980,  9.83], ["M7", 131.680,  9.83], ["M7", 134.380,  9.83],
    ["M7", 137.080,  9.83], ["M7", 139.780,  9.83], ["M7", 142.480,  9.83], ["M7", 145.180,  9.83], ["M7", 147.880,  9.83],
    ["M7", 150.580,  9.83], ["M7", 153.280,  9.83],
    ["M7",   2.080, 20.63], ["M7",   4.780, 20.63], ["M7",   7.480, 20.63], ["M7",  10.180, 20.63], ["M7",  12.880, 20.63],
    ["M7",  15.580, 20.63], ["M7",  18.280, 20.63], ["M7",  20.980, 20.63], ["M7",  23.680, 20.63], ["M7",  26.380, 20.63],
    ["M7",  29.080, 20.63], ["M7",  31.780, 20.63], ["M7",  34.480, 20.63], ["M7",  37.180, 20.63], ["M7",  39.880, 20.63],
    ["M7",  42.580, 20.63], ["M7",  45.280, 20.63], ["M7",  47.980, 20.63], ["M7",  50.680, 20.63], ["M7",  53.380, 20.63],
    ["M7",  56.080, 20.63], ["M7",  58.780, 20.63], ["M7",  61.480, 20.63], ["M7",  64.180, 20.63], ["M7",  66.880, 20.63],
    ["M7",  69.580, 20.63], ["M7",  72.280, 20.63], ["M7",  74.980, 20.63], ["M7",  77.680, 20.63], ["M7",  80.380, 20.63],
    ["M7",  83.080, 20.63], ["M7",  85.780, 20.63], ["M7",  88.480, 20.63], ["M7",  91.180, 20.63], ["M7",  93.880, 20.63],
    ["M7",  96.580, 20.63], ["M7",  99.280, 20.63], ["M7", 101.980, 20.63], ["M7", 104.680, 20.63], ["M7", 107.380, 20.63],
    ["M7", 110.080, 20.63], ["M7", 112.780, 20.63], ["M7", 115.480, 20.63], ["M7", 118.180, 20.63], ["M7", 120.880, 20.63],
    ["M7", 123.580, 20.63], ["M7", 126.280, 20.63], ["M7", 128.980, 20.63], ["M7", 131.680, 20.63], ["M7", 134.380, 20.63],
    ["M7", 137.080, 20.63], ["M7", 139.780, 20.63], ["M7", 142.480, 20.63], ["M7", 145.180, 20.63], ["M7", 147.880, 20.63],
    ["M7", 150.580, 20.63], ["M7", 153.280, 20.63],
    ["M7",   2.080, 31.43], ["M7",   4.780, 31.43], ["M7",   7.480, 31.43], ["M7",  10.180, 31.43], ["M7",  12.880, 31.43],
    ["M7",  15.580, 31.43], ["M7",  18.280, 31.43], ["M7",  20.980, 31.43], ["M7",  23.680, 31.43], ["M7",  26.380, 31.43],
    ["M7",  29.080, 31.43], ["M7",  31.780, 31.43], ["M7",  34.480, 31.43], ["M7",  37.180, 31.43], ["M7",  39.880, 31.43],
    ["M7",  42.580, 31.43], ["M7",  45.280, 31.43], ["M7",  47.980, 31.43], ["M7",  50.680, 31.43], ["M7",  53.380, 31.43],
    ["M7",  56.080, 31.43], ["M7",  58.780, 31.43], ["M7",  61.480, 31.43], ["M7",  64.180, 31.43], ["M7",  66.880, 31.43],
    ["M7",  69.580, 31.43], ["M7",  72.280, 31.43], ["M7",  74.980, 31.43], ["M7",  77.680, 31.43], ["M7",  80.380, 31.43],
    ["M7",  83.080, 31.43], ["M7",  85.780, 31.43], ["M7",  88.480, 31.43], ["M7",  91.180, 31.43], ["M7",  93.880, 31.43],
    ["M7",  96.580, 31.43], ["M7",  99.280, 31.43], ["M7", 101.980, 31.43], ["M7", 104.680, 31.43], ["M7", 107.380, 31.43],
    ["M7", 110.080, 31.43], ["M7", 112.780, 31.43], ["M7", 115.480, 31.43], ["M7", 118.180, 31.43], ["M7", 120.880, 31.43],
    ["M7", 123.580, 31.43], ["M7", 126.280, 31.43], ["M7", 128.980, 31.43], ["M7", 131.680, 31.43], ["M7", 134.380, 31.43],
    ["M7", 137.080, 31.43], ["M7", 139.780, 31.43], ["M7", 142.480, 31.43], ["M7", 145.180, 31.43], ["M7", 147.880, 31.43],
    ["M7", 150.580, 31.43], ["M7", 153.280, 31.43],
    ["M7",   2.080, 42.23], ["M7",   4.780, 42.23], ["M7",   7.480, 42.23], ["M7",  10.180, 42.23], ["M7",  12.880, 42.23],
    ["M7",  15.580, 42.23], ["M7",  18.280, 42.23], ["M7",  20.980, 42.23], ["M7",  23.680, 42.23], ["M7",  26.380, 42.23],
    ["M7",  29.080, 42.23], ["M7",  31.780, 42.23], ["M7",  34.480, 42.23], ["M7",  37.180, 42.23], ["M7",  39.880, 42.23],
    ["M7",  42.580, 42.23], ["M7",  45.280, 42.23], ["M7",  47.980, 42.23], ["M7",  50.680, 42.23], ["M7",  53.380, 42.23],
    ["M7",  56.080, 42.23], ["M7",  58.780, 42.23], ["M7",  61.480, 42.23], ["M7",  64.180, 42.23], ["M7",  66.880, 42.23],
    ["M7",  69.580, 42.23], ["M7",  72.280, 42.23], ["M7",  74.980, 42.23], ["M7",  77.680, 42.23], ["M7",  80.380, 42.23],
    ["M7",  83.080, 42.23], ["M7",  85.780, 42.23], ["M7",  88.480, 42.23], ["M7",  91.180, 42.23], ["M7",  93.880, 42.23],
    ["M7",  96.580, 42.23], ["M7",  99.280, 42.23], ["M7", 101.980, 42.23], ["M7", 104.680, 42.23], ["M7", 107.380, 42.23],
    ["M7", 110.080, 42.23], ["M7", 112.780, 42.23], ["M7", 115.480, 42.23], ["M7", 118.180, 42.23], ["M7", 120.880, 42.23],
    ["M7", 123.580, 42.23], ["M7", 126.280, 42.23], ["M7", 128.980, 42.23], ["M7", 131.680, 42.23], ["M7", 134.380, 42.23],
    ["M7", 137.080, 42.23], ["M7", 139.780, 42.23], ["M7", 142.480, 42.23], ["M7", 145.180, 42.23], ["M7", 147.880, 42.23],
    ["M7", 150.580, 42.23], ["M7", 153.280, 42.23],
    ["M7",   2.080, 53.03], ["M7",   4.780, 53.03], ["M7",   7.480, 53.03], ["M7",  10.180, 53.03], ["M7",  12.880, 53.03],
    ["M7",  15.580, 53.03], ["M7",  18.280, 53.03], ["M7",  20.980, 53.03], ["M7",  23.680, 53.03], ["M7",  26.380, 53.03],
    ["M7",  29.080, 53.03], ["M7",  31.780, 53.03], ["M7",  34.480, 53.03], ["M7",  37.180, 53.03], ["M7",  39.880, 53.03],
    ["M7",  42.580, 53.03], ["M7",  45.280, 53.03], ["M7",  47.980, 53.03], ["M7",  50.680, 53.03], ["M7",  53.380, 53.03],
    ["M7",  56.080, 53.03], ["M7",  58.780, 53.03], ["M7",  61.480, 53.03], ["M7",  64.180, 53.03], ["M7",  66.880, 53.03],
    ["M7",  69.580, 53.03], ["M7",  72.280, 53.03], ["M7",  74.980, 53.03], ["M7",  77.680, 53.03], ["M7",  80.380, 53.03],
    ["M7",  83.080, 53.03], ["M7",  85.780, 53.03], ["M7",  88.480, 53.03], ["M7",  91.180, 53.03], ["M7",  93.880, 53.03],
    ["M7",  96.580, 53.03], ["M7",  99.280, 53.03], ["M7", 101.980, 53.03], ["M7", 104.680, 53.03], ["M7", 107.380, 53.03],
    ["M7", 110.080, 53.03], ["M7", 112.780, 53.03], ["M7", 115.480, 53.03], ["M7", 118.180, 53.03], ["M7", 120.880, 53.03],
    ["M7", 123.580, 53.03], ["M7", 126.280, 53.03], ["M7", 128.980, 53.03], ["M7", 131.680, 53.03], ["M7", 134.380, 53.03],
    ["M7", 137.080, 53.03], ["M7", 139.780, 53.03], ["M7", 142.480, 53.03], ["M7", 145.180, 53.03], ["M7", 147.880, 53.03],
    ["M7", 150.580, 53.03], ["M7", 153.280, 53.03],
    ["M7",   2.080, 63.83], ["M7",   4.780, 63.83], ["M7",   7.480, 63.83], ["M7",  10.180, 63.83], ["M7",  12.880, 63.83],
    ["M7",  15.580, 63.83], ["M7",  18.280, 63.83], ["M7",  20.980, 63.83], ["M7",  23.680, 63.83], ["M7",  26.380, 63.83],
    ["M7",  29.080, 63.83], ["M7",  31.780, 63.83], ["M7",  34.480, 63.83], ["M7",  37.180, 63.83], ["M7",  39.880, 63.83],
    ["M7",  42.580, 63.83], ["M7",  45.280, 63.83], ["M7",  47.980, 63.83], ["M7",  50.680, 63.83], ["M7",  53.380, 63.83],
    ["M7",  56.080, 63.83], ["M7",  58.780, 63.83], ["M7",  61.480, 63.83], ["M7",  64.180, 63.83], ["M7",  66.880, 63.83],
    ["M7",  69.580, 63.83], ["M7",  72.280, 63.83], ["M7",  74.980, 63.83], ["M7",  77.680, 63.83], ["M7",  80.380, 63.83],
    ["M7",  83.080, 63.83], ["M7",  85.780, 63.83], ["M7",  88.480, 63.83], ["M7",  91.180, 63.83], ["M7",  93.880, 63.83],
    ["M7",  96.580, 63.83], ["M7",  99.280, 63.83], ["M7", 101.980, 63.83], ["M7", 104.680, 63.83], ["M7", 107.380, 63.83],
    ["M7", 110.080, 63.83], ["M7", 112.780, 63.83], ["M7", 115.480, 63.83], ["M7", 118.180, 63.83], ["M7", 120.880, 63.83],
    ["M7", 123.580, 63.83], ["M7", 126.280, 63.83], ["M7", 128.980, 63.83], ["M7", 131.680, 63.83], ["M7", 134.380, 63.83],
    ["M7", 137.080, 63.83], ["M7", 139.780, 63.83], ["M7", 142.480, 63.83], ["M7", 145.180, 63.83], ["M7", 147.880, 63.83],
    ["M7", 150.580, 63.83], ["M7", 153.280, 63.83],
    ["M7",   2.080, 74.63], ["M7",   4.780, 74.63], ["M7",   7.480, 74.63], ["M7",  10.180, 74.63], ["M7",  12.880, 74.63],
    ["M7",  15.580, 74.63], ["M7",  18.280, 74.63], ["M7",  20.980, 74.63], ["M7",  23.680, 74.63], ["M7",  26.380, 74.63],
    ["M7",  29.080, 74.63], ["M7",  31.780, 74.63], ["M7",  34.480, 74.63], ["M7",  37.180, 74.63], ["M7",  39.880, 74.63],
    ["M7",  42.580, 74.63], ["M7",  45.280, 74.63], ["M7",  47.980, 74.63], ["M7",  50.680, 74.63], ["M7",  53.380, 74.63],
    ["M7",  56.080, 74.63], ["M7",  58.780, 74.63], ["M7",  61.480, 74.63], ["M7",  64.180, 74.63], ["M7",  66.880, 74.63],
    ["M7",  69.580, 74.63], ["M7",  72.280, 74.63], ["M7",  74.980, 74.63], ["M7",  77.680, 74.63], ["M7",  80.380, 74.63],
    ["M7",  83.080, 74.63], ["M7",  85.780, 74.63], ["M7",  88.480, 74.63], ["M7",  91.180, 74.63], ["M7",  93.880, 74.63],
    ["M7",  96.580, 74.63], ["M7",  99.280, 74.63], ["M7", 101.980, 74.63], ["M7", 104.680, 74.63], ["M7", 107.380, 74.63],
    ["M7", 110.080, 74.63], ["M7", 112.780, 74.63], ["M7", 115.480, 74.63], ["M7", 118.180, 74.63], ["M7", 120.880, 74.63],
    ["M7", 123.580, 74.63], ["M7", 126.280, 74.63], ["M7", 128.980, 74.63], ["M7", 131.680, 74.63], ["M7", 134.380, 74.63],
    ["M7", 137.080, 74.63], ["M7", 139.780, 74.63], ["M7", 142.480, 74.63], ["M7", 145.180, 74.63], ["M7", 147.880, 74.63],
    ["M7", 150.580, 74.63], ["M7", 153.280, 74.63],
]
