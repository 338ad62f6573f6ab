#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one fault that the scan or reset simulation must catch.

swap-scan    scan_in[2] and scan_in[5] trade places, so two chains are fed from each other's input
open-scan    the scan input of one flop inside a chain is left open
reorder-scan two flops of the chain from scan_in[3] trade places, so that the chain keeps its length
hold-ready   the flop behind req0_ready keeps its own value instead of taking its reset"""
import argparse
import re

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def swap_scan(text):
    head, body = text.split(";", 1)
    body = re.sub(r"scan_in\[([25])\]", lambda bit: f"scan_in[{7 - int(bit.group(1))}]", body)
    return head + ";" + body, "scan_in[2] and scan_in[5] swapped"


def open_scan(text):
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        if match.group(2).startswith("SDF") and not pins.get("SI", "").startswith("scan_in"):
            block = re.sub(r"\.SI\([^()]*\)", ".SI()", match.group(0))
            return text[:match.start()] + block + text[match.end():], f"{match.group(3)}/SI left open"
    raise SystemExit("no scan flop inside a chain")


def driven_nets(text):
    result = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        for output in ("Y", "QN"):
            if output in pins:
                result[pins[output]] = (match, pins)
    return result


def reorder_scan(text):
    driven = driven_nets(text)

    def source(net):
        while net in driven and not driven[net][0].group(2).startswith("SDF"):
            master = driven[net][0].group(2)
            if not re.match(r"(BUF|HB|INV)", master):
                raise SystemExit(f"the scan path at {net} runs through {master}")
            net = driven[net][1]["A"]
        return driven[net][0].group(3) if net in driven else net

    fed = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        if match.group(2).startswith("SDF"):
            fed[source(pins["SI"])] = (match, pins)
    chain = []
    node = "scan_in[3]"
    while node in fed and len(chain) <= len(fed):
        chain.append(fed[node])
        node = fed[node][0].group(3)
    if len(chain) < 22:
        raise SystemExit(f"the chain from scan_in[3] holds {len(chain)} flops, too few to reorder")

    # Flops 10 and 20 trade their scan inputs, and so do the flops behind them.
    inputs = {}
    for first, second in ((10, 20), (11, 21)):
        inputs[first] = chain[second][1]["SI"]
        inputs[second] = chain[first][1]["SI"]
    for position in sorted(inputs, key=lambda position: -chain[position][0].start()):
        match = chain[position][0]
        net = inputs[position] + " " if inputs[position].startswith("\\") else inputs[position]
        block = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", match.group(0))
        text = text[:match.start()] + block + text[match.end():]
    return text, f"{chain[10][0].group(3)} and {chain[20][0].group(3)} trade places in the chain from scan_in[3]"


def hold_ready(text):
    drivers = driven_nets(text)
    net = "req0_ready"
    while net in drivers and not drivers[net][0].group(2).startswith("SDF"):
        master = drivers[net][0].group(2)
        if not re.match(r"(BUF|HB|INV)", master):
            raise SystemExit(f"req0_ready is driven through {master}, not a flop")
        net = drivers[net][1]["A"]
    if net not in drivers:
        raise SystemExit("no flop drives req0_ready")
    match, pins = drivers[net]
    block = re.sub(r"\.D\([^()]*\)", f".D({pins['QN']})", match.group(0))
    return text[:match.start()] + block + text[match.end():], f"{match.group(3)} holds its own value"


FAULTS = {"swap-scan": swap_scan, "open-scan": open_scan, "reorder-scan": reorder_scan, "hold-ready": hold_ready}

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("fault", choices=FAULTS)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
text, change = FAULTS[arguments.fault](open(arguments.source).read())
open(arguments.target, "w").write(text)
print(f"{arguments.target}: {change}")
