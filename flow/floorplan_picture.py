#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py : floorplan picture of qpe from a DEF
# ============================================================================
#
# Reads:  a placed or final DEF of qpe (die, regions, components, pins) and
#         the LEF files of its cells and macros (sizes only)
# Writes: a PNG of the die: placed cells as a light fill, the pass-through
#         band and its two boxes, the macros by their short instance
#         names, and the port groups by edge; no routing
# Checks: the DEF has a die area, the two pass-through boxes and ten
#         macros; every signal port falls in one port group
#
# Usage:  $PYTHON_EXE flow/floorplan_picture.py DEF PNG LEF..

import fnmatch
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1200
MARGIN_UM = 3.0            # white border around the drawing
TEXT_UM = 4.2              # label height
BAR_UM = 2.5               # port group bar, outside the die edge

# Label font: 5 x 9 pixels a character, 7 above the base line. KLayout's
# own text generator draws capitals only, and instance names are lower case.
GLYPHS = {
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|####.|#...#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#....|.###.",
    "d": "....#|....#|.####|#...#|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "g": ".....|.....|.####|#...#|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|####.|#...#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#.#.#|#.#.#",
    "n": ".....|.....|####.|#...#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.####|#....|.###.|....#|####.",
    "t": ".#...|.#...|####.|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "L": "#....|#....|#....|#....|#....|#....|#####",
    "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#",
    "_": ".....|.....|.....|.....|.....|.....|.....|#####",
    "-": ".....|.....|.....|.....|.###.|.....|.....",
    ",": ".....|.....|.....|.....|.....|.....|..#..|.#...",
    " ": ".....",
}

# Cells of no function: drawn as nothing
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")

# Port groups of the floorplan stage, with their colours
PORT_GROUPS = (
    ("pass-through in", ("pt_in_*",), 0xd94801),
    ("pass-through out", ("pt_out_*",), 0xd94801),
    ("scan", ("scan_*",), 0x6a51a3),
    ("AXI4-Lite", ("s_axil_*",), 0x238b45),
    ("clocks, resets", ("core_clk", "cfg_clk", "pt_clk", "*_rst_n"), 0xcb181d),
    ("descriptors", ("desc_*",), 0x2171b5),
    ("AXI4 write", ("m_axi_aw*", "m_axi_w*", "m_axi_b*"), 0x238b45),
    ("placement done", ("plc_done_*",), 0x2171b5),
    ("placement commands", ("plc_cmd_*",), 0x6a51a3),
    ("doorbells", ("db_*",), 0xcb181d),
    ("AXI4 read", ("m_axi_ar*", "m_axi_r*"), 0x238b45),
)

# Drawing layers: number, fill, frame, dither pattern (0 solid, 1 hollow)
LAYERS = {
    "band": (2, 0xfdd0a2, 0xfdd0a2, 0),
    "boxes": (3, 0xfdae6b, 0xfdae6b, 0),
    "cells": (1, 0xd4d4d4, 0xd4d4d4, 0),
    "outlines": (7, 0xa63603, 0xa63603, 1),
    "macros": (4, 0x9ecae1, 0x08519c, 0),
    "die": (5, 0xffffff, 0x000000, 1),
    "text": (6, 0x000000, 0x000000, 0),
}


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


