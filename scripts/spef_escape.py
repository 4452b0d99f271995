#!/usr/bin/env python3
"""Copy a SPEF for a timer that reads the netlist from Verilog.

OpenROAD writes the flattened names of a layout database with '/' inside them and declares '|' as the
hierarchy divider. Read from Verilog, those names are escaped identifiers, which the timer stores with
each '/' escaped. The copy declares '/' as the divider and escapes every '/' in the names, so that the
names match; a SPEF that already uses '/' is copied unchanged."""
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spef_escape.py IN.spef OUT.spef")
source, target = sys.argv[1:]

with open(source) as file:
    text = file.read()
match = re.search(r"^\*DIVIDER (\S)\s*$", text, re.M)
if not match:
    sys.exit(f"spef_escape: {source} declares no *DIVIDER")
names = text.find("\n*NAME_MAP")
if names < 0:
    names = text.find("\n*PORTS")
if names < 0:
    names = text.find("\n*D_NET")
if names < 0:
    sys.exit(f"spef_escape: {source} has no name map, ports or nets")
if match.group(1) != "/":
    head = text[:names].replace(match.group(0), "*DIVIDER /", 1)
    body = re.sub(r"(?<!\\)/", r"\\/", text[names:])
    text = head + body
# Written under a name of its own and renamed, so that checks running side by side never read a
# copy that another one is still writing.
partial = f"{target}.{os.getpid()}"
with open(partial, "w") as file:
    file.write(text)
os.replace(partial, target)
print(f"spef_escape: {source} (divider {match.group(1)}) -> {target}")
