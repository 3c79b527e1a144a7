#!/usr/bin/env python3
# RTL line and branch coverage

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

RECORD = re.compile(r"^C '(.*)' (\d+)$")
FORMAT_TITLE = "# SystemC::Coverage-"
ARMS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}


class CoverageError(Exception):
    pass


def parse_span(text, first_line):
    lines = set()
    if not text:
        return lines
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part.strip())
        if not match:
            raise CoverageError(f"unparsed line span '{text}' at line {first_line}")
        start = int(match.group(1))
        end = int(match.group(2) or start)
        lines.update(range(start, end + 1))
    return lines


def parse_key(key, number):
    fields = {}
    for part in key.split("\x01"):
        if not part:
            continue
        name, separator, value = part.partition("\x02")
        if not separator:
            raise CoverageError(f"unparsed field '{part}' in line {number}")
        fields[name] = value
    for name in ("f", "l", "page", "o"):
        if name not in fields:
            raise CoverageError(f"unparsed line {number}: no field '{name}'")
    return fields


def relative_source(path, root):
    source = Path(path)
    if source.is_absolute():
        try:
            source = source.relative_to(root.resolve())
        except ValueError:
            return None
    return source.as_posix()


def read_points(data_path, root, prefix):
    if not data_path.is_file():
        raise CoverageError(f"coverage data missing: {data_path}")
    text = data_path.read_text(errors="replace")
    if not text.strip():
        raise CoverageError(f"coverage data empty: {data_path}")

    # Check the title line of the format
    rows = text.splitlines()
    if not rows[0].startswith(FORMAT_TITLE):
        raise CoverageError(f"unparsed: {data_path} does not begin with '{FORMAT_TITLE}'")
    if not text.endswith("\n"):
        raise CoverageError(f"unparsed: {data_path} ends inside a record (truncated)")

    # Sum each point over the instances of its module
    points = defaultdict(int)
    records = 0
    for number, row in enumerate(rows[1:], start=2):
        if not row.strip() or row.startswith("#"):
            continue
        match = RECORD.match(row)
        if not match:
            raise CoverageError(f"unparsed line {number} of {data_path}: {row[:80]!r}")
        records += 1
        fields = parse_key(match.group(1), number)
        source = relative_source(fields["f"], root)
        if source is None or not source.startswith(prefix):
            continue
        kind = fields["page"].split("/")[0]
        if kind not in ("v_line", "v_branch"):
            continue
        span = frozenset(parse_span(fields.get("S", fields["l"]), fields["l"]))
        place = (source, int(fields["l"]), fields.get("n", ""), kind, fields["o"], span)
        points[place] += int(match.group(2))

    if records == 0:
        raise CoverageError(f"coverage data empty: {data_path} holds no records")
    if not points:
        raise CoverageError(f"coverage data holds no {prefix} file: {data_path}")
    return points


def summarize(points):
    files = defaultdict(lambda: {"lines": {}, "branches": []})
    for (source, line, column, kind, arm, span), count in points.items():
        entry = files[source]

        # A line is reached when any point that spans it was reached
        for number in span:
            entry["lines"][number] = max(entry["lines"].get(number, 0), count)

        if kind == "v_branch" or arm in ARMS:
            entry["branches"].append((line, column, arm, count))
    return files


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def source_text(root, source, line, cache):
    if source not in cache:
        path = root / source
        cache[source] = path.read_text(errors="replace").splitlines() if path.is_file() else []
    text = cache[source]
    return text[line - 1].strip() if 0 < line <= len(text) else "(no source)"


def report(files, root, prefix, bar):
    out = []
    out.append(f"{'file':36} {'lines':>13} {'%':>6}   {'branches':>13} {'%':>6}")
    total = {"line_hit": 0, "line_all": 0, "branch_hit": 0, "branch_all": 0}
    weak = []
    for source in sorted(files):
        entry = files[source]
        line_all = len(entry["lines"])
        line_hit = sum(1 for count in entry["lines"].values() if count > 0)
        branch_all = len(entry["branches"])
        branch_hit = sum(1 for branch in entry["branches"] if branch[3] > 0)
        total["line_hit"] += line_hit
        total["line_all"] += line_all
        total["branch_hit"] += branch_hit
        total["branch_all"] += branch_all
        line_pct = percent(line_hit, line_all)
        branch_pct = percent(branch_hit, branch_all)
        mark = ""
        if line_pct < bar or branch_pct < bar:
            mark = "  <"
            weak.append(source)
        line_text = f"{line_pct:6.1f}" if line_all else f"{'-':>6}"
        branch_text = f"{branch_pct:6.1f}" if branch_all else f"{'-':>6}"
        out.append(f"{source:36} {f'{line_hit}/{line_all}':>13} {line_text}   "
                   f"{f'{branch_hit}/{branch_all}':>13} {branch_text}{mark}")

    line_total = percent(total["line_hit"], total["line_all"])
    branch_total = percent(total["branch_hit"], total["branch_all"])
    line_cell = f"{total['line_hit']}/{total['line_all']}"
    branch_cell = f"{total['branch_hit']}/{total['branch_all']}"
    out.append(f"{'total':36} {line_cell:>13} {line_total:6.1f}   {branch_cell:>13} {branch_total:6.1f}")

    # List design files that hold no procedure or branch
    listed = {Path(source).name for source in files}
    bare = sorted(path.name for path in (root / prefix).glob("*.sv") if path.name not in listed)
    if bare:
        out.append("")
        out.append(f"files without line or branch points: {' '.join(bare)}")

    # List what was not reached in each file under the bar
    cache = {}
    for source in weak:
        entry = files[source]
        out.append("")
        out.append(f"uncovered in {source}:")
        for number in sorted(entry["lines"]):
            if entry["lines"][number] == 0:
                out.append(f"  {source}:{number}: {source_text(root, source, number, cache)}")
        for line, column, arm, count in sorted(entry["branches"]):
            if count == 0:
                out.append(f"  {source}:{line}: branch {arm}: {source_text(root, source, line, cache)}")

    failures = []
    if total["line_all"] == 0:
        failures.append("no line points in the design")
    elif line_total < bar:
        failures.append(f"line coverage {line_total:.1f}% is below {bar:g}%")
    if total["branch_all"] == 0:
        failures.append("no branch points in the design")
    elif branch_total < bar:
        failures.append(f"branch coverage {branch_total:.1f}% is below {bar:g}%")
    return out, failures


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of the RTL.")
    parser.add_argument("data", type=Path, help="merged coverage data")
    parser.add_argument("--root", type=Path, default=Path("."), help="project root")
    parser.add_argument("--prefix", default="rtl/", help="folder of the design's sources")
    parser.add_argument("--bar", type=float, default=90.0, help="least percentage of lines and branches")
    parser.add_argument("--summary", type=Path, help="also write the report to this file")
    args = parser.parse_args()

    print(f"coverage: reading {args.data}")
    try:
        points = read_points(args.data, args.root, args.prefix)
    except (CoverageError, OSError, ValueError) as error:
        print(f"COVERAGE FAIL: {error}")
        return 1

    lines, failures = report(summarize(points), args.root, args.prefix, args.bar)
    if failures:
        lines.append("")
        lines.extend(f"COVERAGE FAIL: {failure}" for failure in failures)
    else:
        lines.append("")
        lines.append(f"COVERAGE PASS: lines and branches at or above {args.bar:g}%")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
