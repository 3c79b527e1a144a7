#!/usr/bin/env python3
# Power by group and by unit from a sign-off run

import argparse
import csv
import json
import math
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["macros", "partitions", "clock tree buffers", "clock gates", "flip-flops", "other logic", "leakage"]
TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv)_")
GATE_CELL = re.compile(r"^sg13g2_[a-z]*lgcp_")
FLOP_CELL = re.compile(r"^sg13g2_(s?dfr|dfrb|dll|dlh)")
UNIT_PART = re.compile(r"^(u|g)_")
NO_UNIT = "(level's own: tree, repair and hold cells)"
# Leaf instances and the report's total must agree to this share
TOTAL_TOLERANCE = 0.002
# A row's total must be its three parts within this many watts
ROW_TOLERANCE_W = 1e-12


class BreakdownError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Read the level's verdict, its power figure and, at the top, the hardened blocks
def read_report(out):
    path = out / "report.json"
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power", {})
    figure = power.get("figures", {}).get("power_mw", {}).get("value")
    if power.get("status") != "pass" or figure is None:
        raise BreakdownError(f"{path} has no passing power check with power_mw")
    blocks = {}
    for note in power.get("notes", []):
        found = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if found:
            blocks[found.group(1)] = float(found.group(2))
    return report.get("name", "?"), report.get("verdict", "?"), float(figure), blocks


# Name the unit of a leaf instance: its first two levels of hierarchy
def unit_of(instance):
    parts = instance.split(".")
    unit = []
    for part in parts[:-1][:2]:
        if not UNIT_PART.match(part):
            break
        unit.append(re.sub(r"\[\d+\]$", "[*]", part) if part.startswith("g_") else part)
    return ".".join(unit) if unit else NO_UNIT


def group_of(instance, cell, blocks):
    if cell in blocks:
        return "partitions"
    if cell.startswith("RM_"):
        return "macros"
    if GATE_CELL.match(cell):
        return "clock gates"
    if FLOP_CELL.match(cell):
        return "flip-flops"
    if TREE_NAME.match(instance):
        return "clock tree buffers"
    return "other logic"


