# Shared parts of the layout pictures: the kit's LEFs, DEF reading, macro and cell outlines, and
# rendering to a PNG.

import os
import re
import klayout.db as db
import klayout.lay as lay

LEF_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
LEF_FILES = [os.path.join(LEF_DIR, name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_64x256.lef",
]]


def read_def(path, placement_blockages=False, net_names=False):
    """Read a DEF with the kit's LEFs, optionally naming each wire's net in its "net" property."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = LEF_FILES
    config.produce_placement_blockages = placement_blockages
    config.produce_net_names = net_names
    config.net_property_name = "net"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def lef_sizes(layout, paths=LEF_FILES):
    """Give each LEF macro's and site's outline, since the DEF reader gives the cells none."""
    sizes = {}
    for path in paths:
        with open(path) as lef:
            for name, width, height in re.findall(r"^(?:MACRO|SITE) (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                                  lef.read(), re.S | re.M):
                sizes[name] = db.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))
    return sizes


def render(picture, layers, colours, hollow, path, frames=None, widths=None):
    """Render the picture's layers in order, later ones on top and the hollow ones as outlines, to a
    1600 x 1020 PNG. Frames take the fill colour and one pixel unless frames or widths say otherwise."""
    frames = frames or {}
    widths = widths or {"die": 2}
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@1"
        properties.fill_color = colours[name]
        properties.frame_color = frames.get(name, colours[name])
        properties.dither_pattern = 1 if name in hollow else 0
        properties.width = widths.get(name, 1)
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, 1600, 1020)
    print("flow: wrote", path)
