"""Pictures of a level for review."""

import argparse
import collections
import csv
import json
import os
import re
import sys

import numpy
from klayout import db, lay

IMAGE_SIZE = 1800


# LEF: macro sizes and classes, routing layer widths

def read_lef(paths):
    macros = {}
    widths = {}
    for path in paths:
        name = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "CORE", "size": (0.0, 0.0)}
                elif words[0] == "LAYER" and name is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "WIDTH" and layer is not None and name is None:
                    widths.setdefault(layer, float(words[1]))
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif name is not None and words[0] == "CLASS":
                    macros[name]["class"] = words[1]
                elif name is not None and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    return macros, widths


# DEF: outline, components, fences, blockages and clock nets

def def_sections(path):
    sections = {}
    current = None
    lines = []
    with open(path) as text:
        for line in text:
            head = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if head in ("COMPONENTS", "REGIONS", "GROUPS", "BLOCKAGES", "NETS"):
                    current = head
                    lines = []
                elif head in ("UNITS", "DIEAREA"):
                    sections[head] = line
            elif head == "END" and line.split()[1:2] == [current]:
                sections[current] = "".join(lines)
                current = None
            else:
                lines.append(line)
    return sections


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def points(words):
    return [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]


ORIENTS_TURNED = ("E", "W", "FE", "FW")


def read_def(path, macros):
    sections = def_sections(path)
    units = float(sections["UNITS"].split()[3])
    corners = points(sections["DIEAREA"].split())
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    layout = {
        "units": units,
        "die": db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units),
        "cells": {},
        "fences": {},
        "members": {},
        "blockages": [],
        "clock_nets": {},
    }
    for words in statements(sections.get("COMPONENTS", "")):
        name, master = words[0].replace("\\", ""), words[1]
        for status in ("PLACED", "FIXED", "COVER"):
            if "+" in words and status in words:
                at = words.index(status)
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                width, height = macros.get(master, {"size": (0.0, 0.0)})["size"]
                if orient in ORIENTS_TURNED:
                    width, height = height, width
                box = db.DBox(x / units, y / units, x / units + width, y / units + height)
                layout["cells"][name] = (master, box)
                break
    for words in statements(sections.get("REGIONS", "")):
        corners = points(words)
        boxes = [db.DBox(a[0] / units, a[1] / units, b[0] / units, b[1] / units)
                 for a, b in zip(corners[0::2], corners[1::2])]
        layout["fences"][words[0]] = boxes
    for words in statements(sections.get("GROUPS", "")):
        if "REGION" in words:
            region = words[words.index("REGION") + 1]
            for name in words[1:words.index("+")]:
                layout["members"][name.replace("\\", "")] = region
    for words in statements(sections.get("BLOCKAGES", "")):
        if words[0] == "PLACEMENT":
            corners = points(words)
            layout["blockages"].append(db.DBox(corners[0][0] / units, corners[0][1] / units,
                                               corners[1][0] / units, corners[1][1] / units))
    for words in statements(sections.get("NETS", "")):
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            layout["clock_nets"][words[0].replace("\\", "")] = words
    return layout


