import os
import re
import sys

import klayout.db as db

# The fakeram and fakeregfile macros ship no layout, so they stay empty cells.
EMPTY_ALLOWED = re.compile(r"^fake")


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    vts = ["R", "L", "SL"]

    # LEF/DEF reader with the kit's layer map, and LEF paths given here: the technology
    # file's own paths count from the DEF's folder, and vias go missing when they do not resolve.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = (
        [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
        + [os.path.join(lef_dir, f"{macro}.lef") for macro in
           ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")]
    )
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Standard cells from their GDS
    for vt in vts:
        library = db.Layout()
        library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(source)

    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty()
             and not EMPTY_ALLOWED.match(cell.name)]
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

    # Without the time stamps, an unchanged layout streams to the same bytes, and the views
    # that are copied from it are not redone.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds_file, options)
    print(f"wrote {gds_file}: {layout.cells()} cells, top {top.name}")


if __name__ == "__main__":
    main()
