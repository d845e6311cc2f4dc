#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: macros, cells by unit and pin groups."""
import argparse
import glob
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ROOT = Path(__file__).resolve().parent.parent

# units by instance prefix, in legend order
UNITS = [
    ("u_input", "input stage", 0xE69F00),
    ("u_address", "address generator", 0xD55E00),
    ("u_fabric", "read fabric", 0xCC79A7),
    ("u_lane0", "lane 0", 0x0072B2),
    ("u_queue", "output queue", 0x009E73),
    ("u_config", "configuration", 0x56B4E9),
    ("u_ring", "ring node", 0xB8A000),
]
OTHER = ("other", "plane control, resets", 0x6E6E6E)
CLOCK_TREE = ("clock", "clock tree", 0xC8C8C8)
SPARES = ("spare", "spare cells", 0x000000)

# pin groups by name, first match wins
PIN_GROUPS = [
    (r"pc_", "pc_*", 0x8B0000),
    (r"det_", "det_*", 0x8B0000),
    (r"ring_(in|out)_", "ring_in_*, ring_out_*", 0x8B0000),
    (r"ring_(clk|rst_n)$", "ring_clk, ring_rst_n", 0x000000),
    (r"(clk|rst_n|scan_en|test_mode)$", "clk, rst_n, scan_en, test_mode", 0x000000),
    (r"scan_(in|out)\[", "scan_in, scan_out", 0x7A3E9D),
]

PHYSICAL_CELL = re.compile(r"__(fill|tap|decap|diode)")
# the tree builder's cells, and those of the C stepping's own tree (flow/clock_tree.tcl)
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv|delaybuf)_|^clk_(port|center|leaf_|level)|_(leaf|level[0-9]+)_[0-9]+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Clock, reset and scan pins take no part in the vote, because those trees cross every unit.
CONTROL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "SCE", "SCD", "RESET_B", "SET_B", "DE"}
FANOUT_LIMIT = 40
VOTE_ROUNDS = 30

# drawing sizes in um
MACRO_TEXT = 70
PIN_TEXT = 45
LEGEND_TEXT = 50
CHARACTER_WIDTH = 0.85
PIN_MARK = 6
MARK_SIZE = 25.0
PIN_LENGTH = 30
PIN_CLUSTER_GAP = 60
LEGEND_ROWS = 3


def fail(message):
    print(f"floorplan_picture: {message}", file=sys.stderr)
    sys.exit(1)


def arguments():
    flow_build = Path(os.environ.get("FLOW_BUILD", ROOT / "build" / "flow"))
    cell_lef = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.environ.get("PICTURE_DEF", flow_build / "neckar_ciu.def"))
    parser.add_argument("--lef", action="append", help="cell or macro LEF, repeatable (default: the kit's cells and FLOW_BUILD/lib)")
    parser.add_argument("--png", default=os.environ.get("PICTURE_PNG", flow_build / "neckar_ciu.png"))
    parser.add_argument("--width", type=int, default=int(os.environ.get("PICTURE_PIXELS", 1500)), help="pixels")
    parser.add_argument("--mark", action="append", default=[], help="instance to ring in red, repeatable")
    options = parser.parse_args()
    if not options.lef:
        options.lef = [str(cell_lef)] + sorted(glob.glob(str(flow_build / "lib" / "*.lef")))
    for path in [options.def_file] + options.lef:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    return options


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, block = words[1], False
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]), block)
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": [], "nets": []}
    section = None
    pending = []
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            # components and pins
            if section in ("COMPONENTS", "PINS"):
                pending.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                statement = " ".join(pending).split()
                pending = []
                if section == "PINS" and ("SPECIAL" in statement or "POWER" in statement or "GROUND" in statement):
                    continue
                for key in ("PLACED", "FIXED"):
                    if key in statement:
                        at = statement.index(key)
                        x, y = float(statement[at + 2]), float(statement[at + 3])
                        if section == "COMPONENTS":
                            design["components"][statement[1]] = (statement[2], x, y, statement[at + 5])
                        else:
                            design["pins"].append((statement[1], x, y))
                        break
                continue

            # net connections, up to the first '+'
            if words[0] == "-":
                net = {"use": "SIGNAL", "pins": [], "open": True}
                design["nets"].append(net)
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if net is None:
                continue
            if net["open"]:
                head, plus, _ = line.partition("+")
                net["pins"].extend(CONNECTION.findall(head))
                net["open"] = not plus and not head.rstrip().endswith(";")
            use = re.search(r"\+ USE (\w+)", line)
            if use:
                net["use"] = use.group(1)

    for key in ("dbu", "die"):
        if key not in design:
            fail(f"no {key} in {path}")
    return design


