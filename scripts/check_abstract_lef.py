#!/usr/bin/env python3
import argparse
import re
import sys

from view_wrapper import block_ports

EDGE_TOLERANCE = 0.001
KEYWORDS = ("DIRECTION", "USE", "LAYER", "RECT", "PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
            "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA")


def read_abstract(path, cell):
    """Size of the macro and {pin: (direction, use, [(layer, x1, y1, x2, y2)])}."""
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_abstract_lef: {path} has no macro {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"check_abstract_lef: {cell} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin = match.groups()
        words = pin.replace(";", " ; ").split()
        direction = use = layer = None
        shapes = []
        at = 0
        while at < len(words):
            word = words[at]
            if word == "DIRECTION":
                direction = words[at + 1]
            elif word == "USE":
                use = words[at + 1]
            elif word == "LAYER":
                layer = words[at + 1]
            elif word == "RECT":
                values = [value for value in words[at + 1:words.index(";", at)] if value != "MASK"]
                try:
                    x1, y1, x2, y2 = map(float, values[-4:])
                except ValueError:
                    sys.exit(f"check_abstract_lef: pin {name}: unparsed RECT {' '.join(values)}")
                shapes.append((layer, x1, y1, x2, y2))
            elif word not in KEYWORDS:
                sys.exit(f"check_abstract_lef: pin {name}: unparsed '{' '.join(words[at:at + 6])}'")
            at = words.index(";", at) + 1 if word not in ("PORT", "END") else at + 1
        pins[name] = (direction, use, shapes)
    return float(size.group(1)), float(size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    width, height, pins = read_abstract(args.lef, args.cell)
    faults = []

    # SIGNAL PINS
    expected = {}
    for direction, bits, name in block_ports(args.netlist, args.cell):
        if bits:
            high, low = map(int, bits.strip("[]").split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                expected[f"{name}[{bit}]"] = direction
        else:
            expected[name] = direction
    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    for name in sorted(set(expected) - set(signals)):
        faults.append(f"port {name} has no pin")
    for name in sorted(set(signals) - set(expected)):
        faults.append(f"pin {name} is no port of the netlist")
    on_edge = 0
    for name in sorted(set(signals) & set(expected)):
        direction, _, shapes = signals[name]
        if direction is None or direction.lower() != expected[name]:
            faults.append(f"pin {name} is {direction}, the netlist has {expected[name]}")
        if not shapes:
            faults.append(f"pin {name} has no shape")
            continue
        if not any(x1 <= EDGE_TOLERANCE or y1 <= EDGE_TOLERANCE or x2 >= width - EDGE_TOLERANCE
                   or y2 >= height - EDGE_TOLERANCE for _, x1, y1, x2, y2 in shapes):
            faults.append(f"pin {name} does not reach the edge: {shapes[0][1:]}")
        else:
            on_edge += 1

    # SUPPLY PINS
    for name, use in ((args.power, "POWER"), (args.ground, "GROUND")):
        if name not in pins:
            faults.append(f"no supply pin {name}")
            continue
        if pins[name][1] != use:
            faults.append(f"supply pin {name} has USE {pins[name][1]}, not {use}")
        layers = {shape[0] for shape in pins[name][2]}
        for layer in args.supply_layers:
            if layer not in layers:
                faults.append(f"supply pin {name} has no shape on {layer}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_abstract_lef: {args.cell} {width} x {height} um, {len(expected)} ports, {on_edge} pins on the edge, "
          f"supplies on {' '.join(args.supply_layers)}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
