# renders a DEF with the kit's LEFs into a PNG, for example
#   klayout -zz -r scripts/layout_png.py -rd layout=build/mud/5_place.def -rd png=runs/layout.png
import glob
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeram_256x64", "fakeregfile_64x64", "fakeram_256x128", "fakeram7_128x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()

# cell outlines and lower metal only, since the power straps cover the rest
shown = ("OUTLINE", "M1", "M2", "M3", "M4", "M5")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source.split("@")[0].strip()
    properties.visible = name.split(".")[0].split(" ")[0] in shown
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(png, 900, 600)
