#!/usr/bin/env python3
# Renders the metal layers of a GDS as a small PNG, on a white background.
import argparse

import klayout.lay as lay

# ASAP7 GDS layer of each metal, and its colour
METALS = {
    19: 0x4060C0,   # M1
    20: 0x40A040,   # M2
    30: 0xC04040,   # M3
    40: 0xC0A020,   # M4
    50: 0x8040C0,   # M5
    60: 0x20A0A0,   # M6
    70: 0xE07020,   # M7
    80: 0x606060,   # M8
    90: 0x303030,   # M9
}
MACROS = 0xB0B0B0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--height", type=int, default=600)
parser.add_argument("--top-metal", type=int, default=9, help="highest metal drawn")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(args.gds, False)
view.max_hier()
view.clear_layers()
for index, metal in enumerate(sorted(METALS)):
    if index + 1 > args.top_metal:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{metal}/0@1"
    props.fill_color = METALS[metal]
    props.frame_color = METALS[metal]
    props.dither_pattern = 1 if index < 6 else 5
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
boundary = lay.LayerPropertiesNode()
boundary.source = "235/0@1"
boundary.fill_color = MACROS
boundary.frame_color = MACROS
boundary.dither_pattern = 1
view.insert_layer(view.begin_layers(), boundary)

box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
width = max(1, int(args.height * box.width() / box.height()))
view.save_image(args.png, width, args.height)
