#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

SCALE = 1.25         # virus power to the power that the budget allows for
TOTAL_LIMIT_PCT = 2.0

parser = argparse.ArgumentParser(description="Static IR drop per rail over both levels, from the sign-off runs.")
parser.add_argument("--partition", default="build/signoff_run/track_group", help="sign-off output folder of track_group")
parser.add_argument("--top", default="build/signoff_run/asfe", help="sign-off output folder of asfe")
parser.add_argument("--top-name", default="asfe", help="name of the top's sign-off run, asfe_eco1 for revision 2")
parser.add_argument("--partition-share", type=float, default=0.4, help="partition share of the budget at the virus power, in %%")
parser.add_argument("--top-share", type=float, default=1.2, help="top share of the budget at the virus power, in %%")
parser.add_argument("--supply", type=float, default=1.2, help="supply of the power corner, in V")
arguments = parser.parse_args()

# The item text is "0.3125 % (at most 0.4), 3.75 mV at INSTANCE (X, Y)".
NUMBER = r"[-+0-9.eE]+"
ITEM_TEXT = re.compile(rf"^({NUMBER}) % \(at most {NUMBER}\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)$")


def fail(message):
    print(f"ir_total: FAIL: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a finite number")
    return value


def worst_in_file(path):
    """Largest distance from the rail's own level over every row of a voltage file, in mV."""
    if not path.is_file():
        fail(f"missing {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "Voltage" not in rows[0]:
        fail(f"{path} has no Voltage column")
    volts = [number(row["Voltage"], f"{path}, {row.get('Instance')}") for row in rows]
    # A power rail sits near the supply and a ground rail near 0 V.
    level = arguments.supply if max(volts) > arguments.supply / 2 else 0.0
    return 1e3 * max(abs(value - level) for value in volts)


def read_level(folder, name):
    folder = Path(folder)
    report_file = folder / "report.json" if folder.is_dir() else folder
    folder = report_file.parent
    if not report_file.is_file():
        fail(f"missing {report_file}")
    try:
        report = json.loads(report_file.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_file} cannot be read: {error}")
    if report.get("name") != name:
        fail(f"{report_file} is the report of {report.get('name')!r}, not of {name}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        fail(f"{report_file} has no ir check")

    rails = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        if item["status"] == "error":
            fail(f"{name} {item['name']} could not be measured: {item['text']}")
        match = ITEM_TEXT.match(item["text"])
        if not match:
            fail(f"{report_file}: cannot parse {item['name']}: {item['text']!r}")
        share = number(match.group(1), item["name"])
        drop_mv = number(match.group(2), item["name"])
        if share <= 0 or drop_mv <= 0:
            fail(f"{name} {rail}: a drop of {share} % ({drop_mv} mV) is no measurement")
        # The item gives the drop to three digits, which is enough to tell the supply, never to measure it.
        if abs(drop_mv / share * 100 - 1e3 * arguments.supply) > 0.02e3 * arguments.supply:
            fail(f"{name} {rail}: {drop_mv} mV for {share} % is not a share of a {arguments.supply} V supply")
        file_name = re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv"
        file_mv = worst_in_file(folder / "ir" / file_name)
        # The report counts only logic cells and macros, the file every node, so the file can only read higher.
        if file_mv < 0.99 * drop_mv - 0.01:
            fail(f"{name} {rail}: the voltage file's worst drop {file_mv:.3f} mV is below the report's {drop_mv:.3f} mV")
        worst_mv = max(drop_mv, file_mv)
        rails[rail] = {"pct": max(share, worst_mv / arguments.supply / 10), "reported": share, "where": match.group(3)}
    if not rails:
        fail(f"{report_file} has no drop/NET item in its ir check (status {ir.get('status')})")

    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        fail(f"{report_file} has no figure ir_drop_pct")
    reported = max(entry["reported"] for entry in rails.values())
    if abs(number(figure, "ir_drop_pct") - reported) > 1e-3 * reported:
        fail(f"{report_file}: figure ir_drop_pct {figure} is not the worst of its drop items ({reported})")
    return report_file, rails


partition_file, partition = read_level(arguments.partition, "track_group")
top_file, top = read_level(arguments.top, arguments.top_name)
print(f"ir_total: partition {partition_file}")
print(f"ir_total: top       {top_file}")

if partition.keys() != top.keys():
    fail(f"the levels have different rails: partition {sorted(partition)}, top {sorted(top)}")

# TOTALS
problems = []
print(f"{'rail':6} {'partition %':>12} {'top %':>8} {'sum %':>8} {'x1.25 %':>8} {'limit %':>8}  worst partition cell, worst top cell")
for rail in sorted(partition):
    inside, outside = partition[rail]["pct"], top[rail]["pct"]
    total = inside + outside
    scaled = SCALE * total
    print(f"{rail:6} {inside:12.3f} {outside:8.3f} {total:8.3f} {scaled:8.3f} {TOTAL_LIMIT_PCT:8.2f}  "
          f"{partition[rail]['where']}, {top[rail]['where']}")
    if inside > arguments.partition_share:
        problems.append(f"{rail}: partition drop {inside:.3f} % is over its share of {arguments.partition_share} %")
    if outside > arguments.top_share:
        problems.append(f"{rail}: top drop {outside:.3f} % is over its share of {arguments.top_share} %")
    if scaled > TOTAL_LIMIT_PCT:
        problems.append(f"{rail}: {total:.3f} % x {SCALE} = {scaled:.3f} % is over {TOTAL_LIMIT_PCT} %")

if problems:
    for problem in problems:
        print(f"ir_total: FAIL: {problem}")
    sys.exit(1)
print("ir_total: PASS")
