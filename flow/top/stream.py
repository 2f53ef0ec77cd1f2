import os

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
results = os.environ["RESULTS_DIR"]
abstract = os.environ["TILE_ABSTRACT_DIR"]
tile_gds = os.environ["TILE_GDS"]
layout_def = os.environ.get("LAYOUT_DEF", f"{results}/6_final.def")
stream_gds = os.environ.get("LAYOUT_GDS", f"{results}/6_final.gds")
top = "ntd_top"
memories = ("fakeram_256x64", "fakeram7_64x256")

# LAYER MAP AND LEF
# The platform's technology file gives the layer map. Its LEF path counts
# from the DEF's folder, so the LEFs are named here in full.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    + [f"{platform}/lef/{name}.lef" for name in memories]
    + [f"{abstract}/ntd_tile.lef"]
)

# ROUTED TOP
layout = db.Layout()
layout.read(layout_def, options)
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
# The kit's cells replace the LEF outlines and stay instances. The platform
# has no layout for the SRAMs, which stay empty cells as in the kit's own
# flow.
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# ROUTED TILE
# The tile's layout is copied into its outline cell. The kit's cells and
# vias under it are matched by name to those read already, so each stays
# one cell; vias that only the tile uses are added.
tile_layout = db.Layout()
tile_layout.read(tile_gds)
source = tile_layout.cell("ntd_tile")
target = layout.cell("ntd_tile")
mapping = db.CellMapping()
mapping.from_names_full(layout, target.cell_index(), tile_layout, source.cell_index())
target.copy_tree_shapes(source, mapping)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# CHECK
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name not in memories]
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
tiles = stream.cell("ntd_tile")
if empty or orphans or tiles is None or tiles.is_empty():
    raise RuntimeError(f"stream: cells without layout {empty}, cells outside the top {orphans}")

stream.write(stream_gds)
print(f"stream: {stream.cells()} cells written to {stream_gds}")
