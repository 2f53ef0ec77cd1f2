include = "signoff/ntd_top.limits.toml"
design = "design.json"
patience = 4

# Metal-only change to the released top, built by make eco-metal
[files]
synth = "build/eco/ntd_top/6_final.v"
def = "build/eco/ntd_top/6_final.def"
gds = "build/eco/ntd_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ntd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntd_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The tile as released with the top, copied at the start of the change
[[macro]]
name = "ntd_tile"
lef = "build/eco/ntd_top/released/tile_abstract/ntd_tile.lef"
gds = "build/eco/ntd_top/released/ntd_tile.gds"
lib = { slow = "build/eco/ntd_top/released/tile_abstract/ntd_tile_ss.lib", typical = "build/eco/ntd_top/released/tile_abstract/ntd_tile_tt.lib", fast = "build/eco/ntd_top/released/tile_abstract/ntd_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and the strip's segments are stitched after placement"

[frozen]
start = "build/eco/ntd_top/released/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on spare cells: cells, places and fill stay as released"
