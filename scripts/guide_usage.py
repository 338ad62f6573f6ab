#!/usr/bin/env python3
"""Global-route demand over track supply in each region of the floorplan, from a stage's route guides."""
import re
import sys
from collections import defaultdict

# Track pitch of each routing layer (um) and the share of its tracks that the supply straps take: M5 two
# 0.12 um straps a 5.4 um pitch, M6 two 0.288 um straps a 2.7 um pitch, M7 two 0.544 um straps a 5.4 um pitch.
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
STRAPS = {"M2": 0.0, "M3": 0.0, "M4": 0.0, "M5": 0.044, "M6": 0.213, "M7": 0.201}
DIRECTION = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
CONTROL_BAND = 14.0
PORT_COLUMN = 10.0
NOTIFICATION_COLUMN = 18.0
BANKS = 4


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = {}
    for name, x, y in re.findall(r"- (\S+) fakeregfile_128x64 \+ \w+ \( (-?\d+) (-?\d+) \)", text):
        macros[name] = (int(x) / units, int(y) / units)
    if len(macros) != 18:
        sys.exit(f"{path}: {len(macros)} macros, not 18")
    return units, die, macros


def regions(die, macros):
    width, height = die[2], die[3]
    stripe = (height - CONTROL_BAND) / BANKS
    found = [("control", 0, 0, width, CONTROL_BAND),
             ("ports", 0, CONTROL_BAND, PORT_COLUMN, height),
             ("notification", width - NOTIFICATION_COLUMN, CONTROL_BAND, width, height)]
    for bank in range(BANKS):
        y0 = CONTROL_BAND + bank * stripe
        tag0 = [x for name, (x, y) in macros.items() if f"bank_{bank}" in name and "tag0" in name]
        if len(tag0) != 1:
            sys.exit(f"bank {bank} has {len(tag0)} tag0 macros")
        found.append((f"coalesce_{bank}", PORT_COLUMN, y0, tag0[0], y0 + stripe))
        found.append((f"macros_{bank}", tag0[0], y0, width - NOTIFICATION_COLUMN, y0 + stripe))
    return found


def main():
    guides, def_path = sys.argv[1], sys.argv[2]
    units, die, macros = read_def(def_path)
    demand = defaultdict(int)
    cell = None
    for line in open(guides):
        fields = line.split()
        if len(fields) != 5 or fields[4] not in PITCH:
            continue
        x0, y0, x1, y1 = map(int, fields[:4])
        if cell is None:
            cell = min(x1 - x0, y1 - y0)
        for i in range(x0 // cell, x1 // cell):
            for j in range(y0 // cell, y1 // cell):
                demand[(fields[4], i, j)] += 1
    if cell is None:
        sys.exit(f"{guides}: no guide on {', '.join(PITCH)}")
    size = cell / units
    supply = {layer: size / pitch * (1 - STRAPS[layer]) for layer, pitch in PITCH.items()}
    print(f"gcell {size:.2f} um; demand over tracks left by the supply straps, horizontal (M2, M4, M6) "
          f"and vertical (M3, M5, M7)")
    print(f"{'region':13s} {'H mean':>7s} {'H p95':>7s} {'V mean':>7s} {'V p95':>7s} {'worst layer':>16s}")
    for name, x0, y0, x1, y1 in regions(die, macros):
        cells = [(i, j) for i in range(int(x0 / size), int(x1 / size)) for j in range(int(y0 / size), int(y1 / size))]
        shares = {"H": [], "V": []}
        worst = ("", 0.0)
        for direction in ("H", "V"):
            layers = [layer for layer in PITCH if DIRECTION[layer] == direction]
            for i, j in cells:
                used = sum(demand.get((layer, i, j), 0) for layer in layers)
                shares[direction].append(used / sum(supply[layer] for layer in layers))
        for layer in PITCH:
            mean = sum(demand.get((layer, i, j), 0) for i, j in cells) / len(cells) / supply[layer]
            if mean > worst[1]:
                worst = (layer, mean)
        row = [name]
        for direction in ("H", "V"):
            values = sorted(shares[direction])
            row += [100 * sum(values) / len(values), 100 * values[int(0.95 * (len(values) - 1))]]
        print(f"{row[0]:13s} {row[1]:6.1f}% {row[2]:6.1f}% {row[3]:6.1f}% {row[4]:6.1f}% "
              f"{worst[0]:>8s} {100 * worst[1]:5.1f}%")


main()
