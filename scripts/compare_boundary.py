#!/usr/bin/env python3
import argparse
import sys

SIDES = ("setup", "hold")
PRINTED_LINES = 60


class CannotCompare(Exception):
    pass


def read_table(path):
    """{port: (direction, {side: slack or None})} from a boundary slack report."""
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotCompare(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise CannotCompare(f"{path}:{number}: unparsed line '{line}'")
        port, direction, *values = words
        if port in ports:
            raise CannotCompare(f"{path}:{number}: {port} listed twice")
        if direction == "clock":
            if values != ["-", "-"]:
                raise CannotCompare(f"{path}:{number}: clock port {port} with slacks")
            ports[port] = (direction, None)
            continue
        if direction not in ("input", "output", "inout"):
            raise CannotCompare(f"{path}:{number}: unknown direction '{direction}'")
        slacks = {}
        for side, value in zip(SIDES, values):
            if value == "none":
                slacks[side] = None
                continue
            try:
                slacks[side] = float(value)
            except ValueError:
                raise CannotCompare(f"{path}:{number}: unparsed slack '{value}'")
        ports[port] = (direction, slacks)
    if not ports:
        raise CannotCompare(f"{path}: no ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("flat")
    parser.add_argument("--limit", type=float, default=5.0, help="ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--names", nargs=2, default=("model", "flat"), metavar=("FIRST", "SECOND"),
                        help="what the two tables are, in the report (the first is the side that must not be "
                             "optimistic)")
    args = parser.parse_args()
    first, second = args.names

    try:
        model = read_table(args.model)
        flat = read_table(args.flat)
        missing = sorted(set(flat) - set(model))
        extra = sorted(set(model) - set(flat))
        if missing or extra:
            raise CannotCompare(f"ports only in the {second}: {' '.join(missing) or 'none'}; "
                                f"only in the {first}: {' '.join(extra) or 'none'}")
        differences = []
        one_sided = []
        clocks = []
        for port in sorted(flat):
            flat_direction, flat_slacks = flat[port]
            model_direction, model_slacks = model[port]
            if flat_direction != model_direction:
                raise CannotCompare(f"{port} is {flat_direction} in the {second}, {model_direction} in the {first}")
            if flat_direction == "clock":
                clocks.append(port)
                continue
            for side in SIDES:
                ours, theirs = model_slacks[side], flat_slacks[side]
                if ours is None and theirs is None:
                    continue
                if ours is None or theirs is None:
                    one_sided.append((port, side, ours, theirs))
                    continue
                differences.append((ours - theirs, port, side, ours, theirs))
        if not differences:
            raise CannotCompare("no port is timed on either side")
    except CannotCompare as error:
        print(f"compare_boundary: {error}", file=sys.stderr)
        with open(args.report, "w") as report:
            report.write(f"FAIL comparison not made: {error}\n")
        return 1

    def slack(value):
        return "none" if value is None else f"{value:.2f}"

    over = sorted((item for item in differences if abs(item[0]) > args.limit), key=lambda item: -abs(item[0]))
    timed = {item[1] for item in differences} | {item[0] for item in one_sided}
    untimed = len(flat) - len(clocks) - len(timed)
    worst = max(differences, key=lambda item: abs(item[0]))
    lines = [
        f"ports {len(flat)}: {len(timed)} timed, {untimed} untimed on both sides, "
        f"{len(clocks)} clock ports not compared ({' '.join(clocks)})",
        f"slacks compared {len(differences)}, timed on one side only {len(one_sided)}",
        f"largest difference {worst[0]:+.2f} ps at {worst[1]} {worst[2]} ({first} {worst[3]:.2f}, {second} {worst[4]:.2f})",
    ]
    for side in SIDES:
        values = [item[0] for item in differences if item[2] == side]
        if values:
            lines.append(f"{side}: {len(values)} ports, {first} minus {second} from {min(values):+.2f} to {max(values):+.2f} ps")
    optimistic = [item for item in over if item[0] > 0]
    lines += [f"ports over {args.limit:g} ps: {len(over)}, {len(optimistic)} of them with the {first} optimistic", ""]
    if over or one_sided:
        lines.append(f"{'port':32} {'side':6} {first[:10]:>10} {second[:10]:>10} {'difference':>11}  {first} is")
    for difference, port, side, ours, theirs in over:
        sense = "optimistic" if difference > 0 else "pessimistic"
        lines.append(f"{port:32} {side:6} {ours:10.2f} {theirs:10.2f} {difference:+11.2f}  {sense}")
    for port, side, ours, theirs in one_sided:
        lines.append(f"{port:32} {side:6} {slack(ours):>10} {slack(theirs):>10} {'':>11}  timed on one side")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:PRINTED_LINES]))
    if len(lines) > PRINTED_LINES:
        print(f"... {len(lines) - PRINTED_LINES} more lines in {args.report}")
    if one_sided:
        print(f"compare_boundary: {len(one_sided)} slacks are timed on one side only", file=sys.stderr)
    if optimistic:
        print(f"compare_boundary: the {first} is more than {args.limit:g} ps optimistic at {len(optimistic)} ports",
              file=sys.stderr)
    return 1 if one_sided or optimistic else 0


if __name__ == "__main__":
    sys.exit(main())
