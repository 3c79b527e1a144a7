#!/usr/bin/env python3
# Four-state reset check of the control outputs

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import parse_netlist, simulate  # noqa: E402

BENCH_TOPS = {"tfe_pipe": "reset_xcheck_pipe_tb", "tfe": "reset_xcheck_top_tb"}


def plant_unreset(netlists, level, port, out_dir):
    # Tie high the reset of the register behind a port, in a copy
    modules = {}
    owner = {}
    for path in netlists:
        found = {}
        parse_netlist(path, found)
        for name in found:
            owner[name] = path
        modules.update(found)
    module = modules[level]
    drivers = {}
    for instance in module.instances:
        for pin in ("Q", "X", "Y"):
            if pin in instance.pins:
                drivers[instance.pins[pin][0]] = instance
    net = port
    for _ in range(20):
        driver = drivers.get(net)
        if driver is None:
            raise SystemExit("reset: nothing in %s drives %s" % (level, net))
        if "RESET_B" in driver.pins:
            break
        net = driver.pins["A"][0]
    else:
        raise SystemExit("reset: no register found behind %s" % port)

    path = owner[level]
    text = open(path).read()
    statement = text[driver.start:driver.end]
    unreset = re.sub(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", statement, count=1)
    copy = os.path.join(out_dir, "unreset_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text[:driver.start] + unreset + text[driver.end:])
    print("reset: planted no reset on %s (drives %s) in %s" % (driver.name, port, copy), flush=True)
    return [copy if item == path else item for item in netlists]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(BENCH_TOPS))
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant-unreset", metavar="PORT", default=None)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    netlists = [os.path.abspath(path) for path in options.netlist]
    if options.plant_unreset:
        netlists = plant_unreset(netlists, options.level, options.plant_unreset, options.out)

    # Run the bench from all-X
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        for path in os.environ["CELL_MODELS"].split() + netlists + [os.environ["RESET_BENCH"]]:
            handle.write(os.path.abspath(path) + "\n")
    command = os.environ["NETLIST_SIM"].format(files=file_list, top=BENCH_TOPS[options.level], args="")
    print("reset: %s" % command, flush=True)
    log = os.path.join(options.out, "sim.log")
    status, output, seconds = simulate(command, log, "reset:")

    # Judge the run by its exit, its summary and its errors
    errors = []
    summary = re.search(r"reset: (\d+) edges sampled, (\d+) unknown control values, (\d+) probes", output)
    if status != 0:
        errors.append("the simulation failed (exit %d, log %s)" % (status, log))
    if summary is None:
        errors.append("the bench printed no summary")
    elif int(summary.group(2)) != 0:
        errors.append("%s control values were unknown after reset" % summary.group(2))
    elif int(summary.group(1)) == 0:
        errors.append("no edge was sampled")
    for error in errors:
        print("reset: FAIL %s" % error, flush=True)
    print("reset-xcheck: %s %s in %.0f s" % ("FAIL" if errors else "PASS", " ".join(options.netlist), seconds), flush=True)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
