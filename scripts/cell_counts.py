#!/usr/bin/env python3
"""Cell counts of a flat gate netlist, in total and by the unit that each instance name begins with.

Repeated units (u_bank_0 to u_bank_3) are counted together."""
import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"}


def classify(master):
    if master.startswith(("BUF", "HB", "TIE")):
        return "buffer"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeregfile"):
        return "macro"
    return "logic"


def unit_of(name):
    """The unit of a cell: its top-level instance, and inside a bank the bank's own unit; wrappers count with
    their parent."""
    parts = re.split(r"[./]", name.lstrip("\\"))[:-1]
    units = []
    for part in parts[:2]:
        if not part.startswith("u_") or re.match(r"u_(gate|tag|count|queue)", part):
            break
        units.append(re.sub(r"_\d+$", "_*", part))
        if not part.startswith("u_bank"):
            break
    return ".".join(units) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--units", action="store_true", help="also count by unit")
    args = parser.parse_args()
    text = open(args.netlist).read()
    totals = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    slvt = 0
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        kind = classify(master)
        totals[kind] += 1
        units[unit_of(name)][kind] += 1
        if master.endswith("_SL"):
            slvt += 1
    cells = sum(totals[k] for k in ("logic", "flop", "gate"))
    print(f"cells {cells} (buffers and ties aside), buffers and ties {totals['buffer']}, "
          f"flops {totals['flop']}, clock gates {totals['gate']}, macros {totals['macro']}, "
          f"SLVT {100.0 * slvt / max(1, cells + totals['buffer']):.1f}%")
    if args.units:
        print(f"{'unit':24} {'cells':>7} {'flops':>7} {'gates':>6} {'buffers':>8}")
        for unit in sorted(units):
            counts = units[unit]
            print(f"{unit:24} {counts['logic'] + counts['flop'] + counts['gate']:7} {counts['flop']:7} "
                  f"{counts['gate']:6} {counts['buffer']:8}")


if __name__ == "__main__":
    main()