def read_sizes(lef_files):
    """Macro name -> (width, height) in um, from the LEF files."""
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Die, regions, placed components and signal pins of a DEF; reading
    stops before the nets, which the picture leaves out."""
    die = None
    dbu = None
    regions = {}
    components = []
    pins = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = tuple(numbers[:4])
                elif words[0] in ("REGIONS", "COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "REGIONS":
                numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
                regions[statement[1]] = tuple(numbers[:4])
            elif section == "COMPONENTS":
                for key in ("PLACED", "FIXED"):
                    if key in statement:
                        at = statement.index(key)
                        components.append((statement[1].replace("\\", ""), statement[2],
                                           int(statement[at + 2]), int(statement[at + 3]),
                                           statement[at + 5]))
            elif section == "PINS" and "SPECIAL" not in statement:
                if "PLACED" not in statement and "FIXED" not in statement:
                    fail(f"pin {statement[1]} is not placed")
                at = statement.index("PLACED" if "PLACED" in statement else "FIXED")
                pins.append((statement[1].replace("\\", ""),
                             int(statement[at + 2]), int(statement[at + 3])))
            statement = []
    if die is None or dbu is None:
        fail(f"{path} has no die area or units")
    return dbu, die, regions, components, pins


def placed_box(x, y, orient, width, height):
    """Box of a component at its DEF origin and orientation, in um."""
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def short_name(instance):
    """u_wqe_hi for u_rx_path.u_wqe_cache.u_wqe_hi.u_macro"""
    parts = instance.split(".")
    return parts[-2] if parts[-1] == "u_macro" and len(parts) > 1 else parts[-1]


def group_of(pin):
    for index, (_, patterns, _) in enumerate(PORT_GROUPS):
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return index
    return None


def edge_of(x, y, die):
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    return min(distances, key=distances.get)


def add_text(layout, cell, layer, text, x, y, angle=0, anchor="centre"):
    """Text in the label font, TEXT_UM tall, placed by its centre or ends."""
    pixel = int(round(TEXT_UM / 7.0 / layout.dbu))
    region = db.Region()
    for index, character in enumerate(text):
        if character not in GLYPHS:
            fail(f"no glyph for {character!r} in label {text!r}")
        for row, line in enumerate(GLYPHS[character].split("|")):
            for column, mark in enumerate(line):
                if mark == "#":
                    left = (6 * index + column) * pixel
                    top = (7 - row) * pixel
                    region.insert(db.Box(left, top - pixel, left + pixel, top))
    region.merge()
    width = (6 * len(text) - 1) * pixel
    dx = {"centre": -width // 2, "left": 0, "right": -width}[anchor]
    region.transform(db.Trans(db.Vector(dx, -7 * pixel // 2)))
    region.transform(db.ICplxTrans(1.0, angle, False, db.DVector(x, y) * (1.0 / layout.dbu)))
    cell.shapes(layer).insert(region)


def build(def_path, lef_files):
    """The picture as a layout of plain shapes on the layers of LAYERS."""
    sizes = read_sizes(lef_files)
    dbu, die, regions, components, pins = read_def(def_path)
    to_um = 1.0 / dbu
    die_box = db.DBox(die[0] * to_um, die[1] * to_um, die[2] * to_um, die[3] * to_um)

    boxes = [db.DBox(*(value * to_um for value in box)) for name, box in sorted(regions.items())
             if name.startswith("passthru_")]
    if len(boxes) != 2:
        fail(f"{len(boxes)} pass-through boxes in the DEF, two expected")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layer = {name: layout.layer(number, 0) for name, (number, *_) in LAYERS.items()}

    # Die and pass-through band: the band spans the boxes' width, full height
    top.shapes(layer["die"]).insert(die_box)
    band = db.DBox(min(box.left for box in boxes), die_box.bottom,
                   max(box.right for box in boxes), die_box.top)
    top.shapes(layer["band"]).insert(band)
    top.shapes(layer["outlines"]).insert(band)
    for box in boxes:
        top.shapes(layer["boxes"]).insert(box)
        top.shapes(layer["outlines"]).insert(box)
    add_text(layout, top, layer["text"], "pass-through band", band.center().x, band.center().y, 90)
    for index, box in enumerate(sorted(boxes, key=lambda box: -box.top)):
        add_text(layout, top, layer["text"], f"stage {index + 1}", box.center().x, box.center().y)

    # Placed cells and macros
    macros = 0
    cells = db.Region()
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        box = placed_box(x * to_um, y * to_um, orient, width, height)
        if master.startswith("fakeram"):
            macros += 1
            top.shapes(layer["macros"]).insert(box)
            angle = 90 if box.height() > box.width() else 0
            add_text(layout, top, layer["text"], short_name(name), box.center().x, box.center().y, angle)
        elif not master.startswith(PHYSICAL_CELLS):
            cells.insert(box.to_itype(layout.dbu))
    if macros != 10:
        fail(f"{macros} macros in the DEF, ten expected")
    top.shapes(layer["cells"]).insert(cells.merged())

    # Port groups: one bar for each group on each edge, from its first to
    # its last pin, labelled outside the die
    spans = {}
    for pin, x, y in pins:
        index = group_of(pin)
        if index is None:
            fail(f"port {pin} is in no port group")
        edge = edge_of(x * to_um, y * to_um, die_box)
        along = x * to_um if edge in ("north", "south") else y * to_um
        low, high = spans.get((index, edge), (along, along))
        spans[(index, edge)] = (min(low, along), max(high, along))
    for (index, edge), (low, high) in sorted(spans.items()):
        label = PORT_GROUPS[index][0]
        group_layer = layout.layer(20 + index, 0)
        gap = 0.6
        if edge == "west":
            bar = db.DBox(die_box.left - gap - BAR_UM, low, die_box.left - gap, high)
            add_text(layout, top, layer["text"], label, bar.left - 1.5, bar.center().y, 0, "right")
        elif edge == "east":
            bar = db.DBox(die_box.right + gap, low, die_box.right + gap + BAR_UM, high)
            add_text(layout, top, layer["text"], label, bar.right + 1.5, bar.center().y, 0, "left")
        elif edge == "north":
            bar = db.DBox(low, die_box.top + gap, high, die_box.top + gap + BAR_UM)
            add_text(layout, top, layer["text"], label, bar.center().x, bar.top + 1.5 + TEXT_UM / 2)
        else:
            bar = db.DBox(low, die_box.bottom - gap - BAR_UM, high, die_box.bottom - gap)
            add_text(layout, top, layer["text"], label, bar.center().x, bar.bottom - 1.5 - TEXT_UM / 2)
        top.shapes(group_layer).insert(bar)
    return layout


def render(layout, png_path):
    """Draws the layout with the layer colours of LAYERS and the groups."""
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(png_path))) as folder:
        layout_path = os.path.join(folder, "floorplan.oas")
        layout.write(layout_path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(layout_path, False)
        view.max_hier()
        view.clear_layers()
        order = ["band", "boxes", "cells", "outlines", "macros", "die"]
        styles = [LAYERS[name] for name in order]
        for index, (_, _, colour) in enumerate(PORT_GROUPS):
            styles.append((20 + index, colour, colour, 0))
        styles.append(LAYERS["text"])
        for number, fill, frame, dither in styles:
            properties = lay.LayerProperties()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = 2 if number == LAYERS["outlines"][0] else 1
            view.insert_layer(view.end_layers(), properties)
        frame = layout.top_cell().dbbox().enlarged(MARGIN_UM, MARGIN_UM)
        height_px = int(round(WIDTH_PX * frame.height() / frame.width()))
        view.save_image_with_options(png_path, WIDTH_PX, height_px, 0, 2, 0, frame, False)


def main():
    if len(sys.argv) < 4:
        fail("usage: floorplan_picture.py DEF PNG LEF..")
    def_path, png_path, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    layout = build(def_path, lef_files)
    os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
    render(layout, png_path)
    print(f"floorplan_picture: {png_path}")


if __name__ == "__main__":
    main()
