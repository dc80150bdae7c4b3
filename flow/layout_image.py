import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1:]

# a flat picture of boxes in database units: die, cells, taps, macros and pins
colours = {"die": 0xf2f2f2, "cells": 0x5b8fd0, "taps": 0xa0a8b0, "macros": 0xe0a030, "pins": 0xc02020}
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
layers = {name: picture.layer(number, 0) for number, name in enumerate(colours, 1)}
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "pins":
            box = box.enlarged(600)
        canvas.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
for layer in view.each_layer():
    for number, name in enumerate(colours, 1):
        if layer.source_layer == number:
            layer.fill_color = colours[name]
            layer.frame_color = colours[name]
            layer.dither_pattern = 0
            layer.width = 0
view.zoom_fit()
view.save_image(image, 900, 620)
