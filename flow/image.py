# Layout picture

import os
import re
import klayout.db as db
import klayout.lay as lay

build = os.environ["FLOW_BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read the placed DEF with the kit's LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
lef_files = [os.path.join(platform, name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_64x256.lef",
]]
config.lef_files = lef_files
config.produce_placement_blockages = True
options.lefdef_config = config
placed = db.Layout()
placed.read(os.path.join(build, "placed.def"), options)
top = placed.top_cell()

# Take cell sizes from the LEFs, since the reader gives the cells no outline
sizes = {}
for path in lef_files:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
            sizes[name] = db.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))

# Sort the instances into macros, flops, taps and logic
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("bergelmir_wp")
layers = {name: picture.layer(number, 0, name) for number, name in
          enumerate(["die", "logic", "flop", "tap", "macro", "blockage", "pin"])}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    box = sizes[name].transformed(instance.trans)
    if name.startswith("fakeram") or name.startswith("fakeregfile"):
        kind = "macro"
    elif name.startswith("SDF") or name.startswith("DFF"):
        kind = "flop"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(box)

# Add blockages and signal pins
for index in placed.layer_indexes():
    info = placed.get_info(index)
    text = info.name or ""
    if "BLK" in text and "PLACEMENT" in text.upper() or text == "PLACEMENT_BLK":
        canvas.shapes(layers["blockage"]).insert(top.shapes(index))
    elif "PIN" in text and not text.startswith("M8") and not text.startswith("M9"):
        canvas.shapes(layers["pin"]).insert(top.shapes(index))

# Render
colours = {"die": 0x000000, "logic": 0x9db4d0, "flop": 0x2f5f9f, "tap": 0xb0b0b0,
           "macro": 0xe08a2c, "blockage": 0x60c060, "pin": 0xd02020}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.source_layer_index = layer
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name in ("die", "blockage") else 0
    properties.width = 2 if name == "die" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
image = os.path.join(build, "placed.png")
view.save_image(image, 1600, 1020)
print("flow: wrote", image)