def net_wires(words, units):
    """Centre lines of a DEF net's routing as (layer, x1, y1, x2, y2) in microns."""
    wires = []
    layer = None
    last = None
    i = 0
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and i + 1 < len(words):
            layer = words[i + 1]
            last = None
            i += 2
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
            continue
        if word == "RECT":
            i += 6
            continue
        if word == "VIRTUAL":
            i += 4
            continue
        if word == "(" and layer is not None:
            close = words.index(")", i)
            x = last[0] if words[i + 1] == "*" else int(words[i + 1])
            y = last[1] if words[i + 2] == "*" else int(words[i + 2])
            if last is not None and (x, y) != last:
                wires.append((layer, last[0] / units, last[1] / units, x / units, y / units))
            last = (x, y)
            i = close + 1
            continue
        if word == "+" and i + 1 < len(words) and words[i + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        i += 1
    return wires


def clock_drivers(words):
    drivers = set()
    for i, word in enumerate(words):
        if word == "(" and i + 3 < len(words) and words[i + 3] == ")" and words[i + 2] in ("Y", "GCLK"):
            drivers.add(words[i + 1].replace("\\", ""))
    return drivers


# Reports: overflowed global route cells and DRC markers

def read_violations(path):
    found = []
    rule = None
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    comment = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                rule = line.split(":", 1)[1].strip()
                comment = None
            elif line.startswith("comment:"):
                comment = line.split(":", 1)[1].strip()
            else:
                match = pattern.match(line)
                if match:
                    x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                    found.append((rule, match.group(5), db.DBox(x1, y1, x2, y2), comment))
    return found


def read_signoff_routing(path):
    pattern = re.compile(r"^(.+?)/(\S+): .* at ([-\d.]+) ([-\d.]+) um$")
    found = []
    with open(path) as report:
        for line in report:
            match = pattern.match(line.strip())
            if match:
                x, y = float(match.group(3)), float(match.group(4))
                found.append((match.group(1), match.group(2), db.DBox(x, y, x, y)))
    return found


def read_signoff_drc(path):
    found = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 5:
                x1, y1, x2, y2 = (float(word) for word in words[1:])
                found.append((words[0], "", db.DBox(x1, y1, x2, y2)))
    return found


# Colours

HEAT = ["#30123b", "#4145ab", "#4675ed", "#39a2fc", "#1bcfd4", "#24eca6", "#61fc6c", "#a4fc3b",
        "#d1e834", "#f3c63a", "#fe9b2d", "#f36315", "#d93806", "#b11901", "#7a0402"]


def colour(text):
    return int(text.lstrip("#"), 16)


# Canvas: a layout drawn by KLayout's view

class Canvas:
    """Die at the left, title above, legend at the right; sizes in pixels are turned into microns."""

    def __init__(self, die, title):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.die = die
        margin, title_band, legend_band = 12, 34, 440
        self.pixel = max(die.width() / (IMAGE_SIZE - legend_band - 2 * margin),
                         die.height() / (IMAGE_SIZE - title_band - 2 * margin))
        self.view_box = db.DBox(die.left - margin * self.pixel, die.bottom - margin * self.pixel,
                                die.right + (legend_band + margin) * self.pixel,
                                die.top + (title_band + margin) * self.pixel)
        self.width = int(round(self.view_box.width() / self.pixel))
        self.height = int(round(self.view_box.height() / self.pixel))
        self.styles = []
        self.legend_x = die.right + 24 * self.pixel
        self.legend_y = die.top
        self.text(title, die.left, die.top + 14 * self.pixel, "#000000")

    def layer(self, fill=None, frame=None, hatch=0, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame, hatch, width))
        return self.layout.layer(number, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, words, x, y, colour_text):
        layer = self.layer(frame=colour_text)
        self.top.shapes(layer).insert(db.DText(words, db.DTrans(db.DVector(x, y))))

    def legend(self, words, fill=None, frame=None, hatch=0):
        size = 10 * self.pixel
        if fill is not None or frame is not None:
            swatch = self.layer(fill, frame or fill, hatch)
            self.box(swatch, db.DBox(self.legend_x, self.legend_y - size, self.legend_x + size, self.legend_y))
        self.text(words, self.legend_x + 1.6 * size, self.legend_y - size, "#000000")
        self.legend_y -= 16 * self.pixel

    def outline(self):
        frame = self.layer(frame="#000000", hatch=1, width=2)
        self.box(frame, self.die)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, hatch, width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            if fill is not None:
                properties.fill_color = colour(fill)
            if frame is not None:
                properties.frame_color = colour(frame)
            properties.dither_pattern = hatch
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.zoom_box(self.view_box)
        view.save_image_with_options(path, self.width, self.height, 0, 1, 0, self.view_box, False)


