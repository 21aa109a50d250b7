"""Draws a placed or routed layout with each standard cell coloured by the unit that it belongs to.

With --congestion, it draws the global router's congestion report instead: every cell in grey and each gcell
edge over its adjusted capacity as a box, yellow for one track over, red for more.

Synthesis keeps a unit's name only on its registers, so every other cell takes the unit of the nearest named
cell over the nets, where nets with more than FANOUT_LIMIT pins (clocks, resets, scan enable) are not crossed.
Cells that no unit reaches, such as the clock tree's buffers, are drawn in grey. Macros are drawn as white
outlines, and the power grid is left out. The picture is a PNG, drawn by KLayout.

usage: unit_picture.py --def LAYOUT.def --lef LEF... --out PICTURE.png [--width PIXELS] [--congestion REPORT]
"""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

FANOUT_LIMIT = 50

# Units in the order of the legend, each with its colour. Links 0 to 3 lie north, 4 to 7 south.
UNITS = [
    ("u_switch", 0xE6194B),
    ("u_link0", 0x3CB44B), ("u_link1", 0x2E8B57), ("u_link2", 0x6B8E23), ("u_link3", 0x9ACD32),
    ("u_link4", 0x4363D8), ("u_link5", 0x1E90FF), ("u_link6", 0x00CED1), ("u_link7", 0x4682B4),
    ("u_lap_port", 0xF58231), ("u_host_port", 0x911EB4), ("u_ap_bank", 0xF032E6),
    ("u_cmdq_dbg", 0xBCF60C), ("u_cmdq_dl", 0xFABEBE), ("u_scoreboard", 0x008080),
    ("u_download", 0xE6BEFF), ("u_axi_slave", 0x9A6324), ("u_cfg_regs", 0xFFE119),
    ("u_probe_dp", 0x800000), ("u_probe_sync", 0xAAFFC3), ("u_clock_ctrl", 0x808000),
]
OTHER = 0x404040


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(2)


def read_sizes(lefs):
    """Macro sizes in um from the LEF files."""
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    """Components {name: (master, x, y, orient)}, nets [[instance names]], die box and units per micron."""
    components = {}
    nets = []
    section = None
    units = None
    die = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
                if line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.S)
                if not match:
                    fail(f"unread component: {text.strip()[:80]}")
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            else:
                pins = re.findall(r"\( (\S+) \S+ \)", text.split("+")[0])
                nets.append([pin for pin in pins if pin != "PIN"])
    if units is None or die is None or not components:
        fail(f"{path} has no units, die area or components")
    return components, nets, die, units


def read_congestion(path):
    """Gcell edges over capacity as [(x1, y1, x2, y2, tracks over)] in um."""
    edges = []
    with open(path) as report:
        blocks = report.read().split("violation type:")[1:]
    for block in blocks:
        over = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not over or not box:
            fail(f"unread congestion entry: {block.strip()[:80]}")
        edges.append(tuple(float(value) for value in box.groups()) + (int(over.group(1)),))
    return edges


def unit_of(name):
    head = name.replace("\\", "").split(".")[0]
    return head if head.startswith("u_") else None


def assign_units(components, nets):
    """Each cell's unit: its own name's, else the nearest named cell's over nets of small fanout."""
    assigned = {name: unit_of(name) for name in components if unit_of(name)}
    neighbours = collections.defaultdict(list)
    for pins in nets:
        if 1 < len(pins) <= FANOUT_LIMIT:
            for pin in pins:
                neighbours[pin].append(pins)
    frontier = list(assigned)
    while frontier:
        following = []
        for name in frontier:
            for pins in neighbours.get(name, []):
                for other in pins:
                    if other in components and other not in assigned:
                        assigned[other] = assigned[name]
                        following.append(other)
        frontier = following
    return assigned


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1500)
    parser.add_argument("--congestion")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    components, nets, die, dbu = read_def(arguments.layout)
    assigned = assign_units(components, nets)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("units")
    colours = dict(UNITS)
    layers = {}
    extra = [("other", OTHER), ("macros", 0xFFFFFF), ("die", 0xFFFFFF), ("over1", 0xFFFF00), ("over2", 0xFF0000)]
    for index, (unit, _) in enumerate(UNITS + extra):
        layers[unit] = layout.layer(index + 1, 0)
    shapes = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        unit = assigned.get(name)
        if master.startswith("fake"):
            top.shapes(layers["macros"]).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.right, box.bottom),
                db.Point(box.right, box.top), db.Point(box.left, box.top), db.Point(box.left, box.bottom)],
                round(0.4 * dbu)))
            continue
        layer = unit if unit in colours and not arguments.congestion else "other"
        top.shapes(layers[layer]).insert(box)
        shapes[layer] += 1
    x1, y1, x2, y2 = die
    top.shapes(layers["die"]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2), db.Point(x1, y2),
        db.Point(x1, y1)], round(0.3 * dbu)))

    if arguments.congestion:
        edges = read_congestion(arguments.congestion)
        for ex1, ey1, ex2, ey2, over in edges:
            # Each edge is drawn at least 1.5 um across, so that single edges show at this scale.
            cx, cy = (ex1 + ex2) / 2, (ey1 + ey2) / 2
            half = max(0.75, (ex2 - ex1) / 2)
            box = db.Box(round((cx - half) * dbu), round((cy - half) * dbu), round((cx + half) * dbu),
                         round((cy + half) * dbu))
            top.shapes(layers["over1" if over == 1 else "over2"]).insert(box)
        print(f"unit_picture: {len(edges)} gcell edges over capacity by {sum(edge[4] for edge in edges)} tracks")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for unit, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        colour = dict(UNITS + extra)[unit]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if unit not in ("macros", "die") else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu))
    height = round(arguments.width * (y2 - y1) / (x2 - x1))
    view.save_image(arguments.out, arguments.width, height)
    named = sum(count for unit, count in shapes.items() if unit != "other")
    print(f"unit_picture: {named} cells coloured by unit, {shapes['other']} in grey, picture {arguments.out}")


if __name__ == "__main__":
    main()
