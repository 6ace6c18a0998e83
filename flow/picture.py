# ------------------------------------------------------------------
# picture.py : layout picture of a stage's DEF
# ------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = [os.path.join(platform, "lef", name) for name in (
    "sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef",
    "bondpad_70x70.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]

# Supply wiring from the DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_labels = False
config.produce_lef_labels = False
for item in ("pins", "lef_pins", "obstructions", "via_geometry", "routing", "blockages"):
    setattr(config, "produce_" + item, False)
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
for cell in layout.each_cell():
    cell.ghost_cell = False

# Instance outlines from the LEF sizes, since the abstracts draw none.
# Filler cells are left out, so that the routed picture shows the logic.
sizes = {}
for lef in lefs:
    name = None
    for line in open(lef):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            sizes[name] = (float(match.group(1)), float(match.group(2)))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
layers = {kind: layout.layer(db.LayerInfo(200 + number, 0, kind))
          for number, kind in enumerate(("cells", "macros", "pads"))}
for master, x, y, orient in re.findall(
        r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
        components):
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macros" if master.startswith("RM_") else "pads" if "Pad" in master or "Corner" in master \
        or "Filler" in master or "bondpad" in master else "cells"
    left, bottom = float(x) / units, float(y) / units
    top.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))

# Instances over the grid's top layers
colours = {"cells": 0x2050b0, "macros": 0x606060, "pads": 0x909090,
           "TopMetal1": 0xe08020, "TopMetal2": 0xc03030, "Metal5": 0x30a030}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name if info.name else ""
    if name not in colours:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name in ("macros", "pads") else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1600)
