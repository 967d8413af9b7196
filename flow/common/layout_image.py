"""Layout picture from a DEF"""
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    definition, picture = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # Read the DEF with the kit's LEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(platform, "lef", name + ".lef")
             for name in ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
                         "RM_IHPSG13_1P_256x64_c2_bm_bist")]
    config.lef_files = lefs
    config.read_lef_with_def = False
    layout = db.Layout()
    print(f"layout_image: reading {definition}")
    layout.read(definition, options)

    # Draw it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    view.show_layout(layout, False)
    view.max_hier()
    view.zoom_fit()
    os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
    view.save_image(picture, size, size)
    print(f"layout_image: wrote {picture}")


if __name__ == "__main__":
    main()