SOLID = 0
HOLLOW = 1
HATCHED = 5


def draw_macros(canvas, layout, macros, label=True):
    """Outlines the macros; a name that does not fit its macro is replaced by a number in the legend."""
    macro_layer = canvas.layer("#dfe6f2", "#1f3f7f", SOLID, 2)
    keys = []
    blocks = sorted((name, master, box) for name, (master, box) in layout["cells"].items()
                    if macros.get(master, {}).get("class") == "BLOCK")
    for number, (name, master, box) in enumerate(blocks, 1):
        canvas.box(macro_layer, box)
        if not label:
            continue
        words = name
        if (len(words) * 7 + 8) * canvas.pixel > box.width():
            words = str(number)
            keys.append(f"{number}: {name} ({master})")
        canvas.text(words, box.left + 4 * canvas.pixel, box.top - 14 * canvas.pixel, "#1f3f7f")
    masters = collections.Counter(master for _, master, _ in blocks)
    summary = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    return summary, keys


def draw_cells(canvas, layout, macros, fill="#d4d4d4", skip=()):
    cell_layer = canvas.layer(fill, fill, SOLID, 0)
    count = 0
    for name, (master, box) in layout["cells"].items():
        kind = macros.get(master, {}).get("class", "CORE")
        if kind == "BLOCK" or name in skip or box.width() == 0:
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        canvas.box(cell_layer, box)
        count += 1
    return count


# Pictures

FENCE_COLOURS = ["#d62728", "#2ca02c", "#9467bd", "#ff7f0e", "#17becf", "#8c564b", "#e377c2", "#bcbd22", "#1f77b4"]


def module_of(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])


def placement_picture(level, layout, macros, path):
    canvas = Canvas(layout["die"], f"{level}: placement")
    groups = {}
    if layout["fences"]:
        for name, region in layout["members"].items():
            groups.setdefault(f"fence {region}", []).append(name)
    else:
        for name in layout["cells"]:
            module = module_of(name)
            if module is not None:
                groups.setdefault(f"registers of {module}", []).append(name)
    grouped = {name for members in groups.values() for name in members}
    count = draw_cells(canvas, layout, macros, skip=grouped)
    blockage_layer = canvas.layer("#a0a0a0", "#606060", HATCHED)
    for box in layout["blockages"]:
        canvas.box(blockage_layer, box)
    summary, keys = draw_macros(canvas, layout, macros)
    canvas.legend(f"{count} other cells (grey)", "#d4d4d4")
    if layout["blockages"]:
        canvas.legend(f"{len(layout['blockages'])} placement blockages", "#a0a0a0", "#606060", HATCHED)
    for number, (label, members) in enumerate(sorted(groups.items())):
        tint = FENCE_COLOURS[number % len(FENCE_COLOURS)]
        member_layer = canvas.layer(tint, tint, SOLID, 0)
        for name in members:
            if name in layout["cells"]:
                canvas.box(member_layer, layout["cells"][name][1])
        canvas.legend(f"{label}: {len(members)} cells", tint, tint)
    for number, (name, boxes) in enumerate(sorted(layout["fences"].items())):
        fence_layer = canvas.layer(None, FENCE_COLOURS[number % len(FENCE_COLOURS)], HOLLOW, 2)
        for box in boxes:
            canvas.box(fence_layer, box)
    if not layout["fences"]:
        canvas.legend("no fences in this level")
    if summary:
        canvas.legend(f"macros: {summary}", "#dfe6f2", "#1f3f7f")
    else:
        canvas.legend("no macros")
    for key in keys:
        canvas.legend(f"  {key}")
    canvas.outline()
    canvas.save(path)


