#!/usr/bin/env python3
"""Run unit benches against hand-made mutants of the RTL, each of which a bench must catch.

Each mutant copies one RTL file with one edit, runs its unit bench on the copy in place of the original,
and is caught only if the bench exits non-zero. The script fails if the unmutated bench does not pass, if
an edit's text is not found exactly once, if a run times out, or if any mutant survives.

The mutants are the RTL forms of survivors of the sign-off command's mutation sample that the top-level
testbench cannot see at the block's ports.
"""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

MUTANTS = [
    {
        "name": "ap_bank_read_space",
        "bench": "ap_bank",
        "file": "rtl/ap_bank.sv",
        "reason": "type bit 1 stuck at 1 in the queue space test, so a read waits for 9 free entries",
        "old": "assign packet_flits = 8'(body_flits(packet_type)) + 8'd1;",
        "new": "assign packet_flits = 8'(body_flits(packet_type | 4'b0010)) + 8'd1;",
    },
    {
        "name": "ap_bank_select_not_valid",
        "bench": "ap_bank",
        "file": "rtl/ap_bank.sv",
        "reason": "the AP select register loaded when no access is valid",
        "old": "          if (acc_valid) begin\n            req_ap <= acc_ap;\n",
        "new": "          if (!acc_valid) begin\n            req_ap <= acc_ap;\n          end\n"
               "          if (acc_valid) begin\n",
    },
    {
        "name": "crossbar_reservation_kept",
        "bench": "crossbar",
        "file": "rtl/crossbar.sv",
        "reason": "a reservation outlives a holder that no longer waits and an output that is no longer live",
        "old": "res_valid[o][c] <= live[o] & |(res_port[o][c] & waiting_port) & ~|granted_port;",
        "new": "res_valid[o][c] <= ~|granted_port;",
    },
]


def run_bench(sim, file_list, bench, log, timeout):
    command = shlex.split(sim) + ["-f", str(file_list), "--top", f"{bench}_tb", "--seed", "1"]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sim", required=True, help="simulator command that takes -f, --top and --seed")
    parser.add_argument("--out", required=True, type=Path, help="build folder for the mutated copies")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = 0

    for bench in sorted({mutant["bench"] for mutant in MUTANTS}):
        file_list = Path("tests/unit") / f"{bench}.f"
        code = run_bench(args.sim, file_list, bench, args.out / f"{bench}.log", args.timeout)
        if code != 0:
            print(f"FAIL {bench}: the unmutated bench {'timed out' if code is None else f'exited {code}'}")
            failures += 1

    for mutant in MUTANTS:
        source = Path(mutant["file"]).read_text()
        count = source.count(mutant["old"])
        if count != 1:
            print(f"FAIL {mutant['name']}: its edit matches {count} times in {mutant['file']}")
            failures += 1
            continue
        folder = args.out / mutant["name"]
        folder.mkdir(exist_ok=True)
        copy = folder / Path(mutant["file"]).name
        copy.write_text(source.replace(mutant["old"], mutant["new"]))
        entries = Path("tests/unit", f"{mutant['bench']}.f").read_text().split()
        if entries.count(mutant["file"]) != 1:
            print(f"FAIL {mutant['name']}: {mutant['file']} is not in the bench's file list once")
            failures += 1
            continue
        file_list = folder / "files.f"
        file_list.write_text("\n".join(str(copy) if entry == mutant["file"] else entry
                                       for entry in entries) + "\n")
        code = run_bench(args.sim, file_list, mutant["bench"], folder / "sim.log", args.timeout)
        if code is None:
            print(f"FAIL {mutant['name']}: the bench timed out")
            failures += 1
        elif code == 0:
            print(f"FAIL {mutant['name']}: survived ({mutant['reason']})")
            failures += 1
        else:
            print(f"CAUGHT {mutant['name']}: {mutant['reason']}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
