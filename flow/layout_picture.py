#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py   PNG picture of the block from its layout dump
# ----------------------------------------------------------------------
"""layout_picture.py LAYOUT_JSON OUT_PNG --title TEXT [--power]

Without --power, the cells are drawn by unit with the banks and the signal
pins. With --power, the straps from M5 to M9 are drawn with the bank
outlines. LAYOUT_JSON is written by flow/dump_layout.tcl."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

WIDTH = 900
LEFT, RIGHT, TOP = 46, 12, 40
OVERSAMPLE = 2
FONT = "DejaVu-Sans"
COLOURS = 64

# Units, in legend order
UNITS = [
    ("u_dispatch_buffer", "#4e79a7"),
    ("u_ready_time", "#f28e2b"),
    ("u_steering", "#59a14f"),
    ("u_scoreboard", "#b07aa1"),
    ("u_window", "#e15759"),
    ("u_issue_select", "#c9a800"),
    ("u_queue_0..5", "#2fa3a0"),
    ("u_config_*", "#9c755f"),
    ("other", "#b8b8b8"),
]
BANK = "#3c3c46"
ROWS = "#f3f3f3"

PIN_GROUPS = [
    ("issue", r"iss_uop_\d+", "#1f4e9c"),
    ("result tag", r"res_tag_\d+", "#d62728"),
    ("dispatch", r"disp_uop_\d+", "#2ca02c"),
    ("credit return", r"cred_return", "#9467bd"),
    ("flush", r"flush_id", "#000000"),
    ("ring", r"ring_\w+", "#8c564b"),
    ("test", r"scan_\w+", "#e377c2"),
    ("clock, reset", r"clk|rst_n", "#505050"),
]

# Straps from the top down, so that the narrow lower straps stay visible
LAYERS = [
    ("M9", "#9ecae1", 0.55),
    ("M8", "#fdd0a2", 0.55),
    ("M7", "#31a354", 0.85),
    ("M6", "#de2d26", 0.85),
    ("M5", "#3182bd", 1.0),
]


def unit_key(unit):
    if re.fullmatch(r"u_queue_\d+", unit):
        return "u_queue_0..5"
    if unit.startswith("u_config_"):
        return "u_config_*"
    if unit in dict(UNITS):
        return unit
    return "other"


class Canvas:
    def __init__(self, die):
        self.die = die
        self.scale = (WIDTH - LEFT - RIGHT) / (die[2] - die[0])
        self.die_height = (die[3] - die[1]) * self.scale
        self.items = []

    def x(self, value):
        return LEFT + (value - self.die[0]) * self.scale

    def y(self, value):
        return TOP + (self.die[3] - value) * self.scale

    def rect(self, box, fill, opacity=1.0, stroke=None, width=1.0):
        x0, y0 = self.x(box[0]), self.y(box[3])
        self.pixel_rect(x0, y0, self.x(box[2]) - x0, self.y(box[1]) - y0, fill, opacity, stroke, width)

    def pixel_rect(self, x, y, w, h, fill, opacity=1.0, stroke=None, width=1.0):
        if fill:
            shade = f' fill-opacity="{opacity}"' if opacity < 1.0 else ""
            self.items.append(f'<rect x="{x:.2f}" y="{y:.2f}" width="{w:.2f}" height="{h:.2f}" '
                              f'fill="{fill}"{shade}/>')

        # The converter's renderer draws no strokes, so outlines are four thin boxes
        if stroke:
            for edge in ((x, y, w, width), (x, y + h - width, w, width),
                         (x, y, width, h), (x + w - width, y, width, h)):
                self.pixel_rect(*edge, stroke)

    def text(self, x, y, label, size=11, anchor="start", colour="#000000"):
        label = label.replace("&", "&amp;").replace("<", "&lt;")
        self.items.append(f'<text x="{x:.1f}" y="{y:.1f}" font-family="{FONT}" font-size="{size}" '
                          f'text-anchor="{anchor}" fill="{colour}">{label}</text>')

    def legend(self, top, entries):
        x, y = LEFT, top
        for label, colour in entries:
            span = 20 + 6.6 * len(label) + 14
            if x + span > WIDTH - RIGHT:
                x, y = LEFT, y + 17
            self.pixel_rect(x, y, 12, 11, colour, stroke="#404040", width=0.5)
            self.text(x + 16, y + 10, label)
            x += span
        return y + 17

    def write_png(self, height, path):
        svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height:.0f}" '
               f'viewBox="0 0 {WIDTH} {height:.0f}">',
               f'<rect x="0" y="0" width="{WIDTH}" height="{height:.0f}" fill="#ffffff"/>']
        svg += self.items + ["</svg>"]
        with tempfile.NamedTemporaryFile("w", suffix=".svg", delete=False) as handle:
            handle.write("\n".join(svg))
            name = handle.name
        try:
            # Drawn at twice the size and reduced, so that sub-pixel straps and cells blend
            subprocess.run(["convert", "-font", FONT, "-density", str(96 * OVERSAMPLE), f"msvg:{name}",
                            "-resize", f"{WIDTH}x", "-strip", "-colors", str(COLOURS), f"png8:{path}"], check=True)
        finally:
            os.unlink(name)


def merged_rows(cells):
    """Cells of one unit that touch in a row, joined into one box."""
    runs = []
    for unit, box in sorted(cells, key=lambda cell: (cell[1][1], cell[1][0])):
        last = runs[-1] if runs else None
        if last and last[0] == unit and last[1][1] == box[1] and last[1][3] == box[3] \
                and abs(last[1][2] - box[0]) < 1e-3:
            last[1][2] = box[2]
        else:
            runs.append((unit, list(box)))
    return runs


def draw_banks(canvas, layout, fill):
    for inst in layout["instances"]:
        if inst["type"] != "BLOCK":
            continue
        canvas.rect(inst["box"], fill, stroke="#000000", width=1.0)
        match = re.match(r"u_queue_(\d+)\.u_bank_(\w+)\.", inst["name"])
        if match and fill:
            box = inst["box"]
            x = canvas.x((box[0] + box[2]) / 2)
            y = canvas.y((box[1] + box[3]) / 2)
            for line, label in enumerate(("queue", match[1], match[2])):
                canvas.text(x, y + 11 * (line - 1) + 3, label, size=8, anchor="middle", colour="#ffffff")


def draw_cells(canvas, layout):
    if not any("unit" in inst for inst in layout["instances"]):
        sys.exit("layout_picture: the dump has no cell units, rerun flow/dump_layout.tcl")
    canvas.rect(layout["core"], ROWS)
    colours = dict(UNITS)
    cells = [(unit_key(inst["unit"]), inst["box"]) for inst in layout["instances"]
             if inst["type"].startswith("CORE") and inst["type"] not in ("CORE_SPACER", "CORE_WELLTAP")]
    for unit, box in merged_rows(cells):
        canvas.rect(box, colours[unit])
    draw_banks(canvas, layout, BANK)


def draw_pins(canvas, layout):
    die = layout["die"]
    tick = 7
    spans = {}
    for pin in layout["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        bus = re.sub(r"\[.*", "", pin["name"])
        group = next((group for group in PIN_GROUPS if re.fullmatch(group[1], bus)), None)
        if group is None:
            sys.exit(f"layout_picture: pin {pin['name']} is in no group")
        name, _, colour = group
        box = pin["box"]
        x, y = canvas.x((box[0] + box[2]) / 2), canvas.y((box[1] + box[3]) / 2)
        if box[1] <= die[1] + 0.5:
            edge, position = "south", x
            canvas.pixel_rect(x - 0.5, canvas.y(die[1]), 1.0, tick, colour)
        elif box[0] <= die[0] + 0.5:
            edge, position = "west", y
            canvas.pixel_rect(canvas.x(die[0]) - tick, y - 0.5, tick, 1.0, colour)
        else:
            edge, position = "north", x
            canvas.pixel_rect(x - 0.5, canvas.y(die[3]) - tick, 1.0, tick, colour)

        # Tags sit between the bits of their port, so the port's name covers both
        if name == "result tag":
            continue
        if name in ("issue", "dispatch"):
            name += " " + bus.rsplit("_", 1)[1]
        elif name in ("credit return", "flush"):
            name = "credit, flush"
        low, high = spans.get((edge, name), (position, position))
        spans[(edge, name)] = (min(low, position), max(high, position))

    # Group names beside each edge
    for (edge, name), (low, high) in spans.items():
        middle = (low + high) / 2
        if edge == "south":
            canvas.text(middle, canvas.y(die[1]) + tick + 11, name, size=10, anchor="middle")
        elif edge == "west":
            canvas.text(canvas.x(die[0]) - tick - 3, middle + 4, name, size=10, anchor="end")
        else:
            canvas.text(middle, canvas.y(die[3]) - tick - 3, name, size=10, anchor="middle")


def draw_power(canvas, layout):
    straps = layout.get("straps")
    if not straps:
        sys.exit("layout_picture: the dump has no straps, rerun flow/dump_layout.tcl")
    canvas.rect(layout["core"], "#fafafa", stroke="#909090", width=0.8)
    for layer, colour, opacity in LAYERS:
        shapes = [strap["box"] for strap in straps if strap["layer"] == layer]
        if not shapes:
            sys.exit(f"layout_picture: no {layer} straps in the dump")
        for box in shapes:
            canvas.rect(box, colour, opacity)
    draw_banks(canvas, layout, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout")
    parser.add_argument("png")
    parser.add_argument("--title", required=True)
    parser.add_argument("--power", action="store_true")
    args = parser.parse_args()

    layout = json.load(open(args.layout))
    canvas = Canvas(layout["die"])
    canvas.text(LEFT, 14, args.title, size=12)

    if args.power:
        draw_power(canvas, layout)
        entries = [(f"{layer} straps", colour) for layer, colour, _ in reversed(LAYERS)]
        entries.append(("bank outline", "#ffffff"))
    else:
        draw_cells(canvas, layout)
        draw_pins(canvas, layout)
        entries = list(UNITS) + [("bank", BANK)]
    canvas.rect(layout["die"], None, stroke="#000000", width=1.0)

    bottom = TOP + canvas.die_height + (30 if not args.power else 10)
    if not args.power:
        pins = [(f"{name} pin", colour) for name, _, colour in PIN_GROUPS if name not in ("clock, reset",)]
        bottom = canvas.legend(bottom, entries) + 2
        entries = pins
    height = canvas.legend(bottom, entries) + 4
    canvas.write_png(height, args.png)
    print(f"layout_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
