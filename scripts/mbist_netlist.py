#!/usr/bin/env python3
# MBIST run on the flat netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import simulate  # noqa: E402

# Macro n of a pipe, as MBIST_FAIL bit 6P + n names it
PIPE_MACROS = {
    0: r"\u_lookup.u_even.u_tags.u_macro",
    1: r"\u_lookup.u_odd.u_tags.u_macro",
    2: r"\u_back.u_data_stage.u_even_bank0.u_macro",
    3: r"\u_back.u_data_stage.u_even_bank1.u_macro",
    4: r"\u_back.u_data_stage.u_odd_bank0.u_macro",
    5: r"\u_back.u_data_stage.u_odd_bank1.u_macro",
}
DATA_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def plant_stuck_bit(top_netlist, pipe_netlist, pipe, macro, out_dir):
    # Give one pipe a copy of the partition whose macro has a stuck bit
    text = open(pipe_netlist).read()
    text, renamed = re.subn(r"\bmodule\s+tfe_pipe\b", "module tfe_pipe_stuck", text, count=1)
    pattern = r"\b%s(\s+)%s(\s)" % (DATA_MACRO, re.escape(PIPE_MACROS[macro]))
    text, replaced = re.subn(pattern, lambda match: "%s_stuck%s%s%s" % (
        DATA_MACRO, match.group(1), PIPE_MACROS[macro], match.group(2)), text, count=1)
    if renamed != 1 or replaced != 1:
        raise SystemExit("mbist: macro %d (%s) is not a %s in %s" % (macro, PIPE_MACROS[macro], DATA_MACRO, pipe_netlist))
    pipe_copy = os.path.join(out_dir, "stuck_tfe_pipe.v")
    with open(pipe_copy, "w") as handle:
        handle.write(text)

    text = open(top_netlist).read()
    text, replaced = re.subn(r"\btfe_pipe(\s+)u_pipe%d\b" % pipe, r"tfe_pipe_stuck\1u_pipe%d" % pipe, text, count=1)
    if replaced != 1:
        raise SystemExit("mbist: no u_pipe%d in %s" % (pipe, top_netlist))
    top_copy = os.path.join(out_dir, "stuck_tfe.v")
    with open(top_copy, "w") as handle:
        handle.write(text)
    print("mbist: u_pipe%d.%s has a stuck output bit" % (pipe, PIPE_MACROS[macro][1:]), flush=True)
    return top_copy, [pipe_netlist, pipe_copy]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--pipe-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", metavar="PIPE:MACRO", default=None,
                        help="stuck bit in data macro MACRO (2 to 5) of pipe PIPE")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    top_netlist = os.path.abspath(options.top_netlist)
    pipe_netlists = [os.path.abspath(options.pipe_netlist)]
    extra = []
    expected = 0
    if options.plant:
        pipe, macro = (int(part) for part in options.plant.split(":"))
        if macro not in (2, 3, 4, 5):
            raise SystemExit("mbist: only the data macros 2 to 5 have a stuck-bit model")
        top_netlist, pipe_netlists = plant_stuck_bit(top_netlist, pipe_netlists[0], pipe, macro, options.out)
        extra = [os.environ["MBIST_FAULT_MODEL"]]
        expected = 1 << (6 * pipe + macro)

    # Run the bench on the top, its four partitions and the macro models
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        for path in os.environ["MBIST_MODELS"].split() + extra + pipe_netlists + [top_netlist, os.environ["MBIST_BENCH"]]:
            handle.write(os.path.abspath(path) + "\n")
    command = os.environ["NETLIST_SIM"].format(files=file_list, top="mbist_netlist_tb", args="+expect_fail=%x" % expected)
    print("mbist: expecting MBIST_FAIL 0x%08x: %s" % (expected, command), flush=True)
    log = os.path.join(options.out, "sim.log")
    status, output, seconds = simulate(command, log, "mbist:")

    # Judge the run by its exit and the value that it read
    errors = []
    read = re.search(r"mbist: MBIST_FAIL 0x([0-9a-fA-F]{8}), expected", output)
    if status != 0:
        errors.append("the simulation failed (exit %d, log %s)" % (status, log))
    if read is None:
        errors.append("MBIST_FAIL was never read")
    elif int(read.group(1), 16) != expected:
        errors.append("MBIST_FAIL reads 0x%s, expected 0x%08x" % (read.group(1), expected))
    for error in errors:
        print("mbist: FAIL %s" % error, flush=True)
    if options.plant:
        outcome = "the stuck bit in pipe %s macro %s must read as MBIST_FAIL 0x%08x" % (pipe, macro, expected)
    else:
        outcome = "every macro must pass"
    print("mbist-netlist: %s, %s, in %.0f s" % ("FAIL" if errors else "PASS", outcome, seconds), flush=True)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