def heat_legend(canvas, low, high, unit, steps):
    for step in reversed(range(steps)):
        value_low = low + (high - low) * step / steps
        value_high = low + (high - low) * (step + 1) / steps
        canvas.legend(f"{value_low:.3g} to {value_high:.3g} {unit}", HEAT[step], HEAT[step])


def heat_layers(canvas):
    return [canvas.layer(tint, tint, SOLID, 0) for tint in HEAT]


def notch_of(layout):
    """The placement blockage at the die's north-east corner: the top's notch, which lies outside the
    L. None for a rectangular level."""
    die = layout["die"]
    for box in layout["blockages"]:
        if abs(box.right - die.right) < 1e-3 and abs(box.top - die.top) < 1e-3:
            return box
    return None


def congestion_picture(level, layout, macros, heat_map, report, path):
    canvas = Canvas(layout["die"], f"{level}: global route congestion")
    steps = 10
    tints = [HEAT[round(k * (len(HEAT) - 1) / (steps - 1))] for k in range(steps)]
    layers = [canvas.layer(tint, tint, SOLID, 0) for tint in tints]
    with open(heat_map) as table:
        rows = list(csv.reader(table))[1:]
    # Cells of the notch are outside the die: they are neither drawn nor counted.
    notch = notch_of(layout)
    inside = []
    for row in rows:
        box = db.DBox(*(float(value) for value in row[:4]))
        if notch is not None and notch.contains(box.center()):
            continue
        inside.append(row)
        shade = min(steps - 1, int(float(row[4]) * steps / 100))
        canvas.box(layers[shade], box)
    outside = len(rows) - len(inside)
    rows = inside
    blockage_layer = canvas.layer("#ffffff", "#606060", HATCHED)
    for box in layout["blockages"]:
        if box is not notch:
            canvas.box(blockage_layer, box)
    if notch is not None:
        notch_layer = canvas.layer("#ffffff", "#a0a0a0", HATCHED)
        canvas.box(notch_layer, notch)
        canvas.text("notch: outside the die", notch.left + 0.05 * notch.width(), notch.center().y, "#404040")
    draw_macros(canvas, layout, macros, label=False)

    overflow = re.compile(r"congestion:(\d+)")
    cells = collections.Counter()
    boxes = {}
    for _, _, box, comment in read_violations(report):
        match = overflow.search(comment or "")
        if match:
            key = (round(box.left, 3), round(box.bottom, 3))
            cells[key] += int(match.group(1))
            boxes[key] = box
    overflow_layer = canvas.layer(None, "#000000", HOLLOW, 1)
    for key in cells:
        canvas.box(overflow_layer, boxes[key].enlarged(canvas.pixel, canvas.pixel))
    canvas.outline()

    # Cells over the macros and hardened blocks, whose own obstructions fill them, are counted apart,
    # so that the shares describe where the level's own wires run.
    blocks = [box for master, box in layout["cells"].values() if macros.get(master, {}).get("class") == "BLOCK"]
    def over_block(row):
        centre = db.DBox(*(float(value) for value in row[:4])).center()
        return any(box.contains(centre) for box in blocks)
    covered = [over_block(row) for row in rows]
    values = numpy.array([float(row[4]) for row, over in zip(rows, covered) if not over])
    canvas.legend("usage in % of capacity, all routing layers,")
    canvas.legend("from a new global route")
    canvas.legend(f"{len(rows)} cells inside the die:")
    canvas.legend(f"  {sum(covered)} over macros and blocks, apart")
    canvas.legend(f"  {len(values)} others, in the shares below")
    if notch is not None:
        canvas.legend(f"{outside} cells in the notch left out:", "#ffffff", "#a0a0a0", HATCHED)
        canvas.legend("  outside the die, not counted")
    for step in reversed(range(steps)):
        share = numpy.count_nonzero((values >= step * 100 / steps) & (values < (step + 1) * 100 / steps)
                                    if step < steps - 1 else values >= step * 100 / steps)
        canvas.legend(f"{step * 100 // steps} to {(step + 1) * 100 // steps} %: {share} cells",
                      tints[step], tints[step])
    canvas.legend(f"flow's route: {len(cells)} cells over capacity", None, "#000000", HOLLOW)
    if cells:
        hottest = max(cells, key=cells.get)
        canvas.legend(f"  worst {cells[hottest]} tracks over at "
                      f"({boxes[hottest].center().x:.1f}, {boxes[hottest].center().y:.1f}) um")
    canvas.save(path)


