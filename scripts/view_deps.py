#!/usr/bin/env python3
"""Check that every make rule which reads a partition view depends on it

The check copies the tracked files into a folder of its own, with no build
folder, and asks make for a dry run of each target. Every rule in those runs
whose recipe reads one of the partition's views must build that view first
when make is asked for that rule's target alone, on the same empty tree.

The partition's views are the files that the top's sign-off configuration
names for the hardened partition: its abstract, its layout and its timing
view of each corner. A recipe reads a view when it names the file, when it
runs sign-off on a configuration that names it, or when it starts a router
session with PIPE_LIB_DIR, which reads the view of CORNER (slow unless set)
and of each corner in EXTRA_CORNERS (flow/tfe/setup.tcl).

A target whose recipe runs make again cannot be dry run, since make executes
such a recipe line even in a dry run. For each one named with
--whole-recipe, the check reads the recipe from make's database and dry runs
its prerequisites instead.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tomllib

TRACE = re.compile(r"^(\S+):(\d+): update target '([^']+)' due to: ")
LIB_DIR = re.compile(r"\bPIPE_LIB_DIR=(\S+)")
CORNER = re.compile(r"\bCORNER=(\w+)")
EXTRA = re.compile(r"\bEXTRA_CORNERS=('[^']*'|\S+)")
SIGNOFF_RUN = re.compile(r"\bsignoff run (\S+\.toml)")

failures = []


def fail(message):
    print(f"FAIL view-deps: {message}")
    failures.append(message)


def stop(message):
    print(f"FAIL view-deps: cannot run: {message}")
    sys.exit(1)


# Copy the files that git tracks into the tree, which must not hold a build
def make_tree(source, tree):
    if os.path.exists(tree):
        shutil.rmtree(tree)
    listing = subprocess.run(["git", "-C", source, "ls-files", "-z"], capture_output=True)
    if listing.returncode != 0:
        stop(f"git ls-files failed in {source}: {listing.stderr.decode().strip()}")
    files = [name for name in listing.stdout.decode().split("\0") if name]
    if not files:
        stop(f"git lists no files in {source}")
    for name in files:
        if name.startswith("build/"):
            stop(f"git tracks {name}, inside the build folder")
        target = os.path.join(tree, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(source, name), target, follow_symlinks=False)
    return len(files)


# Plant a fault: replace text that must occur once in a file of the tree
def plant(tree, spec):
    try:
        name, old, new = spec.split("|", 2)
    except ValueError:
        stop(f"plant '{spec}' is not FILE|OLD|NEW")
    path = os.path.join(tree, name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        stop(f"plant: '{old}' occurs {text.count(old)} times in {name}, not once")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"view-deps: planted in {name}: '{old}' -> '{new}'")


# The partition views that a sign-off configuration names under build/
config_cache = {}


def config_views(tree, config):
    if config not in config_cache:
        path = os.path.join(tree, config)
        if not os.path.isfile(path):
            stop(f"no sign-off configuration {config} in the tree")
        with open(path, "rb") as handle:
            try:
                data = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                stop(f"{config} does not parse: {error}")
        views = set()
        for macro in data.get("macro", []):
            for key in ("lef", "gds"):
                if isinstance(macro.get(key), str) and macro[key].startswith("build/"):
                    views.add(macro[key])
            for lib in (macro.get("lib") or {}).values():
                if lib.startswith("build/"):
                    views.add(lib)
        config_cache[config] = views
    return config_cache[config]


# Dry run of make in the tree, as a list of (target, place, recipe text)
def dry_run(tree, words):
    command = ["make", "--no-print-directory", "-n", "--trace"] + words
    result = subprocess.run(command, cwd=tree, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"'make -n {' '.join(words)}' fails on an empty build folder: "
             + " | ".join(result.stderr.strip().splitlines()[-3:]))
        return None
    blocks = []
    for line in result.stdout.splitlines():
        match = TRACE.match(line)
        if match:
            blocks.append([match.group(3), f"{match.group(1)}:{match.group(2)}", []])
        elif blocks:
            blocks[-1][2].append(line)
        elif line.strip():
            stop(f"'make -n {' '.join(words)}' printed '{line}' before any target")
    return [(target, place, "\n".join(lines)) for target, place, lines in blocks]


# The views that a recipe reads
def views_read(tree, text, views):
    read = {view for view in views if view in text}
    for line in text.splitlines():
        directory = LIB_DIR.search(line)
        if directory:
            corner = CORNER.search(line)
            corners = [corner.group(1) if corner else "slow"]
            extra = EXTRA.search(line)
            if extra:
                corners += extra.group(1).strip("'").split()
            for name in corners:
                view = f"{directory.group(1)}/tfe_pipe_{name}.lib"
                if view not in views:
                    fail(f"a recipe reads {view}, which is none of the partition's views: {line.strip()[:120]}")
                read.add(view)
    for config in SIGNOFF_RUN.findall(text):
        read |= config_views(tree, config)
    return read


# Rules of make's database: prerequisites, the targets that the same recipe
# makes, and the recipe as written
def database(tree):
    result = subprocess.run(["make", "--no-print-directory", "-p", "-n", "help"],
                            cwd=tree, capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"make -p failed: {result.stderr.strip()[-200:]}")
    rules = {}
    rule = None
    for line in result.stdout.splitlines():
        if rule is not None:
            if line.startswith("#  Also makes: "):
                rule["group"] = set(line[len("#  Also makes: "):].split())
                continue
            if line.startswith("\t"):
                rule["recipe"].append(line[1:])
                continue
            if line.startswith("#"):
                continue
            rule = None
        match = re.match(r"^([^\s#:=][^\s:=]*):(?![:=])(.*)$", line)
        if match and not line.startswith("\t"):
            rule = {"prerequisites": match.group(2).split("|")[0].split(), "group": set(), "recipe": []}
            rules[match.group(1)] = rule
    if not rules:
        stop("make's database lists no rule")
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", default=".", help="checkout whose tracked files are copied")
    parser.add_argument("--tree", required=True, help="folder for the copy, emptied first")
    parser.add_argument("--config", required=True, help="sign-off configuration that names the partition's views")
    parser.add_argument("--target", action="append", default=[],
                        help="make target to dry run, with variable settings after commas")
    parser.add_argument("--whole-recipe", action="append", default=[],
                        help="target whose recipe runs make; its prerequisites are dry run")
    parser.add_argument("--plant", action="append", default=[], help="FILE|OLD|NEW replaced in the copy")
    args = parser.parse_args()

    count = make_tree(os.path.abspath(args.source), args.tree)
    print(f"view-deps: copied {count} tracked files into {args.tree}")
    for spec in args.plant:
        plant(args.tree, spec)
    views = config_views(args.tree, args.config)
    if not views:
        stop(f"{args.config} names no partition view under build/")
    print(f"view-deps: partition views: {' '.join(sorted(views))}")

    # Each view is written by the rule of its name, or by a rule that makes it beside its own target
    rules = database(args.tree)
    makers = {}
    for view in sorted(views):
        makers[view] = {view} | (rules[view]["group"] if view in rules else set())
        blocks = dry_run(args.tree, [view])
        if not blocks or blocks[-1][0] not in makers[view]:
            stop(f"make has no rule that writes {view}")

    def written(blocks):
        targets = {target for target, _, _ in blocks}
        return {view for view, names in makers.items() if names & targets}

    # Every rule in the targets' dry runs that reads a view
    readers = {}
    for spec in args.target:
        words = spec.split(",")
        blocks = dry_run(args.tree, words)
        if blocks is None:
            continue
        if not blocks:
            fail(f"'make -n {spec}' gives no target to check")
        for target, place, text in blocks:
            read = views_read(args.tree, text, views) - written([(target, place, text)])
            if read:
                key = (target, tuple(words[1:]))
                readers.setdefault(key, [place, set()])[1].update(read)

    # Each reader, asked for alone, must write every view that it reads first
    checked = 0
    for (target, settings), (place, read) in sorted(readers.items()):
        blocks = dry_run(args.tree, [target] + list(settings))
        if blocks is None:
            continue
        if not blocks or blocks[-1][0] != target:
            fail(f"'make -n {target}' does not end with the recipe of {target}")
            continue
        missing = read - written(blocks[:-1])
        for view in sorted(missing):
            fail(f"{target} ({place}) reads {view} but does not depend on it")
        checked += 1

    # Targets whose recipes run make: their prerequisites must write what the recipe reads
    for target in args.whole_recipe:
        if target not in rules:
            stop(f"make's database has no rule for {target}")
        prerequisites = rules[target]["prerequisites"]
        recipe = "\n".join(rules[target]["recipe"])
        read = views_read(args.tree, recipe, views)
        if not read:
            fail(f"the recipe of {target} reads no partition view, so there is nothing to hold it to")
            continue
        blocks = dry_run(args.tree, prerequisites) if prerequisites else []
        if blocks is None:
            continue
        for view in sorted(read - written(blocks)):
            fail(f"{target} reads {view} but its prerequisites ({' '.join(prerequisites)}) do not write it")
        checked += 1

    if checked == 0:
        fail("no rule reads a partition view, so the check held nothing")
    if failures:
        print(f"view-deps: FAIL, {len(failures)} faults in {checked} rules that read the partition's views")
        sys.exit(1)
    print(f"view-deps: PASS, {checked} rules read the partition's views, and each builds them first "
          f"from an empty build folder ({len(args.target)} targets dry run, "
          f"{len(args.whole_recipe)} held through their prerequisites)")


if __name__ == "__main__":
    main()