def unit_of(name):
    top = re.split(r"[.\\]", name, 1)[0]
    for prefix, _, _ in UNITS:
        if top == prefix:
            return prefix
    if top.startswith("u_"):
        return OTHER[0]
    return None


def vote(cells, neighbours, units):
    rank = {unit: index for index, (unit, _, _) in enumerate(UNITS + [OTHER])}
    rounds = 0
    for rounds in range(1, VOTE_ROUNDS + 1):
        changed = 0
        for cell in cells:
            tally = Counter(units[other] for other in neighbours[cell]
                            if units.get(other, CLOCK_TREE[0]) not in (CLOCK_TREE[0], SPARES[0]))
            if not tally:
                continue
            best = max(tally, key=lambda unit: (tally[unit], -rank[unit]))
            if units.get(cell) != best:
                units[cell] = best
                changed += 1
        if not changed:
            break
    return rounds


def assign_units(design, drawn):
    # Named cells keep the unit of their prefix, and every unnamed cell takes the unit held by most
    # of the cells on its small signal nets, in rounds until no cell changes.
    units = {}
    free = []
    for name in drawn:
        unit = unit_of(name)
        if CLOCK_TREE_NAME.search(name):
            units[name] = CLOCK_TREE[0]
        elif unit:
            units[name] = unit
        elif name.startswith("spare_"):
            units[name] = SPARES[0]
        else:
            free.append(name)
    free_set = set(free)

    # neighbours on data pins of small nets, and on every pin for cells left alone
    close = defaultdict(list)
    loose = defaultdict(list)
    for net in design["nets"]:
        if net["use"] in ("CLOCK", "POWER", "GROUND"):
            continue
        cells = [(cell, pin) for cell, pin in net["pins"] if cell in drawn]
        data = [cell for cell, pin in cells if pin not in CONTROL_PINS]
        for cell, pin in cells:
            if cell not in free_set:
                continue
            loose[cell].extend(other for other, _ in cells if other != cell)
            if pin not in CONTROL_PINS and len(cells) <= FANOUT_LIMIT:
                close[cell].extend(other for other in data if other != cell)

    # Cells are revisited in a fixed order and updated in place, which settles in a few rounds.
    order = sorted(free)
    rounds = vote(order, close, units)
    rounds += vote([cell for cell in order if cell not in units], loose, units)
    return units, free, rounds


def pin_groups(design):
    left, bottom, right, top = (value / design["dbu"] for value in design["die"])
    groups = defaultdict(list)
    for name, x, y in design["pins"]:
        x, y = x / design["dbu"], y / design["dbu"]
        edge = min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))[1]
        label, colour = re.sub(r"\[\d+\]$", "", name), 0x000000
        for pattern, group_label, group_colour in PIN_GROUPS:
            if re.match(pattern, name):
                label, colour = group_label, group_colour
                break
        groups[(edge, label, colour)].append(y if edge in ("west", "east") else x)

    result = []
    for (edge, label, colour), positions in groups.items():
        positions.sort()
        clusters = [[positions[0]]]
        for position in positions[1:]:
            if position - clusters[-1][-1] > PIN_CLUSTER_GAP:
                clusters.append([])
            clusters[-1].append(position)
        result.append({"edge": edge, "label": f"{label} ({len(positions)})", "colour": colour,
                       "positions": positions, "clusters": clusters})
    return result


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.styles = []
        self.texts = []

    def layer(self, fill, frame, filled=True, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame, filled, width))
        return self.top.shapes(self.layout.layer(number, 0))

    def text(self, shapes, string, x, y, size, rotation=0, halign="center", valign="center"):
        self.texts.append((shapes, string, x, y, size, rotation, halign, valign))

    def render(self, path, box, pixels):
        # The font draws one-pixel strokes, so each text is drawn twice a pixel apart to make it bold.
        pixel = box.width() / pixels
        for shapes, string, x, y, size, rotation, halign, valign in self.texts:
            step = db.DTrans(rotation, False, 0, 0) * db.DVector(pixel, 0)
            for shift in (db.DVector(0, 0), step):
                label = db.DText(string, db.DTrans(rotation, False, db.DVector(x, y) + shift))
                label.size = size
                label.font = 2
                label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter}[halign]
                label.valign = {"top": db.VAlign.VAlignTop, "center": db.VAlign.VAlignCenter,
                                "bottom": db.VAlign.VAlignBottom}[valign]
                shapes.insert(label)

        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, filled, width in reversed(self.styles):
            style = lay.LayerProperties()
            style.source = f"{number}/0@1"
            style.fill_color = fill
            style.frame_color = frame
            style.dither_pattern = 0 if filled else 1
            style.width = width
            view.insert_layer(view.end_layers(), style)
        view.max_hier()
        height = round(pixels * box.height() / box.width())
        view.save_image_with_options(str(path), pixels, height, 0, 2, 0, box, False)


