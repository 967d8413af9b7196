"""Placeholder GDS of lec_core64 from its abstract"""
import os
import sys

import klayout.db as db

CELL = "lec_core64"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


def main():
    lef, gds = sys.argv[1], sys.argv[2]

    # Read the abstract's pins alone
    # Obstructions are left out, since drawn as metal they would fill the whole partition.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.lef_files = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")]
    config.produce_obstructions = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(lef, options)
    if not layout.has_cell(CELL):
        sys.exit(f"core_placeholder: ERROR no {CELL} in {lef}")

    # Write the partition's cell alone
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(CELL).copy_tree(layout.cell(CELL))
    if result.cell(CELL).is_empty():
        sys.exit("core_placeholder: ERROR the abstract has no pins")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    result.write(gds + ".tmp", options)
    os.replace(gds + ".tmp", gds)
    print(f"core_placeholder: wrote {gds}")


if __name__ == "__main__":
    main()
