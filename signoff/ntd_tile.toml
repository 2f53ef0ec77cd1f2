include = "signoff/ntd_tile.limits.toml"
design = "designs/ntd_tile.json"

[files]
synth = "build/ntd_tile/1_synth.v"
def = "build/ntd_tile/6_final.def"
gds = "build/ntd_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ntd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntd_tile_shift.sdc"]

# Scan flip-flops and chains are put in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after placement"

# Hop budgets: register, pin, 8 um of M5, pin, register between
# neighbouring tiles, closing flat with 20 ps of clock-pin mismatch
[[timing.port]]
name = "*"
input_ns = [0.010, 0.355]
output_ns = [-0.025, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Hand-off views, as make handoff writes them
[[rebuilt]]
committed = "views/ntd_tile.lef"
built = "build/handoff/ntd_tile/ntd_tile.lef"

[[rebuilt]]
committed = "views/ntd_tile_*.lib"
built = "build/handoff/ntd_tile/ntd_tile_*.lib"

[[rebuilt]]
committed = "views/ntd_tile_pins.txt"
built = "build/handoff/ntd_tile/ntd_tile_pins.txt"
