#!/usr/bin/env python3
"""Writes a copy of a placed DEF with the first tag macro turned pins-west, a fault the floorplan check must catch."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"^(\s*- \S*tag0\S* fakeregfile_128x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) FN ;", re.M)
text, count = pattern.subn(r"\1 N ;", text, count=1)
if count != 1:
    sys.exit(f"{source}: no tag macro facing east")
open(target, "w").write(text)
print(f"{target}: one tag macro turned to face west")
