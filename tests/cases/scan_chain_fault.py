#!/usr/bin/env python3
# ============================================================================
# scan_chain_fault.py : netlist copy with one scan chain fault
# ============================================================================

import re
import sys

if len(sys.argv) != 5 or sys.argv[1] not in ("break", "swap"):
    sys.exit("usage: scan_chain_fault.py break|swap NETLIST CHAINS OUTPUT")
fault, netlist_path, chains_path, output_path = sys.argv[1:]

# Chain 3 from its middle
chain = 3
order = {}
with open(chains_path) as report:
    for line in report:
        fields = line.split()
        if len(fields) == 5 and fields[0] == "flop" and int(fields[1]) == chain:
            order[int(fields[2])] = re.sub(r"\\(.)", r"\1", fields[4])
if len(order) < 8:
    sys.exit(f"scan_chain_fault.py: chain {chain} not found in {chains_path}")
middle = len(order) // 2

with open(netlist_path) as handle:
    text = handle.read()


def scan_input(name):
    match = re.search(re.escape("\\" + name) + r"\s*\([^;]*?\.SI\(([^()]*)\)", text)
    if not match:
        sys.exit(f"scan_chain_fault.py: no SI connection found for {name}")
    return match


def set_scan_input(name, expression):
    global text
    match = scan_input(name)
    text = text[:match.start(1)] + expression + text[match.end(1):]


# A broken link ties one SI low. A swap exchanges the flops at positions p
# and p+2, which keeps the chain length and parity, so scan_out alone
# cannot see it.
if fault == "break":
    set_scan_input(order[middle], "1'b0")
    print(f"scan_chain_fault.py: chain {chain} position {middle} ({order[middle]}) SI tied low")
else:
    names = [order[middle + step] for step in range(4)]
    old = {name: scan_input(name).group(1) for name in names}
    first, between, second, after = names
    for name, expression in ((second, old[first]), (between, old[after]),
                             (first, old[second]), (after, old[between])):
        set_scan_input(name, expression)
    print(f"scan_chain_fault.py: chain {chain} positions {middle} and {middle + 2} swapped ({first}, {second})")

with open(output_path, "w") as handle:
    handle.write(text)
