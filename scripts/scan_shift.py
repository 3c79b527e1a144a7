#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "A_DOUT", "B_DOUT"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = end


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)


def tokens_of(text):
    return [(match.group(0), match.start()) for match in TOKEN.finditer(text)]


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
    digits = value[value.lower().index(base) + 1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(format(int(digit, 16), "0%db" % bits_per_digit) if digit not in "xXzZ?"
                       else digit.lower() * bits_per_digit for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return list(bits)


class Parser:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self):
        return self.tokens[self.position][0]

    def take(self):
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, text):
        token = self.take()
        if token != text:
            raise ValueError("expected %s, found %s in module %s" % (text, token, self.module.name))

    def bits_of_name(self, name):
        # Expand a name, with its select if any, into single-bit net keys
        width = self.module.widths.get(name)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            self.expect("]")
            return ["%s[%d]" % (name, high)]
        if width is not None:
            high, low = width
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return constant_bits("32'd" + token)
        return self.bits_of_name(token)


def parse_netlist(path, modules):
    text = strip_comments(open(path).read())
    tokens = tokens_of(text)
    index = 0
    while index < len(tokens):
        if tokens[index][0] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1][0])
        parser = Parser(tokens, module)
        parser.position = index + 2
        while parser.take() != ";":
            pass
        parse_body(parser, module)
        modules[module.name] = module
        index = parser.position
    return text


def parse_body(parser, module):
    while True:
        start = parser.tokens[parser.position][1]
        token = parser.take()
        if token == "endmodule":
            return
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            width = None
            if parser.peek() == "[":
                parser.take()
                high = int(parser.take())
                parser.expect(":")
                low = int(parser.take())
                parser.expect("]")
                width = (high, low)
            while True:
                name = parser.take()
                if width is not None:
                    module.widths[name] = width
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                    module.ports.append(name)
                if parser.take() == ";":
                    break
            continue
        if token == "assign":
            left = parser.expression()
            parser.expect("=")
            right = parser.expression()
            parser.expect(";")
            module.assigns.append((left, right))
            continue
        cell = token
        if parser.peek() == "#":
            depth = 0
            while True:
                item = parser.take()
                depth += item == "("
                depth -= item == ")"
                if item == ")" and depth == 0:
                    break
        name = parser.take()
        instance = Instance(cell, name, start, 0)
        parser.expect("(")
        while parser.peek() != ")":
            parser.expect(".")
            pin = parser.take()
            parser.expect("(")
            instance.pins[pin] = parser.expression()
            parser.expect(")")
            if parser.peek() == ",":
                parser.take()
        parser.expect(")")
        parser.expect(";")
        instance.end = parser.tokens[parser.position - 1][1] + 1
        module.instances.append(instance)


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.sinks = {}
        self.outputs = {}
        self.cache = {}

    def sinks_of(self, module):
        # Map each net to the input pins that it drives
        if module.name not in self.sinks:
            sinks = {}
            for instance in module.instances:
                block = self.modules.get(instance.cell)
                for pin, bits in instance.pins.items():
                    if block is not None:
                        if block.directions.get(pin) != "input":
                            continue
                        names = expand_port(block, pin)
                        for net, port_bit in zip(bits, names):
                            sinks.setdefault(net, []).append((instance, port_bit))
                    elif pin not in OUTPUT_PINS:
                        for offset, net in enumerate(bits):
                            sinks.setdefault(net, []).append((instance, pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - offset)))
            for left, right in module.assigns:
                for target, source in zip(left, right):
                    sinks.setdefault(source, []).append((None, target))
            self.sinks[module.name] = sinks
        return self.sinks[module.name]

    def next_stops(self, module, net):
        # Follow buffers, inverters and assigns to the next chain element
        sinks = self.sinks_of(module)
        if module.name not in self.outputs:
            self.outputs[module.name] = {bit for port in module.ports if module.directions[port] == "output"
                                         for bit in expand_port(module, port)}
        outputs = self.outputs[module.name]
        stops = []
        pending = [(net, False)]
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in outputs and current.startswith("scan_out"):
                stops.append(("port", current, None, inverted))
            for instance, pin in sinks.get(current, []):
                if instance is None:
                    pending.append((pin, inverted))
                elif instance.cell in self.modules:
                    if pin.startswith("scan_in"):
                        stops.append(("block", instance, pin, inverted))
                elif is_scan_flop(instance.cell) and pin == "SCD":
                    stops.append(("flop", instance, pin, inverted))
                elif instance.cell.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                    pending.append((instance.pins["X"][0], inverted))
                elif instance.cell.startswith("sg13g2_inv") and pin == "A":
                    pending.append((instance.pins["Y"][0], not inverted))
        return stops

    def trace(self, module, start_net):
        # Walk one chain; return its flop count, end port, polarity and flops
        key = (module.name, start_net)
        if key in self.cache:
            return self.cache[key]
        count = 0
        inverted = False
        flops = []
        net = start_net
        while True:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                where = flops[-1].name if flops else start_net
                if not stops:
                    reason = "nothing follows %s" % where
                else:
                    reason = "%d branches follow %s" % (len(stops), where)
                result = (count, None, inverted, flops, reason)
                break
            kind, target, pin, flipped = stops[0]
            inverted ^= flipped
            if kind == "port":
                result = (count, target, inverted, flops, None)
                break
            if kind == "flop":
                count += 1
                flops.append(target)
                net = target.pins["Q"][0]
                continue
            block = self.modules[target.cell]
            inner = self.trace(block, pin)
            if inner[1] is None:
                result = (count + inner[0], None, inverted, flops, "%s: %s" % (target.name, inner[4]))
                break
            count += inner[0]
            inverted ^= inner[2]
            flops.append(target)
            net = dict(zip(expand_port(block, "scan_out"), target.pins["scan_out"]))[inner[1]]
        self.cache[key] = result
        return result


