# stcpm_chip layout: DEF wiring with the kit's cell layouts and the seal ring
#
# klayout -zz -r flow/gds_merge.py -rd design_def=DEF -rd seal=GDS -rd output=GDS
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
top_name = "stcpm_chip"

lef_files = [os.path.join(platform, "lef", name) for name in
             ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lef_files += [os.path.join(sram_dir, "lef", sram + ".lef") for sram in srams]
gds_files = [os.path.join(platform, "gds", name) for name in
             ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
gds_files += [os.path.join(sram_dir, "gds", sram + ".gds") for sram in srams]

# The LEF files are given by absolute path. The platform's .lyt looks for
# them beside the DEF, and a DEF read from any other folder then loses every
# via with no more than a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"ERROR no cell {top_name} in the DEF")

# The LEF abstracts are emptied so that the kit's layouts take their place.
# Vias that the DEF reader made into cells are wiring and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# seal ring
seal_layout = pya.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
seal_cell = merged.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
merged_top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))

# checks
# Each master placed in the DEF must have found its layout. Empty cells
# further down are the kit's own (the SRAMs' bit-cell kit has several).
errors = []
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
for index in merged_top.each_child_cell():
    cell = merged.cell(index)
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")

# Every via layer must carry wiring of the design's own, not only the
# cells' internal vias.
via_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0),
              "TopVia1": (125, 0), "TopVia2": (133, 0)}
placed = {}
for instance in merged_top.each_inst():
    placed[instance.cell_index] = placed.get(instance.cell_index, 0) + instance.cell_inst.size()
via_cells = [cell for cell in merged.each_cell() if cell.name.startswith("VIA_")]
for name, (number, datatype) in via_layers.items():
    index = merged.find_layer(number, datatype)
    count = 0
    if index is not None:
        count = merged_top.shapes(index).size()
        count += sum(cell.shapes(index).size() * placed.get(cell.cell_index(), 0) for cell in via_cells)
    print(f"gds: {name} {count} cuts in the wiring")
    if count == 0:
        errors.append(f"no {name} cut in the wiring")

instances = sum(1 for _ in merged_top.each_inst())
print(f"gds: {instances} instances in {top_name}, {merged.cells()} cells")
if errors:
    for error in errors:
        print(f"ERROR {error}")
    sys.exit(1)

merged.write(output)
