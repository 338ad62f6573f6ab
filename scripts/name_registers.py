#!/usr/bin/env python3
"""Copies a netlist with the spare flops that a metal change put to use named after the RTL registers that
they stand for, by which an equivalence search pairs registers. A name changes no logic."""
import re
import sys

source, names, target = sys.argv[1:4]
text = open(source).read()
for line in open(names):
    instance, register = line.split()
    text, count = re.subn(rf"(\s){re.escape(instance)}(\s*\()", rf"\1\\{register}$_DFF_P_ \2", text)
    if count != 1:
        sys.exit(f"{source}: {instance} appears {count} times as an instance")
open(target, "w").write(text)
