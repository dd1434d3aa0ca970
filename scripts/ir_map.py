#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# blue through green and yellow to red
PALETTE = numpy.array([[0, 0, 160], [0, 160, 220], [0, 190, 60], [240, 220, 0], [230, 40, 0]], dtype=float)
STEPS = 40
NO_PIN = (200, 200, 200)
INK = (0, 0, 0)
OUTLINE = (90, 90, 90)


def read_drops(path, net, supply):
    drops = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line {row}") from None
            drop = supply - volts if net == "VDD" else volts
            if drop < -1e-6:
                raise ValueError(f"{path}:{number}: {net} at {volts} V lies outside the rails")
            drops.append((x, y, drop))
    if not drops:
        raise ValueError(f"{path}: no pins")
    return numpy.array(drops)


def read_power(path):
    """power in mW from sign-off's report.json or from the power.json of scripts/ir_workload.tcl"""
    with open(path) as handle:
        data = json.load(handle)
    if "figures" in data:
        data = data["figures"]
    if not isinstance(data.get("power_mw"), (int, float)):
        raise ValueError(f"{path} gives no power_mw")
    return float(data["power_mw"])


def read_regions(path):
    """boxes written by scripts/ir_hotspots.tcl: kind x0 y0 x1 y1 name"""
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("macro", "region"):
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                corners = [float(value) for value in fields[1:5]]
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}") from None
            boxes.append((fields[0], corners, fields[5]))
    return boxes


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(PALETTE) - 1)
    lower = numpy.floor(position).astype(int)
    upper = numpy.minimum(lower + 1, len(PALETTE) - 1)
    weight = (position - lower)[..., None]
    return (PALETTE[lower] * (1 - weight) + PALETTE[upper] * weight).astype(numpy.uint8)


def nice_ceiling(value):
    """smallest round step at or above the value"""
    power = 10 ** math.floor(math.log10(value))
    for step in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if step * power >= value * (1 - 1e-9):
            return step * power
    return 10 * power


