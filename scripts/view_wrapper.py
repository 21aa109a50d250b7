#!/usr/bin/env python3
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")


def block_ports(path, module):
    """The ports of the module as (direction, range, name), in the order the netlist declares them."""
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                    inside = True
                continue
            match = DECLARATION.match(line)
            if match:
                direction, width, name = match.groups()
                ports.append((direction, (width or "").strip(), name))
            elif ports and line.strip() and not line.strip().startswith(("input", "output", "inout")):
                break
    if not inside:
        sys.exit(f"view_wrapper: no module {module} in {path}")
    if not ports:
        sys.exit(f"view_wrapper: module {module} in {path} declares no ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.cell)
    names = [name for _, _, name in ports]
    lines = [f"module {args.top} ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {args.cell} u_block (\n{connections});", "endmodule", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"view_wrapper: {args.top} holds {args.cell} with {len(ports)} port declarations")


if __name__ == "__main__":
    main()
