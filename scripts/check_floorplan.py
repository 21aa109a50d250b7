"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys

LINK_FIELDS = [
    "tx_valid", "tx_ready", "tx_data", "tx_seq", "tx_crc", "rx_valid", "rx_ready", "rx_data", "rx_seq", "rx_crc",
    "so_valid", "so_init", "so_nak", "so_ack_seq", "so_cmd_credits", "so_rsp_credits", "so_crc",
    "si_valid", "si_init", "si_nak", "si_ack_seq", "si_cmd_credits", "si_rsp_credits", "si_crc",
]
WEST_PREFIXES = ("lap_", "axi_", "cfg_", "probe_", "scan_", "core_clk", "fab_clk", "core_rst_n", "fab_rst_n")
FLIPS = {"N", "FN", "S", "FS"}
# The specification's 53% starting utilization, to a point either way
UTILIZATION = (0.52, 0.54)
PENDING_KEY = "check_floorplan"
ASPECT = (1.95, 2.05)
SCAN_CHAINS = 19
REGIONAL_GATES = 5
WAKE_FLOP_REACH = 250.0


def read_lefs(paths):
    """Size (um) and class of every macro in the LEF files."""
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[:2] == ["END", name]:
                    name = None
    if not sizes:
        raise SystemExit("check_floorplan: no cell sizes in the LEF files")
    return sizes, classes


