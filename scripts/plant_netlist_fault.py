#!/usr/bin/env python3
"""Plant one functional fault in a flat layout netlist.

The fault inverts the D input of the register behind an output port: the
port's driver is followed back through buffers and inverters to a register,
and an inverter is put between that register's D pin and the net that fed
it. An equivalence check of the result against the RTL has to find a
difference one clock after the register loads.

Usage: plant_netlist_fault.py NETLIST PORT OUT
Exits 1, with the reason, when the port, its driver or the register is not
found, so that a test that uses it can't pass on a netlist it did not change.
"""

import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate|inv)\w*$")
REGISTERS = re.compile(r"sg13g2_\w*df\w*$")


def fail(message):
    print(f"plant_netlist_fault: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: plant_netlist_fault.py NETLIST PORT OUT")
    netlist, port, out = sys.argv[1:]
    text = open(netlist).read()

    # Index each instance by the nets on its pins
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        instances.append((cell, name.strip(), pins, match.span(3)))
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                driver[pins[pin]] = len(instances) - 1
    if not instances:
        fail(f"no cell instances read from {netlist}")

    # Follow the port back through buffers and inverters to a register
    net = port
    path = []
    for _ in range(8):
        if net not in driver:
            fail(f"nothing drives {net}")
        cell, name, pins, span = instances[driver[net]]
        path.append(f"{cell} {name}")
        if REGISTERS.match(cell):
            break
        if not BUFFERS.match(cell) or "A" not in pins:
            fail(f"{net} is driven by {cell} {name}, neither a buffer, an inverter nor a register")
        net = pins["A"]
    else:
        fail(f"no register within eight buffers or inverters of {port}")
    if "D" not in pins:
        fail(f"register {name} has no D pin")

    # Put an inverter in front of the register's D pin
    data = pins["D"]
    start, end = span
    body = text[start:end]
    new_body, count = re.subn(r"\.D\(\s*" + re.escape(data) + r"\s*\)", ".D(planted_fault_net)", body)
    if count != 1:
        fail(f"could not rewrite the D pin of {name}")
    ending = text.rindex("endmodule")
    planted = (f" sg13g2_inv_1 planted_fault (.A({data}{' ' if data.startswith(chr(92)) else ''}),\n"
               "    .Y(planted_fault_net));\n")
    text = text[:start] + new_body + text[end:ending] + planted + text[ending:]
    first_wire = text.find("\n wire ")
    if first_wire < 0 or first_wire > start:
        fail("no wire declarations ahead of the cells")
    text = text[:first_wire] + "\n wire planted_fault_net;" + text[first_wire:]
    open(out, "w").write(text)
    print(f"plant_netlist_fault: inverted D of {name} ({cell}) behind {port}, through {' -> '.join(path)}")


if __name__ == "__main__":
    main()
