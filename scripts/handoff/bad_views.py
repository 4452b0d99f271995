#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: bad_views.py LEF BAD_LEF LIBERTY BAD_LIBERTY")
lef_in, lef_out, lib_in, lib_out = sys.argv[1:]
pin = "det_valid[0]"

# PIN MOVED 2 UM NORTH
with open(lef_in) as file:
    lef = file.read()
start = lef.find(f"  PIN {pin}\n")
end = lef.find(f"  END {pin}\n", start)
if start < 0 or end < 0:
    sys.exit(f"bad_views: {lef_in} has no pin {pin}")


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT  {x1:g} {y1 + 2.0:g} {x2:g} {y2 + 2.0:g} ;"


block, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", move, lef[start:end])
if count == 0:
    sys.exit(f"bad_views: pin {pin} has no rectangle")
with open(lef_out, "w") as file:
    file.write(lef[:start] + block + lef[end:])

# CLOCK-TO-OUTPUT ARC 10 % SLOWER
with open(lib_in) as file:
    lib = file.read()
start = lib.find(f'pin("{pin}")')
rise = lib.find("cell_rise(", start)
values = re.compile(r'values\("([^"]*)"\)').search(lib, rise)
if start < 0 or rise < 0 or not values:
    sys.exit(f"bad_views: {lib_in} has no cell_rise table on {pin}")
scaled = ",".join(f"{float(value) * 1.10:.5f}" for value in values.group(1).split(","))
with open(lib_out, "w") as file:
    file.write(lib[: values.start(1)] + scaled + lib[values.end(1) :])
print(f"bad_views: {pin} moved 2 um in {lef_out}, its cell_rise scaled by 1.10 in {lib_out}")
