"""Stream the final DEF to GDS with the cells' own layouts (run in KLayout)."""

import pya

# the variables come from klayout -rd
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.top_cell()

# cell layouts
library = pya.Layout()
for path in gds_files.split():  # noqa: F821
    library.read(path)

# Each cell that the DEF placed takes the drawn layout of its name. A cell with no
# layout, such as the fakeram macro, keeps the pins and outline from its LEF.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if not cell.name.startswith("VIA") and "_VIA" not in cell.name and "via" not in cell.name.lower():
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# Without time stamps, the same layout always gives the same bytes, so the release's
# checksum can be checked against a rebuild.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out_file, save)  # noqa: F821
print("cells without a drawn layout: " + (" ".join(sorted(set(missing))) or "none"))