def sections(path):
    """The DEF file as its header statements and its sections, each a list of statements split at ';'."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.S | re.M):
        found[match.group(1)] = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not units or not die or not rows:
        raise SystemExit(f"check_floorplan: {path} lacks UNITS, DIEAREA or ROW statements")
    return found, int(units.group(1)), [int(value) for value in die.groups()], rows


def unescape(name):
    return name.replace("\\", "")


def components(statements):
    placed = {}
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise SystemExit(f"check_floorplan: unread component: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        status, x, y, orient = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else (None, 0, 0, None)
        placed[unescape(match.group(1))] = (match.group(2), status, x, y, orient)
    return placed


def pins(statements):
    found = {}
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not name:
            raise SystemExit(f"check_floorplan: unread pin: {statement[:80]}")
        found[unescape(name.group(1))] = (int(place.group(2)), int(place.group(3))) if place else None
    return found


def core_box(rows, sizes_dbu):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y, count_x, count_y, step_x, step_y = map(int, (x, y, count_x, count_y, step_x, step_y))
        width = count_x * step_x if count_x > 1 else step_x
        height = count_y * step_y if count_y > 1 else sizes_dbu
        boxes.append((x, y, x + width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def check(args):
    failures = []
    sizes, classes = read_lefs(args.lef)
    found, dbu, die, rows = sections(args.placed)
    row_height = int(round(0.27 * dbu))
    core = core_box(rows, row_height)
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu

    # OUTLINE
    if not ASPECT[0] <= core_width / core_height <= ASPECT[1]:
        failures.append(f"core is {core_width:.1f} x {core_height:.1f} um, not 2:1 wide")

    # UTILIZATION AT THE FLOORPLAN
    # Scan flops count at the size of their plain twin, so the figure is the synthesized netlist's.
    floorplan, floorplan_dbu, _, floorplan_rows = sections(args.floorplan)
    area = 0.0
    for name, (master, *_rest) in components(floorplan.get("COMPONENTS", [])).items():
        plain = re.sub(r"^SDFHx(\d+)_", r"DFFHQNx\1_", master)
        if master.startswith("TAPCELL"):
            continue
        if plain not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        area += sizes[plain][0] * sizes[plain][1]
    floorplan_core = core_box(floorplan_rows, int(round(0.27 * floorplan_dbu)))
    core_area = (floorplan_core[2] - floorplan_core[0]) * (floorplan_core[3] - floorplan_core[1]) / floorplan_dbu ** 2
    utilization = area / core_area
    utilization_miss = None
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        utilization_miss = (f"utilization at the floorplan is {100 * utilization:.1f}%, outside "
                            f"{100 * UTILIZATION[0]:.0f}% to {100 * UTILIZATION[1]:.0f}%")

    # MACROS
    placed = components(found.get("COMPONENTS", []))
    macros = {name: value for name, value in placed.items() if classes.get(value[0]) == "BLOCK"}
    if len(macros) != 14:
        failures.append(f"{len(macros)} macros placed, 14 expected")
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        width, height = (round(size * dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if status != "FIXED":
            failures.append(f"macro {name} is not fixed")
        if orient not in FLIPS:
            failures.append(f"macro {name} is turned ({orient})")
        if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
            failures.append(f"macro {name} lies outside the core")

    # PINS
    pin_places = pins(found.get("PINS", []))
    unplaced = [name for name, place in pin_places.items() if place is None]
    if unplaced:
        failures.append(f"{len(unplaced)} pins unplaced, such as {unplaced[0]}")
    tolerance = 1.0 * dbu
    link_spans = []
    for link in range(8):
        names = sorted((name for name in pin_places if name.startswith(f"dl{link}_")),
                       key=lambda name: (LINK_FIELDS.index(bit_order(name)[0][len(f"dl{link}_"):]), bit_order(name)[1]))
        places = [pin_places[name] for name in names if pin_places[name]]
        if not places:
            failures.append(f"link {link} has no placed pins")
            continue
        edge_y = die[3] if link < 4 else die[1]
        off_edge = [name for name in names if pin_places[name] and abs(pin_places[name][1] - edge_y) > tolerance]
        if off_edge:
            failures.append(f"link {link}: {len(off_edge)} pins off the {'north' if link < 4 else 'south'} edge, such as {off_edge[0]}")
        xs = [place[0] for place in places]
        if xs != sorted(xs):
            failures.append(f"link {link}: pins are not west to east in the adapter order")
        link_spans.append((link, min(xs), max(xs)))
        macro = next((value for name, value in macros.items()
                      if name.startswith(f"u_link{link}.") and name.endswith(".u_rb.u_macro")), None)
        if macro:
            master, _, x, y, _ = macro
            width, height = (round(size * dbu) for size in sizes[master])
            # The macro may stand back from the edge by less than one M4 track, so that its pins lie on the tracks.
            gap = core[3] - (y + height) if link < 4 else y - core[1]
            flush = 0 <= gap < round(0.048 * dbu)
            if not flush:
                failures.append(f"retry buffer of link {link} is not flush with its core edge")
            if x + width < min(xs) or x > max(xs):
                failures.append(f"retry buffer of link {link} is not under its link's pins")
        else:
            failures.append(f"retry buffer of link {link} is missing")
    for side in (range(0, 4), range(4, 8)):
        spans = [span for span in link_spans if span[0] in side]
        for (_, _, west_end), (link, east_start, _) in zip(spans, spans[1:]):
            if east_start <= west_end:
                failures.append(f"link {link} pins overlap or precede those of link {link - 1}")
    for name, place in pin_places.items():
        if place and name.startswith(WEST_PREFIXES) and abs(place[0] - die[0]) > tolerance:
            failures.append(f"pin {name} is not on the west edge")
            break
    clock = pin_places.get("core_clk")
    if not clock or abs(clock[1] - (die[1] + die[3]) / 2) > 2 * dbu:
        failures.append("core_clk is not at the middle of the west edge")

    # BLOCKAGES
    blockages = [statement for statement in found.get("BLOCKAGES", []) if "PLACEMENT" in statement]
    if not blockages:
        failures.append("no placement blockages")

    # SCAN CHAINS
    # Each chain runs from its scan_in pin to a scan input and from a scan flop's QN to its scan_out pin,
    # through the buffers that repair may have put at the ports.
    net_of = {}
    members = {}
    for statement in found.get("NETS", []):
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            raise SystemExit(f"check_floorplan: unread net: {statement[:80]}")
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        members[name.group(1)] = connections
        for connection in connections:
            net_of[connection] = name.group(1)

    def is_buffer(inst):
        return inst in placed and placed[inst][0].startswith("BUF")

    def reaches_scan_input(net, depth=0):
        for inst, pin in members.get(net, []):
            if pin == "SI":
                return True
            if pin == "A" and is_buffer(inst) and depth < 8 and reaches_scan_input(net_of.get((inst, "Y")), depth + 1):
                return True
        return False

    def driven_by_scan_flop(net, depth=0):
        for inst, pin in members.get(net, []):
            if pin == "QN" and placed.get(inst, ("",))[0].startswith("SDF"):
                return True
            if pin == "Y" and is_buffer(inst) and depth < 8 and driven_by_scan_flop(net_of.get((inst, "A")), depth + 1):
                return True
        return False

    for chain in range(SCAN_CHAINS):
        if not reaches_scan_input(net_of.get(("PIN", f"scan_in[{chain}]"))):
            failures.append(f"scan_in[{chain}] reaches no scan input")
        if not driven_by_scan_flop(net_of.get(("PIN", f"scan_out[{chain}]"))):
            failures.append(f"scan_out[{chain}] is driven by no scan flop")

    # WAKE FLOPS
    # Each regional gate's enable comes from its wake flop's QN through inverters or buffers, and the flop sits
    # within the specification's reach of the gate, measured between the cells' origins along the axes.
    gates = sorted(name for name, value in placed.items()
                   if name.startswith("u_clock_ctrl.u_gate_") and value[0].startswith("ICG"))
    if len(gates) != REGIONAL_GATES:
        failures.append(f"{len(gates)} regional gates placed, {REGIONAL_GATES} expected")
    for gate in gates:
        net = net_of.get((gate, "ENA"))
        flop = None
        for _ in range(5):
            drivers = [(inst, pin) for inst, pin in members.get(net, []) if pin in ("Y", "QN", "Q")]
            if len(drivers) != 1:
                break
            inst, pin = drivers[0]
            if pin in ("QN", "Q") and placed.get(inst, ("",))[0].startswith(("SDF", "DFF")):
                flop = inst
                break
            if not placed.get(inst, ("",))[0].startswith(("INV", "BUF")):
                break
            net = net_of.get((inst, "A"))
        if flop is None:
            failures.append(f"the enable of {gate} comes from no wake flop")
            continue
        distance = (abs(placed[flop][2] - placed[gate][2]) + abs(placed[flop][3] - placed[gate][3])) / dbu
        if distance > WAKE_FLOP_REACH:
            failures.append(f"wake flop {flop} is {distance:.1f} um from {gate}, more than {WAKE_FLOP_REACH:.0f} um")

    # ROUTING LAYERS
    settings = open(args.settings).read()
    layer = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", settings, re.M)
    if not layer or layer.group(1) != "M7":
        failures.append("MAX_ROUTING_LAYER is not M7")

    return failures, utilization_miss, utilization, core_width, core_height


def pending_reason(path):
    """The reason of the pending row for this check, or None. Each row is a key and its reason."""
    reason = None
    with open(path) as rows:
        for number, line in enumerate(rows, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = line.split(None, 1)
            if len(words) < 2:
                raise SystemExit(f"check_floorplan: {path}:{number}: a pending row without a reason")
            if words[0] == PENDING_KEY:
                reason = words[1].strip()
    return reason


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--settings", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--lef", required=True, nargs="+", help="technology, cell and macro LEF files")
    parser.add_argument("--pending", help="pending list, whose row " + PENDING_KEY + " lists a utilization miss")
    args = parser.parse_args()
    failures, utilization_miss, utilization, width, height = check(args)
    print(f"check_floorplan: core {width:.1f} x {height:.1f} um, {100 * utilization:.1f}% at the floorplan")
    # A utilization miss stands as pending only with its row, and a row under which nothing fails is an error.
    reason = pending_reason(args.pending) if args.pending else None
    pending = None
    if utilization_miss and reason:
        pending = f"{utilization_miss} ({args.pending}: {reason})"
    elif utilization_miss:
        failures.append(utilization_miss)
    elif reason:
        failures.append(f"utilization at the floorplan is met, but {args.pending} lists {PENDING_KEY}: remove the row")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    if pending:
        print(f"PENDING: {pending}")
        print("check_floorplan: passed but for the pending item")
    else:
        print("check_floorplan: passed")


if __name__ == "__main__":
    main()
