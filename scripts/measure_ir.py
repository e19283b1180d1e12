# Static IR drop measure

import csv
import hashlib
import json
import os
import re
import sys


def fail(message):
    print(f"ir: FAIL {message}")
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        fail(f"{name} is not set")
    return value


# read a sign-off report of a routed level
def read_report(path, level, layout):
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        fail(f"{path} is a report of {report.get('top')}, not of {level}")
    ir = report.get("checks", {}).get("ir")
    if ir is None or ir.get("status") not in ("pass", "fail"):
        fail(f"{path} has no finished ir check")

    # The report must be of the layout on disk, not of an older route.
    if layout:
        if not os.path.isfile(layout):
            fail(f"no layout {layout}")
        with open(layout, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        recorded = {os.path.normpath(key): value for key, value in report.get("inputs", {}).items()}
        if recorded.get(os.path.normpath(layout)) != digest:
            fail(f"{path} was not made from the present {layout}")
    return report


# worst drop of each rail in percent of the supply
# Each rail's item reads "0.37286 % (at most 3), 2.61 mV at ...".
def rail_drops(report, path):
    ir = report["checks"]["ir"]
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        figure = re.match(r"\s*([0-9.]+) %.*?([0-9.]+) mV", item.get("text", ""))
        if match and figure:
            drops[match.group(1)] = (float(figure.group(1)), float(figure.group(2)))
    if not drops:
        fail(f"{path} gives no drop per rail")
    return drops


# A ground rail rises from 0 V; a power rail falls from its supply.
def rail_is_power(rail):
    return not re.search(r"(VSS|GND)", rail)


# Rail voltage from the top's solution, more exactly than the report's
# rounded millivolts give it: the worst node of the rail stands at the
# report's percentage, so a power rail's supply is its lowest voltage over
# (1 - percent / 100), and a ground rail's its highest over percent / 100.
# None when the rail's file is missing or holds no row.
def rail_supply(folder, rail, percent):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path) or percent <= 0:
        return None
    with open(path) as handle:
        volts = [float(row["Voltage"]) for row in csv.DictReader(handle)]
    if not volts:
        return None
    if rail_is_power(rail):
        return min(volts) / (1.0 - percent / 100.0)
    return max(volts) / (percent / 100.0)


# Drop at the partitions' supply pins, from the top's solution: the worst
# voltage on any pin of a partition instance. None when no such pin is listed.
def pin_drops(folder, rail, supply_volts, pattern):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        return None
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if not re.fullmatch(pattern, row["Instance"].replace("\\", "")):
                continue
            volts = float(row["Voltage"])
            drop = supply_volts - volts if rail_is_power(rail) else volts
            worst = drop if worst is None else max(worst, drop)
    return worst


# bars in percent of the supply
def percent_setting(name, default):
    text = setting(name, default)
    try:
        return float(text)
    except ValueError:
        fail(f"{name} is '{text}', not a percentage")


partition_share = percent_setting("MEASURE_PARTITION_SHARE", "1.0")
top_share = percent_setting("MEASURE_TOP_SHARE", "2.0")
limit = percent_setting("MEASURE_IR_LIMIT", "3.0")
failures = 0

# partition: its own drop from its M6 pins
partition_path = setting("MEASURE_PARTITION_REPORT")
partition = rail_drops(read_report(partition_path, setting("MEASURE_PARTITION_LEVEL", "lpm_pipe"), os.environ.get("MEASURE_PARTITION_DEF")), partition_path)
for rail, (percent, millivolts) in sorted(partition.items()):
    print(f"ir: partition {rail} {percent:.3f} % ({millivolts:.2f} mV), share {partition_share} %")
    if percent > partition_share:
        print(f"ir: FAIL partition {rail} drops {percent:.3f} %, more than its share of {partition_share} %")
        failures += 1

# top: its drop at the partitions' pins, then both levels added
top_path = os.environ.get("MEASURE_TOP_REPORT")
if top_path:
    top = rail_drops(read_report(top_path, setting("MEASURE_TOP_LEVEL", "lpm_top"), os.environ.get("MEASURE_TOP_DEF")), top_path)
    pattern = setting("MEASURE_PARTITION_INSTANCES", r"u_pipe\d+")
    for rail in sorted(set(partition) | set(top)):
        if rail not in partition or rail not in top:
            fail(f"rail {rail} is not in both reports")
        top_percent, top_millivolts = top[rail]
        supply_volts = rail_supply(os.path.dirname(top_path), rail, top_percent)
        at_pins = pin_drops(os.path.dirname(top_path), rail, supply_volts, pattern) if supply_volts else None
        if at_pins is None:
            source = "worst anywhere, no partition pin in the solution"
        else:
            top_percent = 100.0 * at_pins / supply_volts
            source = "at the partitions' pins"
        print(f"ir: top {rail} {top_percent:.3f} % {source}, share {top_share} %")
        if top_percent > top_share:
            print(f"ir: FAIL top {rail} drops {top_percent:.3f} %, more than its share of {top_share} %")
            failures += 1
        total = partition[rail][0] + top_percent
        print(f"ir: both levels {rail} {total:.3f} %, at most {limit} %")
        if total > limit:
            print(f"ir: FAIL {rail} drops {total:.3f} % over both levels, more than {limit} %")
            failures += 1
else:
    print("ir: top not measured, no sign-off report given")

if failures:
    print(f"ir: FAIL {failures} findings")
    sys.exit(1)
print("ir: PASS every rail within its share" + (" and within the sum over both levels" if top_path else ""))
