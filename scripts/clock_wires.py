#!/usr/bin/env python3
"""Compares the routing of every clock net of two DEF files."""
import sys


def clock_nets(path):
    nets = {}
    inside = False
    name = None
    text = []
    try:
        handle = open(path)
    except OSError as error:
        print(f"FAIL  clock wires: {error}")
        sys.exit(1)
    for line in handle:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            text = [stripped]
        elif name is not None:
            text.append(stripped)
        if name is not None and stripped.endswith(";"):
            if "+ USE CLOCK" in " ".join(text):
                nets[name] = "\n".join(text)
            name = None
    if not inside:
        print(f"FAIL  clock wires: {path} has no NETS section")
        sys.exit(1)
    return nets


base_path, revision_path = sys.argv[1:3]
base = clock_nets(base_path)
revision = clock_nets(revision_path)
if not base:
    print(f"FAIL  clock wires: {base_path} has no clock net")
    sys.exit(1)
missing = sorted(set(base) - set(revision))
added = sorted(set(revision) - set(base))
changed = sorted(name for name in set(base) & set(revision) if base[name] != revision[name])
for name in missing[:5]:
    print(f"  missing: {name}")
for name in added[:5]:
    print(f"  added: {name}")
for name in changed[:5]:
    print(f"  wiring changed: {name}")
detail = f"{len(base)} clock nets of the base, {len(missing)} missing, {len(added)} added, {len(changed)} rerouted"
if missing or added or changed:
    print(f"FAIL  clock wires: {detail}")
    sys.exit(1)
print(f"pass  clock wires: {detail}")
