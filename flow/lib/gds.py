import os
import re
import sys

import klayout.db as db


def main():
    design = os.environ["TOP"]
    def_file = os.environ["DEF"]
    out_file = os.environ["OUT"]
    lef_files = os.environ["LEFS"].split()
    gds_files = os.environ["GDS_FILES"].split()
    allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # The technology's LEF paths count from the DEF's folder, so every LEF is given by its absolute
    # path; a relative one would be lost with a warning and the vias with it.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"no cell {design} in {def_file}")

    # cell views from the DEF are replaced by the cells' own GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True

    # A block's GDS holds the kit's cells once more, and via cells with this level's names but other
    # shapes. Cells already drawn are kept as they are, and this level's via cells that a GDS file
    # also names are renamed first, so that neither drawing is added to the other.
    names_in_files = set()
    for path in gds_files:
        source = db.Layout()
        source.read(path)
        names_in_files.update(cell.name for cell in source.each_cell())
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_") and cell.name in names_in_files:
            cell.name = f"{design}_{cell.name}"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in gds_files:
        layout.read(path, options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(design)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not allow_empty.match(cell.name):
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors; no GDS written")

    merged.write(out_file + ".tmp.gds")
    os.replace(out_file + ".tmp.gds", out_file)
    print(f"{out_file}: {sum(1 for _ in merged.each_cell())} cells")


main()
