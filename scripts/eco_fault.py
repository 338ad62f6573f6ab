#!/usr/bin/env python3
import argparse
import re
import sys

BUFFERS = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx12f",
           "BUFx16f", "BUFx24"]
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")


def section(lines, name):
    first = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    last = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return first, last


def resize_clock_root(lines, clock):
    """Gives the buffer behind the clock port a drive two steps smaller."""
    first, last = section(lines, "NETS")
    for line in lines[first:last]:
        if f"( PIN {clock} )" in line:
            loads = [name for name, pin in re.findall(r"\( (\S+) (\S+) \)", line) if name != "PIN"]
            break
    else:
        sys.exit(f"no net on port {clock}")
    first, last = section(lines, "COMPONENTS")
    for index in range(first, last):
        match = COMPONENT.match(lines[index])
        if match and match[2] == loads[0]:
            size, vt = re.fullmatch(r"(BUFx\w+?)_ASAP7_75t_(\w+)", match[3]).groups()
            smaller = BUFFERS[max(BUFFERS.index(size) - 2, 0)] if size != BUFFERS[0] else BUFFERS[1]
            new_master = f"{smaller}_ASAP7_75t_{vt}"
            lines[index] = lines[index].replace(f" {match[3]} ", f" {new_master} ", 1)
            return f"{match[2]} resized from {match[3]} to {new_master}"
    sys.exit(f"{loads[0]} not found in COMPONENTS")


def move_cells(lines, percent):
    """Moves logic cells one site east, enough of them to make the given share of the basis."""
    first, last = section(lines, "COMPONENTS")
    basis = []
    for index in range(first, last):
        match = COMPONENT.match(lines[index])
        if match and not re.match(r"(FILLER|DECAP)", match[3]):
            basis.append((index, match))
    movable = [(index, match) for index, match in basis
               if match[4] == "PLACED" and not re.match(r"(BUF|INV|CKINV|ICG|TAPCELL|TIE|fakeregfile)", match[3])]
    wanted = int(len(basis) * percent / 100) + 1
    if wanted > len(movable):
        sys.exit(f"only {len(movable)} cells can move")
    step = len(movable) // wanted
    for index, match in movable[::step][:wanted]:
        lines[index] = f"{match[1]}{int(match[5]) + 54} {match[6]}{match[7]}"
    return f"{wanted} of {len(basis)} placed instances moved one site east"


def move_clock_wire(lines, clock):
    """Shifts the first routed point of the first leaf clock net by one M4 track."""
    first, last = section(lines, "NETS")
    inside = False
    for index in range(first, last):
        if lines[index].lstrip().startswith("- clknet_leaf"):
            inside = True
            name = lines[index].split()[1]
        if inside:
            match = re.search(r"ROUTED (\S+) \( (-?\d+) (-?\d+)", lines[index])
            if match:
                moved = str(int(match[3]) + 144)
                lines[index] = lines[index][:match.start(3)] + moved + lines[index][match.end(3):]
                return f"{name}: first point moved from y {match[3]} to {moved}"
    sys.exit("no routed leaf clock net")


def change_spares(lines):
    """Moves the first spare gate one site east and gives the first spare flop the next drive."""
    first, last = section(lines, "COMPONENTS")
    done = []
    for index in range(first, last):
        match = COMPONENT.match(lines[index])
        if not match or not match[2].startswith("spare_"):
            continue
        if not done and match[3].startswith("NAND2"):
            lines[index] = f"{match[1]}{int(match[5]) + 54} {match[6]}{match[7]}"
            done.append(f"{match[2]} moved one site east")
        elif len(done) == 1 and match[3].startswith("SDFHx1"):
            lines[index] = lines[index].replace(" SDFHx1_", " SDFHx2_", 1)
            done.append(f"{match[2]} resized to SDFHx2")
            return ", ".join(done)
    sys.exit("no spare NAND2 followed by a spare flop")


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["resize-clock", "move-cells", "move-clock-wire", "change-spares"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--percent", type=float, default=4.0)
arguments = parser.parse_args()

lines = open(arguments.source).read().split("\n")
if arguments.fault == "resize-clock":
    done = resize_clock_root(lines, arguments.clock)
elif arguments.fault == "move-clock-wire":
    done = move_clock_wire(lines, arguments.clock)
elif arguments.fault == "change-spares":
    done = change_spares(lines)
else:
    done = move_cells(lines, arguments.percent)
open(arguments.target, "w").write("\n".join(lines))
print(f"{arguments.target}: {done}")
