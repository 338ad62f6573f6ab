#!/usr/bin/env python3
"""Writes a copy of a placed DEF with bank 0's first count macro moved 1.5 um west, into its loop channel."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"^(\s*- u_bank_0\S*count0\S* fakeregfile_128x64 \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \))", re.M)
text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) - round(1.5 * units)}{match.group(3)}",
                           text, count=1)
if count != 1:
    sys.exit(f"{source}: no count macro in bank 0")
open(target, "w").write(text)
print(f"{target}: bank 0's count macro moved 1.5 um west")