def expand_port(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]


def count_scan_flops(modules, name):
    module = modules[name]
    count = 0
    for instance in module.instances:
        if is_scan_flop(instance.cell):
            count += 1
        elif instance.cell in modules:
            count += count_scan_flops(modules, instance.cell)
    return count


def plant_break(netlists, modules, top, chain, out_dir):
    # Tie the scan input of the middle flop of one chain to 0 in a copy
    module = modules[top]
    flops = Tracer(modules).trace(module, "scan_in[%d]" % chain)[3]
    if not flops or not is_scan_flop(flops[len(flops) // 2].cell):
        raise SystemExit("scan: plant the break in a netlist whose chain %d has its own flops" % chain)
    victim = flops[len(flops) // 2]
    for index, path in enumerate(netlists):
        text = open(path).read()
        if not re.search(r"\bmodule\s+%s\b" % re.escape(module.name), text):
            continue
        statement = text[victim.start:victim.end]
        broken = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", statement, count=1)
        copy = os.path.join(out_dir, "broken_" + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text[:victim.start] + broken + text[victim.end:])
        netlists[index] = copy
        print("scan: planted a break at %s (SCD tied to 0) in %s" % (victim.name, copy), flush=True)
        return netlists
    raise SystemExit("scan: no netlist holds module %s" % module.name)


def simulate(command, log, prefix):
    # Run the simulator, keep its log and echo the bench's own lines as they come
    started = time.time()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            lines.append(line)
            if prefix in line or "rror" in line or "atal" in line:
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    return status, "".join(lines), time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="tfe_pipe or tfe")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant-break", type=int, default=None, metavar="CHAIN")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    netlists = list(options.netlist)
    errors = []

    # Read the netlists
    started = time.time()
    modules = {}
    for path in netlists:
        parse_netlist(path, modules)
    if options.plant_break is not None:
        netlists = plant_break(netlists, modules, options.top, options.plant_break, options.out)
        modules = {}
        for path in netlists:
            parse_netlist(path, modules)
    top = modules[options.top]
    chains = len(expand_port(top, "scan_in"))
    flops = count_scan_flops(modules, options.top)
    print("scan: %s has %d scan flops and %d chains (read in %.1f s)" % (options.top, flops, chains, time.time() - started), flush=True)
    if flops == 0:
        errors.append("the netlist has no scan flops")

    # Trace every chain through the netlist
    tracer = Tracer(modules)
    traced = {}
    for chain in range(chains):
        count, end, inverted, _, reason = tracer.trace(top, "scan_in[%d]" % chain)
        traced[chain] = count
        if reason is not None:
            errors.append("chain %d is open after %d flops: %s" % (chain, count, reason))
        elif end != "scan_out[%d]" % chain:
            errors.append("chain %d ends on %s" % (chain, end))
        elif inverted:
            errors.append("chain %d inverts its data" % chain)
        print("scan: chain %d traced, %d flops%s" % (chain, count, "" if reason is None else " before it opens"), flush=True)
    if sum(traced.values()) != flops:
        errors.append("the chains hold %d of the %d scan flops" % (sum(traced.values()), flops))

    # Shift a pattern through every chain in the simulator
    longest = max(max(traced.values()), flops // max(chains, 1))
    cycles = 2 * longest + 64
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        for path in os.environ["CELL_MODELS"].split() + [os.path.abspath(path) for path in netlists]:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.environ["SCAN_BENCH"]) + "\n")
    bench_top = "scan_shift_pipe_tb" if options.top == "tfe_pipe" else "scan_shift_top_tb"
    command = os.environ["NETLIST_SIM"].format(files=file_list, top=bench_top, args="+cycles=%d" % cycles)
    print("scan: shifting %d cycles: %s" % (cycles, command), flush=True)
    log = os.path.join(options.out, "sim.log")
    status, output, seconds = simulate(command, log, "scan:")
    print("scan: simulation took %.1f s, exit %d" % (seconds, status), flush=True)
    measured = {}
    for line in output.splitlines():
        match = re.search(r"scan: chain (\d+) delivers the pattern after (\d+) cycles", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
    if status != 0:
        errors.append("the simulation failed (exit %d, log %s)" % (status, log))
    if "scan: shift done" not in output:
        errors.append("the simulation did not finish its shift")

    # Compare the shifted length with the traced one
    for chain in range(chains):
        if chain not in measured:
            errors.append("chain %d delivers no pattern" % chain)
            continue
        if measured[chain] != traced[chain]:
            errors.append("chain %d shifts in %d cycles but holds %d flops" % (chain, measured[chain], traced[chain]))
        print("scan: chain %d from scan_in[%d] to scan_out[%d]: %d flops, %d cycles" % (chain, chain, chain, traced[chain], measured[chain]), flush=True)

    for error in errors:
        print("scan: FAIL %s" % error, flush=True)
    print("scan-shift: %s %s, %d chains, longest %d" % ("FAIL" if errors else "PASS", " ".join(options.netlist), chains, max(traced.values())), flush=True)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
