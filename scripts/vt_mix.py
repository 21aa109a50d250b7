#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("FILLER*", "TAPCELL*", "DECAP*")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign")


class CannotRun(Exception):
    pass


# NETLIST READERS
def read_def(path):
    text = path.read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"{path}: unparsed component '{statement[:80]}'")
        masters.append(words[2])
    if len(masters) != declared:
        raise CannotRun(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path):
    text = strip_comments(path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        name = match.group(1)
        body = match.group(2)
        header_end = body.find(";")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in DECLARATIONS:
                continue
            instance = re.match(r"^(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
            if not instance:
                raise CannotRun(f"{path}: module {name}: unparsed statement '{statement[:80]}'")
            instances.append(instance.group(1))
        modules[name] = instances
    if not modules:
        raise CannotRun(f"{path}: no module")
    return modules


def flatten(modules, top):
    masters = []
    pending = [top]
    while pending:
        module = pending.pop()
        for master in modules[module]:
            if master in modules:
                pending.append(master)
            else:
                masters.append(master)
    return masters


# COUNTING
def classify(masters, macro_patterns):
    flavours = Counter()
    physical = 0
    macros = 0
    unknown = Counter()
    for master in masters:
        kit = KIT_CELL.match(master)
        if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL):
            physical += 1
        elif kit:
            flavours[FLAVOURS[kit.group("flavour")]] += 1
        elif any(fnmatch.fnmatch(master, pattern) for pattern in macro_patterns):
            macros += 1
        else:
            unknown[master] += 1
    return flavours, physical, macros, unknown


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances")
    parser.add_argument("netlist", type=Path, help="Verilog netlist or DEF")
    parser.add_argument("--top", help="top module of a Verilog netlist (default: the last module)")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram*", "fakeregfile*"])
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"netlist {args.netlist}"]
    try:
        if not args.netlist.is_file():
            raise CannotRun(f"{args.netlist}: no such file")
        if args.netlist.suffix == ".def":
            masters = read_def(args.netlist)
        else:
            modules = read_verilog(args.netlist)
            top = args.top or list(modules)[-1]
            if top not in modules:
                raise CannotRun(f"{args.netlist}: no module {top}")
            masters = flatten(modules, top)
        flavours, physical, macros, unknown = classify(masters, args.macro)
        if unknown:
            names = ", ".join(sorted(unknown)[:5])
            raise CannotRun(f"{sum(unknown.values())} instances of masters that are neither kit cells nor macros: {names}")
        cells = sum(flavours.values())
        if cells == 0:
            raise CannotRun("no standard-cell instances")
    except CannotRun as error:
        lines.append(f"ERROR {error}")
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines), file=sys.stderr)
        return 2

    # Fill, tap and decap cells carry no logic, so they are left out of the share to avoid diluting it.
    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    lines.append("")
    lines.append(f"{'class':<10}{'instances':>10}{'share %':>10}")
    for flavour in ("RVT", "LVT", "SLVT"):
        lines.append(f"{flavour:<10}{flavours[flavour]:>10}{100.0 * flavours[flavour] / cells:>10.1f}")
    lines.append(f"{'cells':<10}{cells:>10}")
    lines.append(f"{'physical':<10}{physical:>10}")
    lines.append(f"{'macros':<10}{macros:>10}")
    lines.append("")
    lines.append(f"{verdict} slvt_share_pct {share:.1f} (limit {args.limit:.1f})")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
