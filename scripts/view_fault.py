#!/usr/bin/env python3
"""Writes a copy of a hand-off view with one fault that the view checks must catch.

swap-pins    the first two pins of the west edge trade places in a pin map
late-output  the late clock-to-output of ntf_valid grows by 5 ps in a Liberty view"""
import argparse
import re


def swap_pins(text):
    lines = text.splitlines(keepends=True)
    west = [number for number, line in enumerate(lines) if line.split("\t")[2:3] == ["west"]]
    if len(west) < 2:
        raise SystemExit("fewer than two pins on the west edge")
    first, second = (lines[number].split("\t") for number in west[:2])
    first[:2], second[:2] = second[:2], first[:2]
    lines[west[0]], lines[west[1]] = "\t".join(first), "\t".join(second)
    return "".join(lines), f"{second[0]} and {first[0]} swapped on the west edge"


def late_output(text):
    pin = re.search(r'^(\s*)pin\("ntf_valid"\) \{\n.*?^\1\}', text, re.M | re.S)
    if not pin:
        raise SystemExit("no pin ntf_valid")
    groups = list(re.finditer(r"timing\(\) \{.*?\n      \}\n", pin.group(0), re.S))
    late = [group for group in groups if "sdf_cond" not in group.group(0)]
    if not late:
        raise SystemExit("ntf_valid has no late timing group")
    group = late[0].group(0)

    def shift(table):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 5:.2f}", table.group(2))
        return table.group(1) + values + table.group(3)

    changed = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", shift, group, flags=re.S)
    start = pin.start() + late[0].start()
    return text[:start] + changed + text[start + len(group):], "ntf_valid clock-to-output 5 ps later"


FAULTS = {"swap-pins": swap_pins, "late-output": late_output}

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("fault", choices=FAULTS)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
text, change = FAULTS[arguments.fault](open(arguments.source).read())
open(arguments.target, "w").write(text)
print(f"{arguments.target}: {change}")
