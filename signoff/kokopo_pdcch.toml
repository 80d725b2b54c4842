# Sign-off of the flat block: the locked limits plus what follows the implementation
include = "signoff/kokopo_pdcch.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
# written from the routed DEF by 'make power-sources' (flow/bump_sources.py)
[power]
sources.VDD = [
    ["M9", 31.86, 9.015], ["M9", 31.86, 11.015], ["M9", 31.86, 13.015], ["M9", 31.86, 15.015], ["M9", 31.86, 17.015], ["M9", 31.86, 19.015], ["M9", 31.86, 21.015], ["M9", 31.86, 23.015],
    ["M9", 31.86, 59.015], ["M9", 31.86, 61.015], ["M9", 31.86, 63.015], ["M9", 31.86, 65.015], ["M9", 31.86, 67.015], ["M9", 31.86, 69.015], ["M9", 31.86, 71.015], ["M9", 31.86, 73.015],
    ["M9", 31.86, 109.015], ["M9", 31.86, 111.015], ["M9", 31.86, 113.015], ["M9", 31.86, 115.015], ["M9", 31.86, 117.015], ["M9", 31.86, 119.015], ["M9", 31.86, 121.015], ["M9", 31.86, 123.015],
    ["M9", 75.06, 9.015], ["M9", 75.06, 11.015], ["M9", 75.06, 13.015], ["M9", 75.06, 15.015], ["M9", 75.06, 17.015], ["M9", 75.06, 19.015], ["M9", 75.06, 21.015], ["M9", 75.06, 23.015],
    ["M9", 75.06, 59.015], ["M9", 75.06, 61.015], ["M9", 75.06, 63.015], ["M9", 75.06, 65.015], ["M9", 75.06, 67.015], ["M9", 75.06, 69.015], ["M9", 75.06, 71.015], ["M9", 75.06, 73.015],
    ["M9", 75.06, 109.015], ["M9", 75.06, 111.015], ["M9", 75.06, 113.015], ["M9", 75.06, 115.015], ["M9", 75.06, 117.015], ["M9", 75.06, 119.015], ["M9", 75.06, 121.015], ["M9", 75.06, 123.015],
    ["M9", 85.86, 9.015], ["M9", 85.86, 11.015], ["M9", 85.86, 13.015], ["M9", 85.86, 15.015], ["M9", 85.86, 17.015], ["M9", 85.86, 19.015], ["M9", 85.86, 21.015], ["M9", 85.86, 23.015],
    ["M9", 85.86, 59.015], ["M9", 85.86, 61.015], ["M9", 85.86, 63.015], ["M9", 85.86, 65.015], ["M9", 85.86, 67.015], ["M9", 85.86, 69.015], ["M9", 85.86, 71.015], ["M9", 85.86, 73.015],
    ["M9", 85.86, 109.015], ["M9", 85.86, 111.015], ["M9", 85.86, 113.015], ["M9", 85.86, 115.015], ["M9", 85.86, 117.015], ["M9", 85.86, 119.015], ["M9", 85.86, 121.015], ["M9", 85.86, 123.015],
    ["M9", 129.06, 9.015], ["M9", 129.06, 11.015], ["M9", 129.06, 13.015], ["M9", 129.06, 15.015], ["M9", 129.06, 17.015], ["M9", 129.06, 19.015], ["M9", 129.06, 21.015], ["M9", 129.06, 23.015],
    ["M9", 129.06, 59.015], ["M9", 129.06, 61.015], ["M9", 129.06, 63.015], ["M9", 129.06, 65.015], ["M9", 129.06, 67.015], ["M9", 129.06, 69.015], ["M9", 129.06, 71.015], ["M9", 129.06, 73.015],
    ["M9", 129.06, 109.015], ["M9", 129.06, 111.015], ["M9", 129.06, 113.015], ["M9", 129.06, 115.015], ["M9", 129.06, 117.015], ["M9", 129.06, 119.015], ["M9", 129.06, 121.015], ["M9", 129.06, 123.015],
    ["M9", 172.26, 9.015], ["M9", 172.26, 11.015], ["M9", 172.26, 13.015], ["M9", 172.26, 15.015], ["M9", 172.26, 17.015], ["M9", 172.26, 19.015], ["M9", 172.26, 21.015], ["M9", 172.26, 23.015],
    ["M9", 172.26, 59.015], ["M9", 172.26, 61.015], ["M9", 172.26, 63.015], ["M9", 172.26, 65.015], ["M9", 172.26, 67.015], ["M9", 172.26, 69.015], ["M9", 172.26, 71.015], ["M9", 172.26, 73.015],
    ["M9", 172.26, 109.015], ["M9", 172.26, 111.015], ["M9", 172.26, 113.015], ["M9", 172.26, 115.015], ["M9", 172.26, 117.015], ["M9", 172.26, 119.015], ["M9", 172.26, 121.015], ["M9", 172.26, 123.015],
    ["M9", 183.06, 9.015], ["M9", 183.06, 11.015], ["M9", 183.06, 13.015], ["M9", 183.06, 15.015], ["M9", 183.06, 17.015], ["M9", 183.06, 19.015], ["M9", 183.06, 21.015], ["M9", 183.06, 23.015],
    ["M9", 183.06, 59.015], ["M9", 183.06, 61.015], ["M9", 183.06, 63.015], ["M9", 183.06, 65.015], ["M9", 183.06, 67.015], ["M9", 183.06, 69.015], ["M9", 183.06, 71.015], ["M9", 183.06, 73.015],
    ["M9", 183.06, 109.015], ["M9", 183.06, 111.015], ["M9", 183.06, 113.015], ["M9", 183.06, 115.015], ["M9", 183.06, 117.015], ["M9", 183.06, 119.015], ["M9", 183.06, 121.015], ["M9", 183.06, 123.015],
]
sources.VSS = [
    ["M9", 4.86, 34.015], ["M9", 4.86, 36.015], ["M9", 4.86, 38.015], ["M9", 4.86, 40.015], ["M9", 4.86, 42.015], ["M9", 4.86, 44.015], ["M9", 4.86, 46.015], ["M9", 4.86, 48.015],
    ["M9", 4.86, 84.015], ["M9", 4.86, 86.015], ["M9", 4.86, 88.015], ["M9", 4.86, 90.015], ["M9", 4.86, 92.015], ["M9", 4.86, 94.015], ["M9", 4.86, 96.015], ["M9", 4.86, 98.015],
    ["M9", 48.06, 34.015], ["M9", 48.06, 36.015], ["M9", 48.06, 38.015], ["M9", 48.06, 40.015], ["M9", 48.06, 42.015], ["M9", 48.06, 44.015], ["M9", 48.06, 46.015], ["M9", 48.06, 48.015],
    ["M9", 48.06, 84.015], ["M9", 48.06, 86.015], ["M9", 48.06, 88.015], ["M9", 48.06, 90.015], ["M9", 48.06, 92.015], ["M9", 48.06, 94.015], ["M9", 48.06, 96.015], ["M9", 48.06, 98.015],
    ["M9", 58.86, 34.015], ["M9", 58.86, 36.015], ["M9", 58.86, 38.015], ["M9", 58.86, 40.015], ["M9", 58.86, 42.015], ["M9", 58.86, 44.015], ["M9", 58.86, 46.015], ["M9", 58.86, 48.015],
    ["M9", 58.86, 84.015], ["M9", 58.86, 86.015], ["M9", 58.86, 88.015], ["M9", 58.86, 90.015], ["M9", 58.86, 92.015], ["M9", 58.86, 94.015], ["M9", 58.86, 96.015], ["M9", 58.86, 98.015],
    ["M9", 102.06, 34.015], ["M9", 102.06, 36.015], ["M9", 102.06, 38.015], ["M9", 102.06, 40.015], ["M9", 102.06, 42.015], ["M9", 102.06, 44.015], ["M9", 102.06, 46.015], ["M9", 102.06, 48.015],
    ["M9", 102.06, 84.015], ["M9", 102.06, 86.015], ["M9", 102.06, 88.015], ["M9", 102.06, 90.015], ["M9", 102.06, 92.015], ["M9", 102.06, 94.015], ["M9", 102.06, 96.015], ["M9", 102.06, 98.015],
    ["M9", 156.06, 34.015], ["M9", 156.06, 36.015], ["M9", 156.06, 38.015], ["M9", 156.06, 40.015], ["M9", 156.06, 42.015], ["M9", 156.06, 44.015], ["M9", 156.06, 46.015], ["M9", 156.06, 48.015],
    ["M9", 156.06, 84.015], ["M9", 156.06, 86.015], ["M9", 156.06, 88.015], ["M9", 156.06, 90.015], ["M9", 156.06, 92.015], ["M9", 156.06, 94.015], ["M9", 156.06, 96.015], ["M9", 156.06, 98.015],
    ["M9", 199.26, 34.015], ["M9", 199.26, 36.015], ["M9", 199.26, 38.015], ["M9", 199.26, 40.015], ["M9", 199.26, 42.015], ["M9", 199.26, 44.015], ["M9", 199.26, 46.015], ["M9", 199.26, 48.015],
    ["M9", 199.26, 84.015], ["M9", 199.26, 86.015], ["M9", 199.26, 88.015], ["M9", 199.26, 90.015], ["M9", 199.26, 92.015], ["M9", 199.26, 94.015], ["M9", 199.26, 96.015], ["M9", 199.26, 98.015],
]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words; the byte offset of an address is ignored, as the interface specifies"
