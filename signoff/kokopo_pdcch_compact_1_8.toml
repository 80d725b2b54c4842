# Sign-off of kokopo_pdcch_compact, the compact derivative of release 1.8:
# its locked limits plus what follows its implementation
include = "signoff/kokopo_pdcch_compact.limits.toml"
design = "release18/design_compact.json"
patience = 3

[files]
synth = "build/compact18/synth.v"
def = "build/compact18/final.def"
gds = "build/compact18/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kokopo_pdcch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokopo_pdcch_shift.sdc"]

# the kit's model ORs writes and its 128x64 model is an empty stub
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# Assumed bumps, 50 um apart for each rail, as pads of 16 um on the M9 straps;
# written from the derivative's routed DEF by 'make compact-power-sources'
# (flow/bump_sources.py)
[power]
sources.VDD = [
    ["M9", 19.44, 4.83], ["M9", 19.44, 6.83], ["M9", 19.44, 8.83], ["M9", 19.44, 10.83], ["M9", 19.44, 12.83], ["M9", 19.44, 14.83], ["M9", 19.44, 16.83], ["M9", 19.44, 18.83],
    ["M9", 19.44, 54.83], ["M9", 19.44, 56.83], ["M9", 19.44, 58.83], ["M9", 19.44, 60.83], ["M9", 19.44, 62.83], ["M9", 19.44, 64.83], ["M9", 19.44, 66.83], ["M9", 19.44, 68.83],
    ["M9", 19.44, 104.83], ["M9", 19.44, 106.83], ["M9", 19.44, 108.83], ["M9", 19.44, 110.83], ["M9", 19.44, 112.83], ["M9", 19.44, 114.83], ["M9", 19.44, 116.83], ["M9", 19.44, 118.83],
    ["M9", 30.24, 4.83], ["M9", 30.24, 6.83], ["M9", 30.24, 8.83], ["M9", 30.24, 10.83], ["M9", 30.24, 12.83], ["M9", 30.24, 14.83], ["M9", 30.24, 16.83], ["M9", 30.24, 18.83],
    ["M9", 30.24, 54.83], ["M9", 30.24, 56.83], ["M9", 30.24, 58.83], ["M9", 30.24, 60.83], ["M9", 30.24, 62.83], ["M9", 30.24, 64.83], ["M9", 30.24, 66.83], ["M9", 30.24, 68.83],
    ["M9", 30.24, 104.83], ["M9", 30.24, 106.83], ["M9", 30.24, 108.83], ["M9", 30.24, 110.83], ["M9", 30.24, 112.83], ["M9", 30.24, 114.83], ["M9", 30.24, 116.83], ["M9", 30.24, 118.83],
    ["M9", 73.44, 4.83], ["M9", 73.44, 6.83], ["M9", 73.44, 8.83], ["M9", 73.44, 10.83], ["M9", 73.44, 12.83], ["M9", 73.44, 14.83], ["M9", 73.44, 16.83], ["M9", 73.44, 18.83],
    ["M9", 73.44, 54.83], ["M9", 73.44, 56.83], ["M9", 73.44, 58.83], ["M9", 73.44, 60.83], ["M9", 73.44, 62.83], ["M9", 73.44, 64.83], ["M9", 73.44, 66.83], ["M9", 73.44, 68.83],
    ["M9", 73.44, 104.83], ["M9", 73.44, 106.83], ["M9", 73.44, 108.83], ["M9", 73.44, 110.83], ["M9", 73.44, 112.83], ["M9", 73.44, 114.83], ["M9", 73.44, 116.83], ["M9", 73.44, 118.83],
    ["M9", 116.64, 4.83], ["M9", 116.64, 6.83], ["M9", 116.64, 8.83], ["M9", 116.64, 10.83], ["M9", 116.64, 12.83], ["M9", 116.64, 14.83], ["M9", 116.64, 16.83], ["M9", 116.64, 18.83],
    ["M9", 116.64, 54.83], ["M9", 116.64, 56.83], ["M9", 116.64, 58.83], ["M9", 116.64, 60.83], ["M9", 116.64, 62.83], ["M9", 116.64, 64.83], ["M9", 116.64, 66.83], ["M9", 116.64, 68.83],
    ["M9", 116.64, 104.83], ["M9", 116.64, 106.83], ["M9", 116.64, 108.83], ["M9", 116.64, 110.83], ["M9", 116.64, 112.83], ["M9", 116.64, 114.83], ["M9", 116.64, 116.83], ["M9", 116.64, 118.83],
    ["M9", 127.44, 4.83], ["M9", 127.44, 6.83], ["M9", 127.44, 8.83], ["M9", 127.44, 10.83], ["M9", 127.44, 12.83], ["M9", 127.44, 14.83], ["M9", 127.44, 16.83], ["M9", 127.44, 18.83],
    ["M9", 127.44, 54.83], ["M9", 127.44, 56.83], ["M9", 127.44, 58.83], ["M9", 127.44, 60.83], ["M9", 127.44, 62.83], ["M9", 127.44, 64.83], ["M9", 127.44, 66.83], ["M9", 127.44, 68.83],
    ["M9", 127.44, 104.83], ["M9", 127.44, 106.83], ["M9", 127.44, 108.83], ["M9", 127.44, 110.83], ["M9", 127.44, 112.83], ["M9", 127.44, 114.83], ["M9", 127.44, 116.83], ["M9", 127.44, 118.83],
    ["M9", 170.64, 4.83], ["M9", 170.64, 6.83], ["M9", 170.64, 8.83], ["M9", 170.64, 10.83], ["M9", 170.64, 12.83], ["M9", 170.64, 14.83], ["M9", 170.64, 16.83], ["M9", 170.64, 18.83],
    ["M9", 170.64, 54.83], ["M9", 170.64, 56.83], ["M9", 170.64, 58.83], ["M9", 170.64, 60.83], ["M9", 170.64, 62.83], ["M9", 170.64, 64.83], ["M9", 170.64, 66.83], ["M9", 170.64, 68.83],
    ["M9", 170.64, 104.83], ["M9", 170.64, 106.83], ["M9", 170.64, 108.83], ["M9", 170.64, 110.83], ["M9", 170.64, 112.83], ["M9", 170.64, 114.83], ["M9", 170.64, 116.83], ["M9", 170.64, 118.83],
    ["M9", 181.44, 4.83], ["M9", 181.44, 6.83], ["M9", 181.44, 8.83], ["M9", 181.44, 10.83], ["M9", 181.44, 12.83], ["M9", 181.44, 14.83], ["M9", 181.44, 16.83], ["M9", 181.44, 18.83],
    ["M9", 181.44, 54.83], ["M9", 181.44, 56.83], ["M9", 181.44, 58.83], ["M9", 181.44, 60.83], ["M9", 181.44, 62.83], ["M9", 181.44, 64.83], ["M9", 181.44, 66.83], ["M9", 181.44, 68.83],
    ["M9", 181.44, 104.83], ["M9", 181.44, 106.83], ["M9", 181.44, 108.83], ["M9", 181.44, 110.83], ["M9", 181.44, 112.83], ["M9", 181.44, 114.83], ["M9", 181.44, 116.83], ["M9", 181.44, 118.83],
]
sources.VSS = [
    ["M9", 46.44, 29.83], ["M9", 46.44, 31.83], ["M9", 46.44, 33.83], ["M9", 46.44, 35.83], ["M9", 46.44, 37.83], ["M9", 46.44, 39.83], ["M9", 46.44, 41.83], ["M9", 46.44, 43.83],
    ["M9", 46.44, 79.83], ["M9", 46.44, 81.83], ["M9", 46.44, 83.83], ["M9", 46.44, 85.83], ["M9", 46.44, 87.83], ["M9", 46.44, 89.83], ["M9", 46.44, 91.83], ["M9", 46.44, 93.83],
    ["M9", 100.44, 29.83], ["M9", 100.44, 31.83], ["M9", 100.44, 33.83], ["M9", 100.44, 35.83], ["M9", 100.44, 37.83], ["M9", 100.44, 39.83], ["M9", 100.44, 41.83], ["M9", 100.44, 43.83],
    ["M9", 100.44, 79.83], ["M9", 100.44, 81.83], ["M9", 100.44, 83.83], ["M9", 100.44, 85.83], ["M9", 100.44, 87.83], ["M9", 100.44, 89.83], ["M9", 100.44, 91.83], ["M9", 100.44, 93.83],
    ["M9", 143.64, 29.83], ["M9", 143.64, 31.83], ["M9", 143.64, 33.83], ["M9", 143.64, 35.83], ["M9", 143.64, 37.83], ["M9", 143.64, 39.83], ["M9", 143.64, 41.83], ["M9", 143.64, 43.83],
    ["M9", 143.64, 79.83], ["M9", 143.64, 81.83], ["M9", 143.64, 83.83], ["M9", 143.64, 85.83], ["M9", 143.64, 87.83], ["M9", 143.64, 89.83], ["M9", 143.64, 91.83], ["M9", 143.64, 93.83],
    ["M9", 154.44, 29.83], ["M9", 154.44, 31.83], ["M9", 154.44, 33.83], ["M9", 154.44, 35.83], ["M9", 154.44, 37.83], ["M9", 154.44, 39.83], ["M9", 154.44, 41.83], ["M9", 154.44, 43.83],
    ["M9", 154.44, 79.83], ["M9", 154.44, 81.83], ["M9", 154.44, 83.83], ["M9", 154.44, 85.83], ["M9", 154.44, 87.83], ["M9", 154.44, 89.83], ["M9", 154.44, 91.83], ["M9", 154.44, 93.83],
]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words; the byte offset of an address is ignored, as the interface specifies"

# The gates of release 1.1 open the clock of these registers only at reset and
# in the cycles of their load condition, so the hold arm of that condition never
# runs in functional mode. The next-state logic was kept as in release 1.0.
[[coverage.exclude]]
module = "pdcch_ctrl"
text = ["end else if (accept) begin"]
reason = "cfg and count_accepted are clocked only at reset or accept, so the arm without accept is never taken"

[[coverage.exclude]]
module = "pdcch_solver"
text = ["end else if (phase[10]) begin"]
reason = "the neighbor masks are clocked only at reset, go or phase 10, so the arm without phase 10 is never taken"

