include = "signoff/ntd_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ntd_top/1_synth.v"
def = "build/ntd_top/6_final.def"
gds = "build/ntd_top/6_final.gds"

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

[[macro]]
name = "ntd_tile"
lef = "build/ntd_tile/abstract/ntd_tile.lef"
gds = "build/ntd_tile/6_final.gds"
lib = { slow = "build/ntd_tile/abstract/ntd_tile_ss.lib", typical = "build/ntd_tile/abstract/ntd_tile_tt.lib", fast = "build/ntd_tile/abstract/ntd_tile_ff.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and passes through the three-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and the strip's segments are stitched after placement"

[[retimed]]
registers = ["u_result.done"]
reason = "No synthesis step changes these registers. The check pairs registers by name, and synthesis names each bit of the collector's unpacked done array by element (done[b][k]), while the check's RTL reader packs each row into a 12-bit word with element 0 at bit 11, so done[b][k] meets done[b][11-k]. Unlisted, the 36 done registers and the 192 registers that read done through deliver fail to pair; with done listed, the check proves the next state of every register, those 192 included. Naming arrays as that reader does clears the collector but costs 1,505 cells and 2% of strip area, and breaks the pairing of the wave queues. The equivalence checker proves the final netlist equal to the RTL with registers not paired one to one (make top_equivalence), with every compare point proved and none left open"

# Hand-off views, as make handoff writes them
[[rebuilt]]
committed = "views/ntd_top.lef"
built = "build/handoff/ntd_top/ntd_top.lef"

[[rebuilt]]
committed = "views/ntd_top_*.lib"
built = "build/handoff/ntd_top/ntd_top_*.lib"

# Texels that arrive together, against the interface specification's bounds
[[extra_bench]]
top = "ntd_top_groups_tb"
files = ["model/ntd_model_pkg.sv", "tb/ntd_top_groups_tb.sv"]
inc = ["tb", "tests/cases"]
plusargs = ["+seed=1", "+seed=2"]
