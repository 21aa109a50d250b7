import collections
import re
import sys

KINDS = [
    ("macros", re.compile(r"^fake(ram|regfile)_")),
    ("flops", re.compile(r"^(S?DFF|SDF|DFF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|HB[0-9])")),
    ("ties", re.compile(r"^TIE")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
]
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def count(path):
    masters = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in NOT_CELLS:
                masters[match.group(1)] += 1
    if not masters:
        raise SystemExit(f"cell_counts: no cells found in {path}")
    kinds = collections.Counter()
    flavours = collections.Counter()
    for master, number in masters.items():
        kind = next((name for name, pattern in KINDS if pattern.match(master)), "logic")
        kinds[kind] += number
        flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if flavour:
            flavours[flavour.group(1)] += number
    return kinds, flavours


def main():
    kinds, flavours = count(sys.argv[1])
    total = sum(kinds.values())
    print(f"{'cells':24s}{total:8d}")
    for kind in ["logic", "flops", "buffers and inverters", "clock gates", "ties", "macros", "physical"]:
        print(f"{kind:24s}{kinds[kind]:8d}")
    cells = sum(flavours.values())
    for flavour in sorted(flavours):
        print(f"{'threshold ' + flavour:24s}{flavours[flavour]:8d}{100.0 * flavours[flavour] / cells:7.1f} %")


if __name__ == "__main__":
    main()
