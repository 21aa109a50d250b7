#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def timescale_ns(header):
    match = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", header)
    if not match:
        raise ValueError("no $timescale in the dump's header")
    return int(match.group(1)) * UNITS[match.group(2)]


def figures(log):
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = float(words[2])
    return found


# A bound is a time in ns or the name of a FIGURE line of the run's log. In a list, the first figure printed or
# the first time given wins.
def bound(text, found):
    for name in text.split(","):
        if name in found:
            return found[name], name
        try:
            return float(name), "given"
        except ValueError:
            continue
    raise KeyError(f"the run's log prints none of {text}")


def main():
    parser = argparse.ArgumentParser(description="cut a time window out of a VCD dump")
    parser.add_argument("dump", type=Path)
    parser.add_argument("begin", help="ns, or FIGURE names")
    parser.add_argument("end", help="ns, or FIGURE names")
    parser.add_argument("output", type=Path)
    parser.add_argument("--log", type=Path, help="the run's log, for FIGURE lines")
    args = parser.parse_args()
    try:
        found = figures(args.log) if args.log else {}
        args.begin_ns, begin_name = bound(args.begin, found)
        args.end_ns, end_name = bound(args.end, found)
    except (KeyError, OSError) as error:
        print(f"vcd_window: {error}", file=sys.stderr)
        return 2
    if args.end_ns <= args.begin_ns:
        print(f"vcd_window: empty window {args.begin_ns} to {args.end_ns} ns", file=sys.stderr)
        return 2
    print(f"window {args.begin_ns} ns ({begin_name}) to {args.end_ns} ns ({end_name})")

    with args.dump.open() as source, args.output.open("w") as target:
        header = []
        for line in source:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            print(f"vcd_window: {args.dump} has no $enddefinitions", file=sys.stderr)
            return 2
        header_text = "".join(header)
        step = timescale_ns(header_text)
        begin = round(args.begin_ns / step)
        end = round(args.end_ns / step)
        target.write(header_text)

        # Values before the window are kept, so that the window opens with every signal's state.
        values = {}
        now = 0
        opened = False
        last = None
        for line in source:
            text = line.strip()
            if not text or text.startswith("$"):
                continue
            if text[0] == "#":
                now = int(text[1:])
                last = now
                if now >= end:
                    break
                if not opened and now > begin:
                    target.write(f"#{begin}\n$dumpvars\n")
                    target.writelines(values.values())
                    target.write("$end\n")
                    opened = True
                if opened:
                    target.write(line)
                continue
            if text[0] in "bBrR":
                identifier = text.split()[1]
            elif text[0] in "01xzXZ":
                identifier = text[1:]
            else:
                print(f"vcd_window: unparsed line '{text[:60]}'", file=sys.stderr)
                return 2
            if opened:
                target.write(line)
            else:
                values[identifier] = text + "\n"
        if last is None or last < end:
            print(f"vcd_window: the dump ends at {last} before the window's end {end}", file=sys.stderr)
            return 2
        if not opened:
            target.write(f"#{begin}\n$dumpvars\n")
            target.writelines(values.values())
            target.write("$end\n")
        target.write(f"#{end}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
