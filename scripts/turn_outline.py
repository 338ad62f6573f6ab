#!/usr/bin/env python3
"""Writes a copy of a DEF with its die turned on its side, long side east-west, which the outline check must refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
text, count = pattern.subn(lambda die: f"DIEAREA ( {die[2]} {die[1]} ) ( {die[4]} {die[3]} ) ;", text, count=1)
if count != 1:
    sys.exit(f"{source}: no rectangular DIEAREA")
open(target, "w").write(text)
print(f"{target}: die turned on its side")
