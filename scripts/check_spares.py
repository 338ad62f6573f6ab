#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;")
OUTPUTS = {"Y", "QN", "L", "H"}
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}


def read_plan(path):
    plan = {}
    for line in open(path):
        name, master, x, y, orient = line.split("\t")
        plan[name] = (master, int(x), int(y), DEF_ORIENT[orient.strip()])
    if not plan:
        sys.exit(f"FAIL  spares: {path} lists no spare cell")
    return plan


def read_def(path):
    """Spare instances with master, place and status, and the nets on their pins."""
    placed, pins = {}, defaultdict(dict)
    part = None
    statement = ""
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                part = "components"
                continue
            if line.startswith("NETS "):
                part = "nets"
                continue
            if line.startswith("END "):
                part = None
                continue
            if part == "components" and "spare_" in line:
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"FAIL  spares: cannot read the component line {line.strip()[:80]}")
                name, master, status, x, y, orient = match.groups()
                placed[name] = (master, int(x), int(y), orient, status)
            elif part == "nets":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                head = statement.split("+", 1)[0]
                statement_net = head.split()[1] if head.split()[:1] == ["-"] else None
                if statement_net and "spare_" in head:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if instance.startswith("spare_"):
                            pins[instance][pin] = statement_net
                statement = ""
    if part is not None:
        sys.exit(f"FAIL  spares: {path} ends inside its {part}")
    return placed, pins


parser = argparse.ArgumentParser()
parser.add_argument("plan", help="the spare list that the placement stage writes")
parser.add_argument("layout", help="the final DEF")
parser.add_argument("--unused", action="store_true", help="every spare must still be unused")
arguments = parser.parse_args()

plan = read_plan(arguments.plan)
placed, pins = read_def(arguments.layout)
faults = []
for name, (master, x, y, orient) in sorted(plan.items()):
    if name not in placed:
        faults.append(f"{name} is missing")
        continue
    now_master, now_x, now_y, now_orient, status = placed[name]
    if now_master != master:
        faults.append(f"{name} is {now_master}, planned {master}")
    if (now_x, now_y, now_orient) != (x, y, orient):
        faults.append(f"{name} is at {now_x / 1000:g} {now_y / 1000:g} {now_orient}, planned {x / 1000:g} {y / 1000:g} {orient}")
    if status != "FIXED":
        faults.append(f"{name} is {status}, not FIXED")
for name in sorted(placed.keys() - plan.keys()):
    faults.append(f"{name} is not in the plan")

used = set()
for name, (master, *_) in plan.items():
    connected = pins.get(name, {})
    for pin, net in connected.items():
        if master.startswith("SDF"):
            tied = pin != "D" or re.fullmatch(r"spare_\w+_low\d+", net)
        else:
            tied = pin not in OUTPUTS and re.fullmatch(r"spare_\w+_low\d+", net) or pin in OUTPUTS and master.startswith("TIELO")
        if not tied:
            used.add(name)
if arguments.unused:
    faults += [f"{name} is in use" for name in sorted(used)]

for fault in faults[:20]:
    print(f"FAIL  spares: {fault}")
if faults:
    print(f"FAIL  spares: {len(faults)} faults in {len(plan)} spare cells")
    sys.exit(1)
print(f"pass  spares: {len(plan)} spare cells of the plan, each of its type, at its place and fixed; {len(used)} in use")