def mark(canvas, point, words):
    marker = canvas.layer(None, "#000000", HOLLOW, 3)
    size = 9 * canvas.pixel
    canvas.box(marker, db.DBox(point.x - size, point.y - size, point.x + size, point.y + size))
    canvas.box(marker, db.DBox(point.x - 2 * size, point.y, point.x + 2 * size, point.y))
    canvas.box(marker, db.DBox(point.x, point.y - 2 * size, point.x, point.y + 2 * size))
    canvas.text(words, point.x + 2.5 * size, point.y + size, "#000000")


def drop_picture(level, layout, macros, rail, supply, path_csv, path):
    rows = []
    with open(path_csv) as table:
        for row in csv.DictReader(table):
            rows.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]), row["Instance"]))
    reference = 0.0 if rail == "VSS" else supply
    drops = 1000 * numpy.abs(numpy.array([row[2] for row in rows]) - reference)
    canvas = Canvas(layout["die"], f"{level}: {rail} drop from the sign-off voltage files")
    die = layout["die"]
    step = max(die.width(), die.height()) / 120
    bins_x = max(1, int(numpy.ceil(die.width() / step)))
    bins_y = max(1, int(numpy.ceil(die.height() / step)))
    worst_bin = numpy.full((bins_x, bins_y), numpy.nan)
    for (x, y, _, _), drop in zip(rows, drops):
        i = min(bins_x - 1, max(0, int((x - die.left) / step)))
        j = min(bins_y - 1, max(0, int((y - die.bottom) / step)))
        if numpy.isnan(worst_bin[i, j]) or drop > worst_bin[i, j]:
            worst_bin[i, j] = drop
    layers = heat_layers(canvas)
    high = float(numpy.nanmax(worst_bin))
    low = float(numpy.nanmin(worst_bin))
    span = max(high - low, 1e-9)
    for i in range(bins_x):
        for j in range(bins_y):
            if numpy.isnan(worst_bin[i, j]):
                continue
            shade = min(len(HEAT) - 1, int((worst_bin[i, j] - low) * len(HEAT) / span))
            x = die.left + i * step
            y = die.bottom + j * step
            canvas.box(layers[shade], db.DBox(x, y, min(x + step, die.right), min(y + step, die.top)))
    draw_macros(canvas, layout, macros, label=False)
    worst = int(numpy.argmax(drops))
    x, y, _, instance = rows[worst]
    mark(canvas, db.DPoint(x, y), f"{drops[worst]:.2f} mV at {instance}")
    canvas.outline()
    canvas.legend(f"{len(rows)} terminals, worst in each bin")
    canvas.legend(f"against {reference} V")
    canvas.legend(f"worst {drops[worst]:.2f} mV at ({x:.1f}, {y:.1f}) um")
    heat_legend(canvas, low, high, "mV", len(HEAT))
    canvas.save(path)
    return drops[worst], instance


def read_signoff_drc_report(path):
    """(judged rules, stock marker count, notes) of sign-off's drc check in its report.json.

    A rule that sign-off judges and that has markers is an item rule/NAME of the check; markers of
    every other rule lie in rules that stock blocks break too, which sign-off counts as
    drc_stock_markers and does not judge."""
    with open(path) as handle:
        check = json.load(handle)["checks"]["drc"]
    judged = {item["name"].split("/", 1)[1] for item in check.get("items", [])
              if item["name"].startswith("rule/")}
    stock = check.get("figures", {}).get("drc_stock_markers", {}).get("value")
    return judged, stock, check.get("notes", [])


