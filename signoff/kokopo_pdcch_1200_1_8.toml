# Sign-off of kokopo_pdcch_1200, the 1.2 GHz speed grade of release 1.8:
# the grade's locked limits plus what follows its implementation
include = "signoff/kokopo_pdcch_1200.limits.toml"
design = "release18/design_grade.json"
patience = 3

[files]
synth = "build/grade18/synth.v"
def = "build/grade18/final.def"
gds = "build/grade18/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kokopo_pdcch_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokopo_pdcch_1200_shift.sdc"]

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
# written from the routed DEF by 'make power-sources' (flow/bump_sources.py).
# The grade keeps the base's floorplan and grid, so the points are the same.
[power]
sources.VDD = [
    ["M9", 31.86, 8.205], ["M9", 31.86, 10.205], ["M9", 31.86, 12.205], ["M9", 31.86, 14.205], ["M9", 31.86, 16.205], ["M9", 31.86, 18.205], ["M9", 31.86, 20.205], ["M9", 31.86, 22.205],
    ["M9", 31.86, 58.205], ["M9", 31.86, 60.205], ["M9", 31.86, 62.205], ["M9", 31.86, 64.205], ["M9", 31.86, 66.205], ["M9", 31.86, 68.205], ["M9", 31.86, 70.205], ["M9", 31.86, 72.205],
    ["M9", 31.86, 108.205], ["M9", 31.86, 110.205], ["M9", 31.86, 112.205], ["M9", 31.86, 114.205], ["M9", 31.86, 116.205], ["M9", 31.86, 118.205], ["M9", 31.86, 120.205], ["M9", 31.86, 122.205],
    ["M9", 75.06, 8.205], ["M9", 75.06, 10.205], ["M9", 75.06, 12.205], ["M9", 75.06, 14.205], ["M9", 75.06, 16.205], ["M9", 75.06, 18.205], ["M9", 75.06, 20.205], ["M9", 75.06, 22.205],
    ["M9", 75.06, 58.205], ["M9", 75.06, 60.205], ["M9", 75.06, 62.205], ["M9", 75.06, 64.205], ["M9", 75.06, 66.205], ["M9", 75.06, 68.205], ["M9", 75.06, 70.205], ["M9", 75.06, 72.205],
    ["M9", 75.06, 108.205], ["M9", 75.06, 110.205], ["M9", 75.06, 112.205], ["M9", 75.06, 114.205], ["M9", 75.06, 116.205], ["M9", 75.06, 118.205], ["M9", 75.06, 120.205], ["M9", 75.06, 122.205],
    ["M9", 85.86, 8.205], ["M9", 85.86, 10.205], ["M9", 85.86, 12.205], ["M9", 85.86, 14.205], ["M9", 85.86, 16.205], ["M9", 85.86, 18.205], ["M9", 85.86, 20.205], ["M9", 85.86, 22.205],
    ["M9", 85.86, 58.205], ["M9", 85.86, 60.205], ["M9", 85.86, 62.205], ["M9", 85.86, 64.205], ["M9", 85.86, 66.205], ["M9", 85.86, 68.205], ["M9", 85.86, 70.205], ["M9", 85.86, 72.205],
    ["M9", 85.86, 108.205], ["M9", 85.86, 110.205], ["M9", 85.86, 112.205], ["M9", 85.86, 114.205], ["M9", 85.86, 116.205], ["M9", 85.86, 118.205], ["M9", 85.86, 120.205], ["M9", 85.86, 122.205],
    ["M9", 129.06, 8.205], ["M9", 129.06, 10.205], ["M9", 129.06, 12.205], ["M9", 129.06, 14.205], ["M9", 129.06, 16.205], ["M9", 129.06, 18.205], ["M9", 129.06, 20.205], ["M9", 129.06, 22.205],
    ["M9", 129.06, 58.205], ["M9", 129.06, 60.205], ["M9", 129.06, 62.205], ["M9", 129.06, 64.205], ["M9", 129.06, 66.205], ["M9", 129.06, 68.205], ["M9", 129.06, 70.205], ["M9", 129.06, 72.205],
    ["M9", 129.06, 108.205], ["M9", 129.06, 110.205], ["M9", 129.06, 112.205], ["M9", 129.06, 114.205], ["M9", 129.06, 116.205], ["M9", 129.06, 118.205], ["M9", 129.06, 120.205], ["M9", 129.06, 122.205],
    ["M9", 172.26, 8.205], ["M9", 172.26, 10.205], ["M9", 172.26, 12.205], ["M9", 172.26, 14.205], ["M9", 172.26, 16.205], ["M9", 172.26, 18.205], ["M9", 172.26, 20.205], ["M9", 172.26, 22.205],
    ["M9", 172.26, 58.205], ["M9", 172.26, 60.205], ["M9", 172.26, 62.205], ["M9", 172.26, 64.205], ["M9", 172.26, 66.205], ["M9", 172.26, 68.205], ["M9", 172.26, 70.205], ["M9", 172.26, 72.205],
    ["M9", 172.26, 108.205], ["M9", 172.26, 110.205], ["M9", 172.26, 112.205], ["M9", 172.26, 114.205], ["M9", 172.26, 116.205], ["M9", 172.26, 118.205], ["M9", 172.26, 120.205], ["M9", 172.26, 122.205],
    ["M9", 183.06, 8.205], ["M9", 183.06, 10.205], ["M9", 183.06, 12.205], ["M9", 183.06, 14.205], ["M9", 183.06, 16.205], ["M9", 183.06, 18.205], ["M9", 183.06, 20.205], ["M9", 183.06, 22.205],
    ["M9", 183.06, 58.205], ["M9", 183.06, 60.205], ["M9", 183.06, 62.205], ["M9", 183.06, 64.205], ["M9", 183.06, 66.205], ["M9", 183.06, 68.205], ["M9", 183.06, 70.205], ["M9", 183.06, 72.205],
    ["M9", 183.06, 108.205], ["M9", 183.06, 110.205], ["M9", 183.06, 112.205], ["M9", 183.06, 114.205], ["M9", 183.06, 116.205], ["M9", 183.06, 118.205], ["M9", 183.06, 120.205], ["M9", 183.06, 122.205],
]
sources.VSS = [
    ["M9", 4.86, 33.205], ["M9", 4.86, 35.205], ["M9", 4.86, 37.205], ["M9", 4.86, 39.205], ["M9", 4.86, 41.205], ["M9", 4.86, 43.205], ["M9", 4.86, 45.205], ["M9", 4.86, 47.205],
    ["M9", 4.86, 83.205], ["M9", 4.86, 85.205], ["M9", 4.86, 87.205], ["M9", 4.86, 89.205], ["M9", 4.86, 91.205], ["M9", 4.86, 93.205], ["M9", 4.86, 95.205], ["M9", 4.86, 97.205],
    ["M9", 48.06, 33.205], ["M9", 48.06, 35.205], ["M9", 48.06, 37.205], ["M9", 48.06, 39.205], ["M9", 48.06, 41.205], ["M9", 48.06, 43.205], ["M9", 48.06, 45.205], ["M9", 48.06, 47.205],
    ["M9", 48.06, 83.205], ["M9", 48.06, 85.205], ["M9", 48.06, 87.205], ["M9", 48.06, 89.205], ["M9", 48.06, 91.205], ["M9", 48.06, 93.205], ["M9", 48.06, 95.205], ["M9", 48.06, 97.205],
    ["M9", 58.86, 33.205], ["M9", 58.86, 35.205], ["M9", 58.86, 37.205], ["M9", 58.86, 39.205], ["M9", 58.86, 41.205], ["M9", 58.86, 43.205], ["M9", 58.86, 45.205], ["M9", 58.86, 47.205],
    ["M9", 58.86, 83.205], ["M9", 58.86, 85.205], ["M9", 58.86, 87.205], ["M9", 58.86, 89.205], ["M9", 58.86, 91.205], ["M9", 58.86, 93.205], ["M9", 58.86, 95.205], ["M9", 58.86, 97.205],
    ["M9", 102.06, 33.205], ["M9", 102.06, 35.205], ["M9", 102.06, 37.205], ["M9", 102.06, 39.205], ["M9", 102.06, 41.205], ["M9", 102.06, 43.205], ["M9", 102.06, 45.205], ["M9", 102.06, 47.205],
    ["M9", 102.06, 83.205], ["M9", 102.06, 85.205], ["M9", 102.06, 87.205], ["M9", 102.06, 89.205], ["M9", 102.06, 91.205], ["M9", 102.06, 93.205], ["M9", 102.06, 95.205], ["M9", 102.06, 97.205],
    ["M9", 156.06, 33.205], ["M9", 156.06, 35.205], ["M9", 156.06, 37.205], ["M9", 156.06, 39.205], ["M9", 156.06, 41.205], ["M9", 156.06, 43.205], ["M9", 156.06, 45.205], ["M9", 156.06, 47.205],
    ["M9", 156.06, 83.205], ["M9", 156.06, 85.205], ["M9", 156.06, 87.205], ["M9", 156.06, 89.205], ["M9", 156.06, 91.205], ["M9", 156.06, 93.205], ["M9", 156.06, 95.205], ["M9", 156.06, 97.205],
    ["M9", 199.26, 33.205], ["M9", 199.26, 35.205], ["M9", 199.26, 37.205], ["M9", 199.26, 39.205], ["M9", 199.26, 41.205], ["M9", 199.26, 43.205], ["M9", 199.26, 45.205], ["M9", 199.26, 47.205],
    ["M9", 199.26, 83.205], ["M9", 199.26, 85.205], ["M9", 199.26, 87.205], ["M9", 199.26, 89.205], ["M9", 199.26, 91.205], ["M9", 199.26, 93.205], ["M9", 199.26, 95.205], ["M9", 199.26, 97.205],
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
