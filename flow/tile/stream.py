import os

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
results = os.environ["RESULTS_DIR"]
top = "ntd_tile"

# LAYER MAP AND LEF
# The platform's technology file gives the layer map. Its LEF path counts
# from the DEF's folder, so the LEFs are named here in full.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")
]

# ROUTED TILE
layout = db.Layout()
layout.read(f"{results}/6_final.def", options)
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
# The kit's cells replace the LEF outlines and stay instances.
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# CHECK
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError(f"stream: cells without layout {empty}, cells outside the tile {orphans}")

# Without time stamps the same layout always streams to the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
stream.write(f"{results}/6_final.gds", save)
print(f"stream: {stream.cells()} cells written to {results}/6_final.gds")
