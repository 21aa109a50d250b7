#!/usr/bin/env python3
import argparse
import fnmatch
import re
import shlex
import subprocess
import sys
from pathlib import Path

DIRECTION = re.compile(r"\b(input|output|inout)\b")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
TYPES = {"wire", "logic", "reg", "signed", "unsigned", "var", "tri"}
DATA_OUTPUTS = ["*_data", "*_rdata", "*_tx_crc", "scan_out"]


class CannotRun(Exception):
    pass


# TOP PORTS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_ports(path, top):
    text = strip_comments(path.read_text())
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CannotRun(f"{path}: no module {top}")
    body = match.group(1)
    # An ANSI header holds every port, and the body may hold task arguments, so only the header is read then.
    body = re.sub(r"^\s*import\s+[\w:*,\s]+;", "", body)
    header = body[:body.find(";")]
    if DIRECTION.search(header):
        body = header
    ports = {}
    starts = [m.start() for m in DIRECTION.finditer(body)]
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(body)
        declaration = re.split(r"[;)]", body[start:end])[0]
        direction = declaration.split()[0]
        width = 1
        bits = RANGE.search(declaration)
        if bits:
            width = abs(int(bits.group(1)) - int(bits.group(2))) + 1
            declaration = declaration[bits.end():]
        else:
            declaration = declaration[len(direction):]
        for name in declaration.split(","):
            words = [word for word in name.split() if word not in TYPES]
            if not words:
                continue
            if len(words) != 1 or not re.fullmatch(r"[A-Za-z_]\w*", words[0]):
                raise CannotRun(f"{path}: unparsed port declaration '{name.strip()}'")
            ports[words[0]] = (direction, width)
    if not ports:
        raise CannotRun(f"{path}: module {top} has no ports")
    return ports


# HARNESS
def write_harness(path, top, ports, clocks, resets, holds, checked, reset_ns, run_ns):
    lines = ["`timescale 1ns/1ps", "module xprop_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );")
    lines.append("")

    # Clocks start low and run at their own periods from time zero.
    for name, period in clocks.items():
        lines.append(f"  initial {name} = 1'b0;")
        lines.append(f"  always #({period / 2.0:.4f}) {name} = ~{name};")
    lines.append("")

    lines.append("  task automatic sample(input string phase);")
    for name in checked:
        lines.append(f'    $display("XPROP %s {name} %b", phase, {name});')
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction != "input" or name in clocks:
            continue
        if name in resets:
            lines.append(f"    {name} = 1'b0;")
        else:
            lines.append(f"    {name} = {width}'d{holds.get(name, 0)};")
    lines.append(f"    #({reset_ns});")
    lines.append('    sample("reset");')
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    #({run_ns});")
    lines.append('    sample("released");')
    lines.append('    $display("XPROP DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# JUDGEMENT
def judge(output, checked):
    seen = {}
    done = False
    for line in output.splitlines():
        if not line.startswith("XPROP"):
            continue
        words = line.split()
        if words == ["XPROP", "DONE"]:
            done = True
            continue
        if len(words) != 4 or words[2] not in checked or not re.fullmatch(r"[01xzXZ]+", words[3]):
            raise CannotRun(f"unparsed line '{line}'")
        seen[(words[1], words[2])] = words[3].lower()
    if not done:
        raise CannotRun("the simulation did not reach its end")
    unknown = []
    for phase in ("reset", "released"):
        for name in checked:
            value = seen.get((phase, name))
            if value is None:
                raise CannotRun(f"no sample of {name} in phase {phase}")
            if "x" in value or "z" in value:
                unknown.append((phase, name, value))
    return unknown


def main():
    parser = argparse.ArgumentParser(description="control outputs known after reset, from an all-X start")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports-from", type=Path, required=True, help="source that declares the top")
    parser.add_argument("--sim", required=True, help="simulator command, given the files and --top")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT", help="active-low reset port")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--data", action="append", default=None, metavar="PATTERN",
                        help="outputs that carry data and are not judged")
    parser.add_argument("--reset-ns", type=float, default=400.0)
    parser.add_argument("--run-ns", type=float, default=800.0)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("files", nargs="+", help="sources, models and -f lists")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    data = args.data if args.data is not None else DATA_OUTPUTS
    lines = [f"top {args.top}", f"sources {' '.join(args.files)}"]
    try:
        ports = read_ports(args.ports_from, args.top)
        clocks = {}
        for item in args.clock:
            name, period = item.split("=")
            clocks[name] = float(period)
        holds = dict(item.split("=") for item in args.hold)
        for name in list(clocks) + args.reset + list(holds):
            if name not in ports or ports[name][0] != "input":
                raise CannotRun(f"{name} is not an input of {args.top}")
        if not clocks or not args.reset:
            raise CannotRun("no clock or no reset named")
        checked = [name for name, (direction, _) in ports.items()
                   if direction == "output" and not any(fnmatch.fnmatch(name, p) for p in data)]
        if not checked:
            raise CannotRun("no control outputs to judge")
        harness = args.work / "xprop_tb.sv"
        write_harness(harness, args.top, ports, clocks, args.reset, holds, checked, args.reset_ns, args.run_ns)

        command = shlex.split(args.sim) + args.files + [str(harness), "--top", "xprop_tb"]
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
        unknown = judge(run.stdout, checked)
    except CannotRun as error:
        lines.append(f"ERROR {error}")
        args.report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines), file=sys.stderr)
        return 2

    lines.append(f"control outputs judged {len(checked)}, data outputs left out: {' '.join(data)}")
    lines.append(f"reset held {args.reset_ns} ns, sampled; released, sampled {args.run_ns} ns later")
    lines.append("")
    if unknown:
        lines.append(f"{'phase':<10}{'output':<28}value")
        for phase, name, value in unknown:
            lines.append(f"{phase:<10}{name:<28}{value}")
        lines.append("")
    verdict = "FAIL" if unknown else "PASS"
    lines.append(f"{verdict} unknown_control_outputs {len(unknown)}")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
