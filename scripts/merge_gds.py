#!/usr/bin/env python3
"""Stream the routed DEF with KLayout and merge the cell and SRAM layouts into one GDS."""

import os
import sys
from pathlib import Path

import klayout.db as db


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]
    pdk = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
    kit = Path(os.environ.get("FLOW_KIT", "build/kit/sky130"))
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "sky130hd"

    # Layer names and the LEF/DEF reader settings come from the platform's technology file.
    tech = db.Technology()
    tech.load(str(platform / "sky130hd.lyt"))
    options = tech.load_layout_options.dup()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [str(pdk / "sky130_fd_sc_hd" / "techlef" / "sky130_fd_sc_hd__nom.tlef"),
                        str(pdk / "sky130_fd_sc_hd" / "lef" / "sky130_fd_sc_hd.lef")] + \
        sorted(str(path.resolve()) for path in (kit / "lef").glob("*.lef"))
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cell layouts replace the abstracts that the DEF reader made from the LEF views.
    sources = [pdk / "sky130_fd_sc_hd" / "gds" / "sky130_fd_sc_hd.gds"] + \
        [pdk / "sky130_sram_macros" / "gds" / f"{path.stem}.gds" for path in (kit / "lef").glob("*.lef")]
    used = {layout.cell(index).name for index in top.called_cells()}
    for source in sources:
        library = db.Layout()
        library.read(str(source))
        for cell in library.each_cell():
            if cell.name not in used:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
    missing = [name for name in used if layout.cell(name).is_empty()]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

    layout.write(gds_file)
    print(f"wrote {gds_file}: top cell {top.name}, {len(used)} cells")


if __name__ == "__main__":
    main()
