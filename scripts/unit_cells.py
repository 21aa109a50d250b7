import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign"}
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}


def read(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in NOT_CELLS:
            continue
        name = name.lstrip("\\")
        pins = PIN.findall(body)
        inputs = []
        for pin, connection in pins:
            nets = [net.strip() for net in connection.strip().strip("{}").split(",")]
            for net in nets:
                if not net or "'b" in net:
                    continue
                if pin in OUTPUTS or pin.endswith("_out"):
                    driver[net] = name
                else:
                    inputs.append(net)
        cells[name] = (master, inputs)
    if not cells:
        raise SystemExit(f"unit_cells: no cells found in {path}")
    return cells, driver


def unit_of(name):
    match = re.match(r"(u_[a-z0-9_]+)\.", name)
    return match.group(1) if match else None


def main():
    cells, driver = read(sys.argv[1])
    unit = {name: unit_of(name) for name in cells if unit_of(name)}

    # Unnamed logic takes the unit of the nearest named cell that it drives. Cells that reach only ports form
    # a row of their own.
    queue = collections.deque(unit)
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)
    counts = collections.Counter(unit.get(name, "ports only") for name in cells)
    width = max(len(name) for name in counts)
    for name, number in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{name:{width}s} {number:8d}")
    print(f"{'total':{width}s} {sum(counts.values()):8d}")


if __name__ == "__main__":
    main()