class Drawing:
    """a layout in microns, rendered by KLayout, with one layer for each colour and style"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("IR_MAP")
        self.styles = {}

    def layer(self, rgb, hollow=False, width=1):
        key = (tuple(int(value) for value in rgb), hollow, width)
        if key not in self.styles:
            self.styles[key] = self.layout.layer(len(self.styles) + 1, 0)
        return self.cell.shapes(self.styles[key])

    def box(self, corners, rgb, hollow=False, width=1):
        self.layer(rgb, hollow, width).insert(db.DBox(*corners))

    def line(self, points, rgb, width_um, width=1):
        self.layer(rgb, False, width).insert(db.DPath([db.DPoint(x, y) for x, y in points], width_um))

    def circle(self, x, y, radius, rgb, width=2):
        points = [db.DPoint(x + radius * math.cos(2 * math.pi * step / 48), y + radius * math.sin(2 * math.pi * step / 48))
                  for step in range(48)]
        self.layer(rgb, True, width).insert(db.DPolygon(points))

    def text(self, string, x, y, size, halign=0, valign=0):
        text = db.DText(string, db.DTrans(x, y))
        text.size = size
        text.halign = halign
        text.valign = valign
        self.layer(INK).insert(text)

    def save(self, path, area, pixel_um):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        for (rgb, hollow, width), index in self.styles.items():
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            value = (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
            node.fill_color = value
            node.frame_color = value
            node.text_color = value
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", "2")
        view.max_hier()
        view.zoom_box(db.DBox(*area))
        width = int(round((area[2] - area[0]) / pixel_um))
        height = int(round((area[3] - area[1]) / pixel_um))
        view.save_image(path, width, height)


def draw_map(path, drops, net, arguments, power_mw, regions):
    supply = arguments.supply
    tile = arguments.tile
    limit_mv = supply * 1e3 * arguments.limit_pct / 100.0
    worst = drops[numpy.argmax(drops[:, 2])]
    worst_mv = worst[2] * 1e3
    full_scale_mv = arguments.full_scale_mv or nice_ceiling(worst_mv)

    # worst drop per tile; tiles without a pin stay grey
    columns = (drops[:, 0] // tile).astype(int)
    rows = (drops[:, 1] // tile).astype(int)
    column_base, row_base = columns.min(), rows.min()
    grid = numpy.full((rows.max() - row_base + 1, columns.max() - column_base + 1), -1.0)
    numpy.maximum.at(grid, (rows - row_base, columns - column_base), drops[:, 2] * 1e3)
    step_mv = full_scale_mv / STEPS
    drawing = Drawing()
    for (row, column), value in numpy.ndenumerate(grid):
        corners = ((column + column_base) * tile, (row + row_base) * tile, (column + column_base + 1) * tile, (row + row_base + 1) * tile)
        if value < 0:
            drawing.box(corners, NO_PIN)
        else:
            level = min(STEPS - 1, int(value // step_mv))
            drawing.box(corners, colour((level + 0.5) / STEPS))
    left, bottom = column_base * tile, row_base * tile
    right, top = (columns.max() + 1) * tile, (rows.max() + 1) * tile
    span = max(right - left, top - bottom)
    size = span / 60

    # macros and hot-spot regions
    for kind, corners, name in regions:
        if kind == "macro":
            drawing.box(corners, OUTLINE, hollow=True, width=1)
        else:
            drawing.box(corners, INK, hollow=True, width=2)
            if corners[2] - corners[0] > 8 * size:
                drawing.text(name.replace("_", " "), corners[0] + size * 0.3, corners[3] - size * 0.3, size * 0.7, 0, 0)
            else:
                drawing.text(name.replace("_", " "), corners[2] + size * 0.3, corners[3], size * 0.7, 0, 0)

    # worst pin
    x, y = worst[0], worst[1]
    radius = span / 40
    drawing.circle(x, y, radius, INK)
    drawing.line([(x - 2 * radius, y), (x - radius, y)], INK, span / 500)
    drawing.line([(x + radius, y), (x + 2 * radius, y)], INK, span / 500)
    drawing.line([(x, y - 2 * radius), (x, y - radius)], INK, span / 500)
    drawing.line([(x, y + radius), (x, y + 2 * radius)], INK, span / 500)
    drawing.text(f"worst {worst_mv:.2f} mV at ({x:.1f}, {y:.1f}) um", x, y - 2.3 * radius, size, 1, 0)

    # colour scale in mV
    bar_left = right + span / 25
    bar_right = bar_left + span / 30
    for level in range(STEPS):
        low = bottom + (top - bottom) * level / STEPS
        high = bottom + (top - bottom) * (level + 1) / STEPS
        drawing.box((bar_left, low, bar_right, high), colour((level + 0.5) / STEPS))
    drawing.box((bar_left, bottom, bar_right, top), INK, hollow=True)
    for mark in range(5):
        value = full_scale_mv * mark / 4
        height = bottom + (top - bottom) * mark / 4
        drawing.line([(bar_right, height), (bar_right + size * 0.6, height)], INK, span / 800)
        drawing.text(f"{value:g} mV" if mark == 4 else f"{value:g}", bar_right + size, height, size, 0, 1)
    if limit_mv <= full_scale_mv:
        height = bottom + (top - bottom) * limit_mv / full_scale_mv
        drawing.line([(bar_left - size * 0.6, height), (bar_right, height)], INK, span / 300)
        drawing.text("limit", bar_left - size, height, size, 2, 1)

    # title
    percent = 100.0 * worst[2] / supply
    scaled = f"{arguments.scale:g} x {power_mw:.1f} mW" if arguments.scale != 1 else f"{power_mw:.1f} mW"
    drawing.text(f"{net} static drop, run {arguments.run}", left, top + size * 6.2, size * 1.25, 0, 0)
    drawing.text(f"{arguments.load} at {scaled}", left, top + size * 4.4, size, 0, 0)
    drawing.text(f"worst {worst_mv:.2f} mV ({percent:.3f}% of {supply:g} V) against the limit of {limit_mv:.1f} mV "
                 f"({arguments.limit_pct:g}%)", left, top + size * 2.9, size, 0, 0)
    drawing.text(f"colour: worst pin in each {tile:g} um tile, grey where a tile holds no pin", left, top + size * 1.4, size, 0, 0)
    drawing.save(path, (left - span / 30, bottom - span / 30, bar_right + size * 7, top + size * 8.5), span / 1100)
    return worst, full_scale_mv


def main():
    parser = argparse.ArgumentParser(description="static IR drop map from a run's pin voltages")
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--run", help="name of the run that made the voltage files")
    parser.add_argument("--load", help="what drew the current, as printed in the title")
    parser.add_argument("--power", help="sign-off's report.json or the power.json of scripts/ir_workload.tcl, for the run's power")
    parser.add_argument("--regions", help="macro and hot-spot boxes from scripts/ir_hotspots.tcl")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the drop, for a power above the run's")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="the specification's limit in percent of the supply")
    parser.add_argument("--full-scale-mv", type=float, help="drop drawn red; by default the worst drop rounded up")
    parser.add_argument("--out", required=True, help="prefix of the two PNG files")
    arguments = parser.parse_args()

    # every input is read before anything is drawn, so a bad file leaves no map behind
    inputs = {}
    for net in ("VDD", "VSS"):
        try:
            inputs[net] = read_drops(f"{arguments.ir}/{net}.voltage.csv", net, arguments.supply)
        except (OSError, ValueError) as error:
            print(f"FAIL {net}: {error}")
            return 1
        inputs[net][:, 2] *= arguments.scale
    for option in ("run", "load", "power"):
        if not getattr(arguments, option):
            print(f"FAIL no --{option} given, and a map must name it")
            return 1
    try:
        power_mw = read_power(arguments.power)
        regions = read_regions(arguments.regions) if arguments.regions else []
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    for net, drops in inputs.items():
        path = f"{arguments.out}_{net}.png"
        worst, full_scale_mv = draw_map(path, drops, net, arguments, power_mw, regions)
        if not os.path.getsize(path):
            print(f"FAIL {net}: KLayout wrote an empty {path}")
            return 1
        print(f"{net}: {len(drops)} pins, worst {worst[2] * 1000:.2f} mV "
              f"({100 * worst[2] / arguments.supply:.3f}% of {arguments.supply} V) at ({worst[0]:.1f}, {worst[1]:.1f}), "
              f"scale {arguments.scale}, {arguments.load} at {power_mw:.1f} mW, run {arguments.run}, "
              f"red at {full_scale_mv:g} mV, map {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
