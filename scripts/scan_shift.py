#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from xprop import CannotRun, read_ports, strip_comments

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


# NETLIST
def net_name(text):
    return text.strip().rstrip()


def read_netlist(path, top):
    text = strip_comments(path.read_text())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CannotRun(f"{path}: no module {top}")
    body = match.group(1)
    cells = {}
    loads = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if statement.startswith("assign"):
            alias = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not alias:
                raise CannotRun(f"{path}: unparsed assignment '{statement[:80]}'")
            aliases.setdefault(alias.group(2), []).append(alias.group(1))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            if statement.startswith("module") or statement.startswith("("):
                continue
            raise CannotRun(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, connections = instance.groups()
        name = name.lstrip("\\")
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads, aliases


def scan_steps(net, cells, loads, aliases, depth=8):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inverters passed."""
    found = []
    for each in [net] + aliases.get(net, []):
        if each.startswith("scan_out["):
            found.append(("port", each, 0))
        for cell, pin in loads.get(each, []):
            master, pins = cells[cell]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", cell, 0))
            elif pin == "A" and depth and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                turn = 1 if INVERTER.match(master) else 0
                for kind, target, inversions in scan_steps(pins["Y"], cells, loads, aliases, depth - 1):
                    found.append((kind, target, inversions + turn))
    return found


def chain_from(port, cells, loads, aliases):
    """Follows scan_in through each scan flop's SI and QN, and through buffers and inverters, to a scan output."""
    flops = []
    inversions = 0
    net = port
    visited = set()
    while True:
        steps = scan_steps(net, cells, loads, aliases)
        if len(steps) != 1:
            return flops, inversions, f"{len(steps)} scan paths leave net {net}"
        kind, cell, turns = steps[0]
        inversions += turns
        if kind == "port":
            return flops, inversions, cell
        if cell in visited:
            return flops, inversions, f"loop at {cell}"
        visited.add(cell)
        pins = cells[cell][1]
        flops.append(cell)
        inversions += 1
        if pins.get("SE") is None:
            return flops, inversions, f"{cell} has no scan enable"
        net = pins.get("QN")
        if net is None:
            return flops, inversions, f"{cell} drives nothing"


# HARNESS
def write_harness(path, top, ports, clocks, holds, cycles, period):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
    width = ports["scan_in"][1]
    lines += ["  logic clock;", f"  logic [31:0] pattern [{width}];", "  int cycle;", ""]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]

    # Every clock shifts in phase. No chain crosses a clock, so their relative phase does not matter.
    for name in clocks:
        lines.append(f"  assign {name} = clock;")
    lines += ["", "  initial clock = 1'b0;", f"  always #({period / 2.0}) clock = ~clock;", ""]

    lines.append("  initial begin")
    for name, (direction, bits) in ports.items():
        if direction == "input" and name not in clocks and name != "scan_in":
            lines.append(f"    {name} = {bits}'d{holds.get(name, 0)};")
    lines += [
        f"    for (int chain = 0; chain < {width}; chain++) begin",
        "      pattern[chain] = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);",
        "      scan_in[chain] = pattern[chain][0];",
        "    end",
        f"    for (cycle = 1; cycle <= {cycles}; cycle++) begin",
        "      @(negedge clock);",
        '      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);',
        f"      for (int chain = 0; chain < {width}; chain++) begin",
        "        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};",
        "        scan_in[chain] = pattern[chain][0];",
        "      end",
        "    end",
        '    $display("SCAN DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# JUDGEMENT
def read_trace(output, width):
    rows = {}
    done = False
    for line in output.splitlines():
        if not line.startswith("SCAN"):
            continue
        words = line.split()
        if words == ["SCAN", "DONE"]:
            done = True
            continue
        if len(words) != 4 or not words[1].isdigit() or len(words[2]) != width or len(words[3]) != width:
            raise CannotRun(f"unparsed line '{line}'")
        # Printed most significant bit first, so chain i is character width - 1 - i.
        rows[int(words[1])] = (words[2][::-1].lower(), words[3][::-1].lower())
    if not done:
        raise CannotRun("the simulation did not reach its end")
    return rows


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="stitched netlist")
    parser.add_argument("--sim", required=True, help="simulator command, given the files and --top")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--margin", type=int, default=64, help="cycles compared after the longest chain fills")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("files", nargs="*", help="cell models and macro models")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist {args.netlist}"]
    failures = []
    failed = set()
    try:
        if not args.netlist.is_file():
            raise CannotRun(f"no netlist {args.netlist}")
        ports = read_ports(args.netlist, args.top)
        if "scan_in" not in ports or "scan_out" not in ports:
            raise CannotRun(f"{args.top} has no scan_in or scan_out")
        width = ports["scan_in"][1]
        holds = dict(item.split("=") for item in args.hold)
        for name in args.clock + list(holds):
            if name not in ports or ports[name][0] != "input":
                raise CannotRun(f"{name} is not an input of {args.top}")

        # CHAINS
        cells, loads, aliases = read_netlist(args.netlist, args.top)
        chains = {}
        for chain in range(width):
            flops, inversions, end = chain_from(f"scan_in[{chain}]", cells, loads, aliases)
            chains[chain] = (flops, inversions, end)
            if end != f"scan_out[{chain}]":
                failures.append(f"chain {chain} does not reach scan_out[{chain}]: {end}")
                failed.add(chain)
        longest = max(len(flops) for flops, _, _ in chains.values())
        if longest == 0:
            raise CannotRun("no chain holds a scan flop")

        # SHIFT
        cycles = longest + args.margin
        harness = args.work / "scan_shift_tb.sv"
        write_harness(harness, args.top, ports, args.clock, holds, cycles, args.period_ns)
        command = shlex.split(args.sim) + args.files + [str(args.netlist), str(harness), "--top", "scan_shift_tb"]
        (args.work / "command.txt").write_text(shlex.join(command) + "\n")
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"simulation timed out after {args.timeout} s")
        except FileNotFoundError as error:
            raise CannotRun(f"simulator not found: {error}")
        (args.work / "sim.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise CannotRun(f"simulation exited {run.returncode}, see {args.work / 'sim.log'}")
        rows = read_trace(run.stdout, width)
        if sorted(rows) != list(range(1, cycles + 1)):
            raise CannotRun(f"{len(rows)} shift cycles printed, {cycles} expected")
    except CannotRun as error:
        lines.append(f"ERROR {error}")
        args.report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines), file=sys.stderr)
        return 2

    # Each flop's QN inverts, so a bit taken in at cycle t leaves after the chain's length, inverted once a
    # stage and once for each inverter between stages.
    lines.append(f"shift at {args.period_ns} ns, {cycles} cycles, all clocks in phase")
    lines.append("")
    lines.append(f"{'chain':<7}{'flops':>7}{'inverted':>10}{'compared':>10}{'wrong':>7}  end")
    for chain, (flops, inversions, end) in chains.items():
        length = len(flops)
        compared = 0
        wrong = 0
        if end == f"scan_out[{chain}]" and length:
            for cycle in range(length, cycles + 1):
                taken = rows[cycle - length + 1][0][chain]
                seen = rows[cycle][1][chain]
                expected = taken if inversions % 2 == 0 else {"0": "1", "1": "0"}.get(taken, "x")
                compared += 1
                if seen != expected:
                    wrong += 1
            if wrong:
                failures.append(f"chain {chain}: {wrong} of {compared} shifted bits wrong")
                failed.add(chain)
        elif not length:
            failures.append(f"chain {chain} holds no scan flop")
            failed.add(chain)
        lines.append(f"{chain:<7}{length:>7}{'yes' if inversions % 2 else 'no':>10}{compared:>10}{wrong:>7}  {end}")
    lines.append("")
    for failure in failures:
        lines.append(f"miss: {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} chains_shifting {width - len(failed)} of {width}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