def main():
    options = arguments()
    start = time.time()
    sizes = read_sizes(options.lef)
    design = read_def(options.def_file)
    dbu = design["dbu"]
    print(f"read {len(design['components'])} components, {len(design['pins'])} pins and "
          f"{len(design['nets'])} nets in {time.time() - start:.1f} s")

    # footprints, without taps, fillers, decaps and diodes
    macros = {}
    drawn = {}
    for name, (cell, x, y, orient) in design["components"].items():
        if cell not in sizes:
            fail(f"no LEF size for {cell}")
        if PHYSICAL_CELL.search(cell):
            continue
        width, height, block = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if block:
            macros[name] = box
        else:
            drawn[name] = box
    if not drawn or not macros:
        fail("no cells or no macros placed")

    units, free, rounds = assign_units(design, drawn)
    print(f"{len(free)} of {len(drawn)} cells unnamed, vote settled after {rounds} rounds")
    print(f"{'unit':20s} {'named':>7s} {'voted':>7s} {'share':>7s}")
    free_set = set(free)
    unit_groups = UNITS + [OTHER, CLOCK_TREE] + ([SPARES] if SPARES[0] in units.values() else [])
    for unit, name, _ in unit_groups:
        cells = [cell for cell in drawn if units.get(cell, OTHER[0]) == unit]
        voted = sum(1 for cell in cells if cell in free_set)
        print(f"{name:20s} {len(cells) - voted:7d} {voted:7d} {100.0 * len(cells) / len(drawn):6.1f}%")
    print(f"{'no neighbour':20s} {'':7s} {sum(1 for cell in free if cell not in units):7d}")

    # layers from the top down
    picture = Picture()
    marks = picture.layer(0xE00000, 0xE00000, filled=False, width=3)
    labels = picture.layer(0x000000, 0x000000, filled=False)
    pin_layers = {}
    for colour in [colour for _, _, colour in PIN_GROUPS] + [0x000000]:
        if colour not in pin_layers:
            pin_layers[colour] = picture.layer(colour, colour)
    macro_shapes = picture.layer(0xF0F0F0, 0x202020, width=3)
    unit_shapes = {}
    for unit, _, colour in unit_groups:
        unit_shapes[unit] = picture.layer(colour, colour)
    die_shapes = picture.layer(0xFCFCFC, 0x808080, width=2)

    left, bottom, right, top = (value / dbu for value in design["die"])
    die_shapes.insert(db.DBox(left, bottom, right, top))

    for name, box in drawn.items():
        unit_shapes[units.get(name, OTHER[0])].insert(box)

    # marked instances, such as the spares of a metal-only change
    for name in options.mark:
        if name not in drawn:
            fail(f"no placed instance {name} to mark")
        marks.insert(drawn[name].enlarged(MARK_SIZE, MARK_SIZE))

    for name, box in macros.items():
        macro_shapes.insert(box)
        short = re.split(r"[.\\]", name, 1)[0].removeprefix("u_").replace("_", " ")
        picture.text(labels, short, box.center().x, box.center().y, MACRO_TEXT)

    # pin marks
    groups = pin_groups(design)
    for group in groups:
        shapes = pin_layers[group["colour"]]
        for position in group["positions"]:
            low, high = position - PIN_MARK / 2, position + PIN_MARK / 2
            inside = PIN_LENGTH / 3
            box = {"west": db.DBox(left - PIN_LENGTH, low, left + inside, high),
                   "east": db.DBox(right - inside, low, right + PIN_LENGTH, high),
                   "south": db.DBox(low, bottom - PIN_LENGTH, high, bottom + inside),
                   "north": db.DBox(low, top - inside, high, top + PIN_LENGTH)}[group["edge"]]
            shapes.insert(box)

    # Each group gets one label, beside the cluster nearest its middle that has room on the first
    # row. Compact groups are placed first, and a label that meets another moves a row outwards.
    taken = defaultdict(list)
    groups.sort(key=lambda group: (len(group["clusters"]), group["positions"][0]))
    for group in groups:
        edge = group["edge"]
        half = len(group["label"]) * PIN_TEXT * CHARACTER_WIDTH / 2
        middle = sum(group["positions"]) / len(group["positions"])
        centres = sorted(((cluster[0] + cluster[-1]) / 2 for cluster in group["clusters"]),
                         key=lambda centre: abs(centre - middle))

        def free_on(row, centre):
            return all(abs(centre - other) >= half + other_half + PIN_TEXT for other, other_half in taken[(edge, row)])

        row, centre = 0, next((centre for centre in centres if free_on(0, centre)), None)
        if centre is None:
            centre = centres[0]
            while not free_on(row, centre):
                row += 1
        taken[(edge, row)].append((centre, half))

        offset = PIN_LENGTH + 15 + row * PIN_TEXT * 1.4
        shapes = pin_layers[group["colour"]]
        if edge == "west":
            picture.text(shapes, group["label"], left - offset, centre, PIN_TEXT, 1, valign="bottom")
        elif edge == "east":
            picture.text(shapes, group["label"], right + offset, centre, PIN_TEXT, 1, valign="top")
        elif edge == "south":
            picture.text(shapes, group["label"], centre, bottom - offset, PIN_TEXT, valign="top")
        else:
            picture.text(shapes, group["label"], centre, top + offset, PIN_TEXT, valign="bottom")
    south_rows = 1 + max([row for edge, row in taken if edge == "south"], default=0)
    north_rows = 1 + max([row for edge, row in taken if edge == "north"], default=0)
    side_rows = 1 + max([row for edge, row in taken if edge in ("west", "east")], default=0)

    # legend under the die, in columns as wide as their longest name
    entries = unit_groups
    legend_top = bottom - PIN_LENGTH - 15 - south_rows * PIN_TEXT * 1.4 - LEGEND_TEXT
    x = left
    for column in range(0, len(entries), LEGEND_ROWS):
        for index, (unit, name, _) in enumerate(entries[column:column + LEGEND_ROWS]):
            y = legend_top - index * LEGEND_TEXT * 1.6
            unit_shapes[unit].insert(db.DBox(x, y - LEGEND_TEXT / 2, x + LEGEND_TEXT, y + LEGEND_TEXT / 2))
            picture.text(labels, name, x + LEGEND_TEXT * 1.5, y, LEGEND_TEXT, halign="left")
        longest = max(len(name) for _, name, _ in entries[column:column + LEGEND_ROWS])
        x += LEGEND_TEXT * (3 + longest * CHARACTER_WIDTH)
    legend_bottom = legend_top - LEGEND_ROWS * LEGEND_TEXT * 1.6

    side = PIN_LENGTH + 15 + side_rows * PIN_TEXT * 1.4 + PIN_TEXT
    frame = db.DBox(left - side, legend_bottom, right + side, top + PIN_LENGTH + 15 + north_rows * PIN_TEXT * 1.4 + PIN_TEXT)
    png = Path(options.png)
    png.parent.mkdir(parents=True, exist_ok=True)
    png.unlink(missing_ok=True)
    picture.render(png, frame, options.width)
    if not png.is_file() or png.stat().st_size == 0:
        fail(f"no picture written to {png}")
    print(f"wrote {png} ({png.stat().st_size // 1024} kB) in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
