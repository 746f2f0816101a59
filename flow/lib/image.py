"""Layout picture of a placed block"""

import glob
import os
import sys

import klayout.db as kdb
import klayout.lay as lay


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    extra_lefs = sys.argv[3:]
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

    # Read the DEF against the kit's LEFs
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
        sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [f"{platform}/lef/fakeram_256x64.lef"] + extra_lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True

    # Render every layer over the whole die
    view = lay.LayoutView()
    if def_file.endswith(".gds"):
        view.load_layout(def_file, True)
    else:
        view.load_layout(def_file, options, True)
    view.load_layer_props(f"{platform}/KLayout/asap7.lyp", True)
    view.max_hier()

    # Hide wells, selects, outlines, pins, labels and the grid above M6, which cover the whole top
    view.set_config("text-visible", "false")
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        if properties.source_layer in (1, 2, 12, 13, 70, 75, 80, 85, 90, 100, 101) or properties.source_datatype in (2, 251):
            properties.visible = False
            view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    view.save_image(png_file, 1600, 1600)
    print(f"image: {png_file}")


if __name__ == "__main__":
    main()
