#!/usr/bin/env python3
import argparse
import re
import sys

NAME = re.compile(r"[^\s\\\"]+")


def fail(message):
    sys.exit(f"scan order: {message}")


def read_order(path):
    flops = []
    seen = set()
    chains = {}
    with open(path) as order:
        for number, line in enumerate(order, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or not NAME.fullmatch(fields[2]):
                fail(f"{path}:{number}: expected 'chain position flop', found '{line.strip()}'")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            if name in seen:
                fail(f"{path}:{number}: {name} is listed twice")
            expected = chains.get(chain, 0)
            if position != expected:
                fail(f"{path}:{number}: chain {chain} goes on at position {position}, expected {expected}")
            seen.add(name)
            chains[chain] = position + 1
            flops.append((chain, position, name))
    if not flops:
        fail(f"{path} lists no flops")
    return flops


def array(kind, name, values):
    rows = [", ".join(values[start:start + 16]) for start in range(0, len(values), 16)]
    body = ",\n    ".join(rows)
    return f"localparam {kind} {name}[ORDER_FLOPS] = '{{\n    {body}\n}};\n"


parser = argparse.ArgumentParser(description="Writes a scan chain order file as a testbench include.")
parser.add_argument("order")
parser.add_argument("include")
arguments = parser.parse_args()

try:
    flops = read_order(arguments.order)
except OSError as error:
    fail(f"{arguments.order}: {error.strerror}")
with open(arguments.include, "w") as include:
    include.write(f"localparam int ORDER_FLOPS = {len(flops)};\n")
    include.write(array("int", "ORDER_CHAIN", [str(chain) for chain, _, _ in flops]))
    include.write(array("int", "ORDER_POSITION", [str(position) for _, position, _ in flops]))
    include.write(array("string", "ORDER_NAME", [f'"{name}"' for _, _, name in flops]))
    include.write("wire [ORDER_FLOPS-1:0] order_qn;\n")
    for index, (_, _, name) in enumerate(flops):
        include.write(f"assign order_qn[{index}] = dut.\\{name} .QN;\n")
print(f"{arguments.include}: {len(flops)} flops in {len({chain for chain, _, _ in flops})} chains")
