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
# The tile's GDS is read into the same layout. Its kit cells and vias
# carry the names of those read already and are skipped, so each stays one
# cell, and the tile's own cell takes the place of its LEF outline.
outline = layout.cell("ntd_tile")
outline.name = "ntd_tile_outline"
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(tile_gds, merge)
tile = layout.cell("ntd_tile")
for instance in layout.cell(top).each_inst():
    if instance.cell_index == outline.cell_index():
        instance.cell_index = tile.cell_index()
layout.delete_cell(outline.cell_index())

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# CHECK
# The merged tile must hold the same cells, instances and shapes as the
# tile's own GDS.
def contents(layout, cell):
    children = sorted(layout.cell(index).name for index in cell.each_child_cell())
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return children, cell.child_instances(), shapes


empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name not in memories]
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
tiles = stream.cell("ntd_tile")
reference = db.Layout()
reference.read(tile_gds)
if empty or orphans or tiles is None:
    raise RuntimeError(f"stream: cells without layout {empty}, cells outside the top {orphans}")
merged = contents(stream, tiles)
expected = contents(reference, reference.cell("ntd_tile"))
if merged != expected:
    raise RuntimeError(f"stream: the merged tile has {merged[1]} instances of {len(merged[0])} cells and "
                       f"{merged[2]} shapes, its GDS {expected[1]} of {len(expected[0])} and {expected[2]}")

stream.write(stream_gds)
print(f"stream: {stream.cells()} cells written to {stream_gds}")