# Sum the instances of one level
def breakdown(out):
    name, verdict, figure_mw, blocks = read_report(out)
    path = out / "power" / "instances.tsv"
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    block_count = defaultdict(int)
    rows = 0
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise BreakdownError(f"{path} has the header {header}, not {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise BreakdownError(f"{path} line {number} has {len(row)} fields: {row}")
            instance, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise BreakdownError(f"{path} line {number} does not parse: {row}") from None
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise BreakdownError(f"{path} line {number} does not parse: {row}")
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE_W + 1e-6 * abs(total):
                raise BreakdownError(f"{path} line {number}: {total} W is not the sum of its parts")
            rows += 1
            group = group_of(instance, cell, blocks)
            if group == "partitions":
                block_count[cell] += 1
                continue
            dynamic = 1e3 * (internal + switching)
            groups[group] += dynamic
            groups["leakage"] += 1e3 * leakage
            unit = unit_of(instance)
            units[unit][group] += dynamic
            units[unit]["leakage"] += 1e3 * leakage
            counts[group] += 1
    if rows == 0:
        raise BreakdownError(f"{path} holds no instance")
    for block, each_mw in blocks.items():
        if block_count[block] == 0:
            raise BreakdownError(f"the report counts {block} but {path} has no instance of it")
        groups["partitions"] += each_mw * block_count[block]
        units[f"{block} x {block_count[block]}"]["partitions"] = each_mw * block_count[block]
        counts["partitions"] += block_count[block]
    total = sum(groups.values())
    if abs(total - figure_mw) > TOTAL_TOLERANCE * figure_mw:
        raise BreakdownError(f"the instances add up to {total:.3f} mW, the report's power is {figure_mw:.3f} mW")
    return {"name": name, "verdict": verdict, "total": total, "groups": groups, "units": units, "counts": counts}


def share(value, total):
    return 100.0 * value / total if total else 0.0


def write_tables(result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    total = result["total"]
    with (folder / "groups.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "instances", "mw", "share_pct"])
        for group in GROUPS:
            writer.writerow([group, result["counts"].get(group, ""), f"{result['groups'][group]:.3f}",
                             f"{share(result['groups'][group], total):.1f}"])
        writer.writerow(["total", "", f"{total:.3f}", "100.0"])
    with (folder / "units.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "mw", "share_pct"] + GROUPS)
        ordered = sorted(result["units"].items(), key=lambda item: -sum(item[1].values()))
        for unit, parts in ordered:
            unit_total = sum(parts.values())
            writer.writerow([unit, f"{unit_total:.3f}", f"{share(unit_total, total):.1f}"]
                            + [f"{parts.get(group, 0.0):.3f}" for group in GROUPS])


def print_tables(result):
    total = result["total"]
    say(f"breakdown: {result['name']} {total:.2f} mW, verdict of its run {result['verdict']}")
    for group in GROUPS:
        value = result["groups"][group]
        if value or group != "partitions":
            say(f"breakdown: {result['name']} group {group:20s} {value:8.3f} mW {share(value, total):5.1f}%")
    ordered = sorted(result["units"].items(), key=lambda item: -sum(item[1].values()))
    for unit, parts in ordered:
        unit_total = sum(parts.values())
        if share(unit_total, total) >= 0.5:
            say(f"breakdown: {result['name']} unit {unit:44s} {unit_total:8.3f} mW {share(unit_total, total):5.1f}%")


# Two breakdowns side by side, by group and by unit
def compare(before, after, names):
    rows = {}
    for label, folder in ((names[0], before), (names[1], after)):
        for kind in ("groups", "units"):
            with (folder / f"{kind}.csv").open() as handle:
                for row in csv.DictReader(handle):
                    key = (kind, row.get("group") or row.get("unit"))
                    rows.setdefault(key, {})[label] = float(row["mw"])
    say(f"compare: {'':52s} {names[0]:>10s} {names[1]:>10s} {'change':>8s}")
    for (kind, key), values in sorted(rows.items(), key=lambda item: (item[0][0], -max(item[1].values()))):
        old = values.get(names[0], 0.0)
        new = values.get(names[1], 0.0)
        if max(old, new) < 0.05:
            continue
        say(f"compare: {kind[:-1]:5s} {key:46s} {old:10.3f} {new:10.3f} {new - old:+8.3f}")


# Damage a copy of a run's power report in one way
def plant(out, fault, to):
    if to.exists():
        shutil.rmtree(to)
    (to / "power").mkdir(parents=True)
    shutil.copy(out / "report.json", to / "report.json")
    lines = (out / "power" / "instances.tsv").read_text().splitlines(keepends=True)
    if fault == "truncate":
        lines = lines[: len(lines) * 9 // 10]
    elif fault == "header":
        lines[0] = lines[0].replace("leakage_w", "leak_w")
    elif fault == "number":
        fields = lines[len(lines) // 2].split("\t")
        fields[3] = "nan?"
        lines[len(lines) // 2] = "\t".join(fields)
    elif fault == "missing":
        lines = None
    elif fault == "target":
        pass
    else:
        raise BreakdownError(f"unknown fault {fault}")
    if lines is not None:
        (to / "power" / "instances.tsv").write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off level by group and by unit")
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report")
    report.add_argument("--out", required=True, type=Path, help="the level's sign-off folder")
    report.add_argument("--to", required=True, type=Path, help="folder for groups.csv and units.csv")
    report.add_argument("--max-mw", type=float, help="the level's power target")
    both = commands.add_parser("compare")
    both.add_argument("before", type=Path)
    both.add_argument("after", type=Path)
    both.add_argument("--names", nargs=2, default=["before", "after"])
    damage = commands.add_parser("plant")
    damage.add_argument("--out", required=True, type=Path)
    damage.add_argument("--fault", required=True)
    damage.add_argument("--to", required=True, type=Path)
    args = parser.parse_args()
    try:
        if args.command == "report":
            result = breakdown(args.out)
            write_tables(result, args.to)
            print_tables(result)
            say(f"breakdown: wrote {args.to}/groups.csv and units.csv")
            if args.max_mw is not None:
                if result["total"] > args.max_mw:
                    raise BreakdownError(f"{result['name']} draws {result['total']:.2f} mW, over the target of {args.max_mw} mW")
                say(f"breakdown: {result['name']} draws {result['total']:.2f} mW, within the target of {args.max_mw} mW")
        elif args.command == "compare":
            compare(args.before, args.after, args.names)
        else:
            plant(args.out, args.fault, args.to)
    except (BreakdownError, OSError, json.JSONDecodeError) as error:
        say(f"FAIL breakdown: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
