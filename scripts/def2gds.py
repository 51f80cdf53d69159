# DEF to GDS

# The caller passes tech, lefs, gds, design, def_file and out with klayout's -rd.
import pya

print(f"def2gds: reading {def_file}")

# read the DEF with the technology's layer map and every LEF given by its full path
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Empty the cells that the DEF made from the LEF views, so that the cells' own GDS fills them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    print(f"def2gds: merging {path}")
    layout.read(path)

# keep the design's own tree and check that no cell is left empty
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("VIA_")]
if empty:
    raise SystemExit(f"def2gds: cells without layout: {' '.join(sorted(empty))}")

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out, save)
print(f"def2gds: wrote {out}")