def markers_picture(level, layout, macros, sources, drc_report, path):
    canvas = Canvas(layout["die"], f"{level}: router and DRC markers")
    draw_cells(canvas, layout, macros, fill="#ececec")
    draw_macros(canvas, layout, macros, label=False)
    styles = {"sign-off DRC, stock": ("#f2dcc0", SOLID, 2), "sign-off DRC, judged": ("#ff7f0e", SOLID, 5),
              "sign-off routing": ("#1f77b4", SOLID, 4), "router": ("#d62728", HOLLOW, 7)}
    problems = []
    if "sign-off DRC" in sources:
        markers = sources.pop("sign-off DRC")
        judged_rules, stock_count, notes = drc_report
        sources["sign-off DRC, stock"] = [m for m in markers if m[0] not in judged_rules]
        sources["sign-off DRC, judged"] = [m for m in markers if m[0] in judged_rules]
        if stock_count is None or stock_count != len(sources["sign-off DRC, stock"]):
            problems.append(f"{len(sources['sign-off DRC, stock'])} markers outside the judged rules, "
                            f"but sign-off counts {stock_count} stock markers")
    else:
        notes = []
    # Stock markers first and pale, the judged ones and the routers' on top
    order = ("sign-off DRC, stock", "sign-off DRC, judged", "sign-off routing", "router")
    for source in order:
        if source not in sources:
            continue
        tint, hatch, pixels = styles[source]
        marker_layer = canvas.layer(tint, tint, hatch, 2 if hatch == HOLLOW else 1)
        least = pixels * canvas.pixel
        for rule, _, box in sources[source]:
            grow_x = max(0.0, (least - box.width()) / 2)
            grow_y = max(0.0, (least - box.height()) / 2)
            canvas.box(marker_layer, box.enlarged(grow_x, grow_y))
    canvas.outline()
    labels = {"router": "router", "sign-off routing": "sign-off routing",
              "sign-off DRC, judged": "sign-off DRC, judged", "sign-off DRC, stock": "sign-off DRC, stock, not judged"}
    for source in ("router", "sign-off routing", "sign-off DRC, judged", "sign-off DRC, stock"):
        if source not in sources:
            canvas.legend(f"{labels[source]}: no report")
            continue
        tint, hatch, _ = styles[source]
        canvas.legend(f"{labels[source]}: {len(sources[source])} markers", tint, tint, hatch)
        rules = collections.Counter(rule for rule, _, _ in sources[source])
        shown = rules.most_common(4)
        for rule, count in shown:
            canvas.legend(f"    {count} {rule}")
        if len(rules) > len(shown):
            rest = sum(rules.values()) - sum(count for _, count in shown)
            canvas.legend(f"    {rest} in {len(rules) - len(shown)} other rules")
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            canvas.legend(f"sign-off DRC ran on {match.group(1)} of {match.group(2)} windows")
    for problem in problems:
        canvas.legend(f"not classified: {problem}")
    canvas.save(path)
    return problems


LAYER_TINTS = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd",
               "M6": "#ff7f0e", "M7": "#8c564b", "M8": "#e377c2", "M9": "#17becf"}


