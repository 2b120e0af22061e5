# ============================================================================
# layout_image.py : placed layout picture from a flow database
# ============================================================================

# Usage: klayout -zz -rd odb=FILE.odb -rd png=FILE.png [-rd lefs="A.lef B.lef"] [-rd size=PIXELS]
#        -r flow/common/layout_image.py

import glob
import os
import subprocess
import tempfile

import pya

kit_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# Database to DEF
def_file = os.path.join(tempfile.mkdtemp(), "layout.def")
subprocess.run(["openroad", "-no_splash", "-no_init", "-exit"],
               input=f"read_db {odb}\nwrite_def {def_file}\n",
               text=True, check=True, capture_output=True)

lef_files = [os.path.join(kit_lef, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(kit_lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(kit_lef, name + ".lef") for name in ("fakeram_256x64", "fakeregfile_128x64")]
if "lefs" in globals():
    lef_files += lefs.split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Layer styles
styles = {
    "OUTLINE": ("#202020", 1),
    "M1.PIN": ("#8fb3de", 0),
    "M4.OBS": ("#909090", 0),
    "PLACEMENT_BLK": ("#e0a030", 2),
    "M6": ("#c05050", 1),
    "M7": ("#7b4fa0", 1),
    "M4.PIN": ("#000000", 0),
    "M5.PIN": ("#000000", 0),
    "M6.PIN": ("#000000", 0),
}

layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index())
    style = styles.get(info.name)
    node.visible = style is not None
    if style is not None:
        node.fill_color = int(style[0][1:], 16)
        node.frame_color = int(style[0][1:], 16)
        node.dither_pattern = style[1]
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
pixels = int(globals().get("size", "1400"))
view.save_image(png, pixels, pixels)
