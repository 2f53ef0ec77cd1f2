include = "signoff/ntd_tile.limits.toml"
design = "designs/ntd_tile.json"

# Metal-only change to the released tile, built by make eco-metal
[files]
synth = "build/eco/ntd_tile/6_final.v"
def = "build/eco/ntd_tile/6_final.def"
gds = "build/eco/ntd_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ntd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntd_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after placement"

# Hop budgets, as for the released tile
[[timing.port]]
name = "*"
input_ns = [0.010, 0.355]
output_ns = [-0.025, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The released layout, copied at the start of the change
[frozen]
start = "build/eco/ntd_tile/released/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on spare cells: cells, places and fill stay as released"