def clock_picture(level, layout, macros, widths, path):
    canvas = Canvas(layout["die"], f"{level}: clock nets over the placed cells")
    draw_cells(canvas, layout, macros, fill="#e4e4e4")
    _, keys = draw_macros(canvas, layout, macros)
    layers = {name: canvas.layer(tint, tint, SOLID, 1) for name, tint in LAYER_TINTS.items()}
    driver_layer = canvas.layer("#000000", "#000000", SOLID, 1)
    drivers = set()
    length = collections.Counter()
    for name, words in layout["clock_nets"].items():
        drivers |= clock_drivers(words)
        for layer_name, x1, y1, x2, y2 in net_wires(words, layout["units"]):
            if layer_name not in layers:
                continue
            half = max(widths.get(layer_name, 0.02), canvas.pixel) / 2
            canvas.box(layers[layer_name], db.DBox(min(x1, x2) - half, min(y1, y2) - half,
                                                   max(x1, x2) + half, max(y1, y2) + half))
            length[layer_name] += abs(x2 - x1) + abs(y2 - y1)
    for name in drivers:
        if name in layout["cells"]:
            canvas.box(driver_layer, layout["cells"][name][1])
    canvas.outline()
    canvas.legend(f"{len(layout['clock_nets'])} clock nets, {len(drivers)} drivers (black)", "#000000")
    for layer_name, tint in LAYER_TINTS.items():
        if length[layer_name]:
            canvas.legend(f"{layer_name}: {length[layer_name]:.0f} um", tint, tint)
    for key in keys:
        canvas.legend(f"  {key}")
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--congestion-map", required=True)
    arguments = parser.parse_args()

    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
    macros, widths = read_lef(lefs)
    os.makedirs(arguments.out, exist_ok=True)
    for name in os.listdir(arguments.out):
        if name.endswith(".png"):
            os.remove(os.path.join(arguments.out, name))
    missing = []

    def need(path):
        if not os.path.exists(path):
            missing.append(path)
            return False
        return True

    placed_def = os.path.join(arguments.build, "place.def")
    final_def = os.path.join(arguments.build, f"{arguments.stage}.def")
    if need(placed_def):
        placed = read_def(placed_def, macros)
        placement_picture(arguments.level, placed, macros, os.path.join(arguments.out, "placement.png"))
    if not need(final_def):
        sys.exit(f"pictures: missing {' '.join(missing)}")
    final = read_def(final_def, macros)

    report = os.path.join(arguments.build, "reports", "congestion.rpt")
    heat_map = arguments.congestion_map
    if need(report) and need(heat_map):
        congestion_picture(arguments.level, final, macros, heat_map, report,
                           os.path.join(arguments.out, "congestion.png"))

    for rail in ("VDD", "VSS"):
        voltages = os.path.join(arguments.signoff, "ir", f"{rail}.voltage.csv")
        if need(voltages):
            drop, instance = drop_picture(arguments.level, final, macros, rail, arguments.supply, voltages,
                                          os.path.join(arguments.out, f"drop_{rail}.png"))
            print(f"{rail}: worst drop {drop:.2f} mV at {instance}")

    sources = {}
    router = os.path.join(arguments.build, "reports", "route_drc.rpt")
    if need(router):
        sources["router"] = [(rule, layer_name, box) for rule, layer_name, box, _ in read_violations(router)]
    routing = os.path.join(arguments.signoff, "routing", "violations.txt")
    if need(routing):
        sources["sign-off routing"] = read_signoff_routing(routing)
    drc = os.path.join(arguments.signoff, "drc", "violations.txt")
    drc_report = ({}, None, [])
    signoff_report = os.path.join(arguments.signoff, "report.json")
    if need(drc) and need(signoff_report):
        sources["sign-off DRC"] = read_signoff_drc(drc)
        drc_report = read_signoff_drc_report(signoff_report)
    problems = markers_picture(arguments.level, final, macros, sources, drc_report,
                               os.path.join(arguments.out, "markers.png"))
    for problem in problems:
        print(f"markers: {problem}")
        missing.append("a classification of the sign-off DRC markers")

    clock_picture(arguments.level, final, macros, widths, os.path.join(arguments.out, "clock.png"))

    for name in sorted(os.listdir(arguments.out)):
        print(f"{name}: {os.path.getsize(os.path.join(arguments.out, name))} bytes")
    if missing:
        sys.exit(f"pictures: missing {' '.join(missing)}")


if __name__ == "__main__":
    main()
