#!/usr/bin/env python3
"""Router markers and slack of the final layouts"""

import argparse
import re
import sys
from pathlib import Path

FINISH = re.compile(r"^finish: (\d+) (router markers|wiring faults|antenna violations)")
TIMING = re.compile(r"^timing: (\w+)_(slow|fast|typ) setup (-?[\d.]+) ns, total (-?[\d.]+) ns; "
                    r"hold (-?[\d.]+) ns, total (-?[\d.]+) ns$")
FINISH_ITEMS = {
    "router markers": "routing",
    "wiring faults": "routing",
    "antenna violations": "antenna",
}


def pending_ids(path):
    ids = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            ids.add(line.split()[0])
    return ids


def listed(level, item, ids):
    return any(entry == f"{level}:{item}" or entry.startswith(f"{level}:{item}:") for entry in ids)


def read_level(level, final_log, eco_log):
    """Return (misses, figures) of one level; a missing line is a miss."""
    misses = []
    found = set()
    for line in final_log.read_text().splitlines():
        match = FINISH.match(line)
        if match:
            count, what = int(match.group(1)), match.group(2)
            found.add(what)
            print(f"layout: {level} {count} {what}")
            if count:
                misses.append((FINISH_ITEMS[what], f"{count} {what}"))
    for what in FINISH_ITEMS:
        if what not in found:
            misses.append(("log", f"no '{what}' line in {final_log}"))

    # Take the last figures of each scene, which follow the repair
    scenes = {}
    for line in eco_log.read_text().splitlines():
        if line.startswith("timing:") and " hold " in line:
            match = TIMING.match(line)
            if not match:
                misses.append(("log", f"unparsed line in {eco_log}: {line}"))
                continue
            scenes[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(5)))
    if not scenes:
        misses.append(("log", f"no timing lines in {eco_log}"))
    for (mode, corner), (setup, hold) in sorted(scenes.items()):
        print(f"layout: {level} {mode} {corner} setup {setup:.3f} ns hold {hold:.3f} ns")
        if setup < 0:
            misses.append(("slack", f"{mode} {corner} setup {setup:.3f} ns"))
        if hold < 0:
            misses.append(("slack", f"{mode} {corner} hold {hold:.3f} ns"))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "FINAL_LOG", "ECO_LOG"),
                        required=True)
    args = parser.parse_args()

    ids = pending_ids(args.pending)
    failed = 0
    for name, final_log, eco_log in args.level:
        for path in (Path(final_log), Path(eco_log)):
            if not path.is_file():
                print(f"FAIL layout: {name} has no {path}")
                failed += 1
        if failed:
            continue
        for item, text in read_level(name, Path(final_log), Path(eco_log)):
            if item != "log" and listed(name, item, ids):
                print(f"layout: {name} {text}, listed as pending")
            else:
                print(f"FAIL layout: {name} {text}")
                failed += 1
    if failed:
        print(f"layout: {failed} misses")
        return 1
    print("layout: no router marker or negative slack outside the pending list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
