#!/usr/bin/env python3
# Scan chain breaker
import argparse
import re
import sys


def instance_span(netlist, name):
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", re.MULTILINE)
    found = pattern.search(netlist)
    if not found:
        sys.exit(f"break_chain: instance {name} not found")
    end = netlist.find(");", found.end())
    return found.end(), end


def scan_data_pin(netlist, name):
    start, end = instance_span(netlist, name)
    pin = netlist.find(".SCD(", start, end)
    if pin < 0:
        sys.exit(f"break_chain: instance {name} has no SCD pin")
    net_start = pin + len(".SCD(")
    if netlist[net_start] == "\\":
        net_end = netlist.index(")", re.compile(r"\s").search(netlist, net_start).start())
    else:
        net_end = netlist.index(")", net_start)
    return net_start, net_end


def main():
    parser = argparse.ArgumentParser(description="Drop one flip-flop out of a scan chain in a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    arguments = parser.parse_args()

    # List the chain in shift order
    members = []
    with open(arguments.chains) as listing:
        for line in listing:
            index, name = line.split()
            if int(index) == arguments.chain:
                members.append(name)
    if not 1 <= arguments.position < len(members):
        sys.exit(f"break_chain: position {arguments.position} is outside chain {arguments.chain} "
                 f"of {len(members)} flip-flops")

    with open(arguments.netlist) as source:
        netlist = source.read()

    # Feed the flip-flop from the net ahead of its predecessor, which then drops out of the shift path
    skipped = members[arguments.position - 1]
    target = members[arguments.position]
    skipped_start, skipped_end = scan_data_pin(netlist, skipped)
    bypass = netlist[skipped_start:skipped_end]
    target_start, target_end = scan_data_pin(netlist, target)
    original = netlist[target_start:target_end]
    netlist = netlist[:target_start] + bypass + netlist[target_end:]

    with open(arguments.output, "w") as result:
        result.write(netlist)
    print(f"break_chain: chain {arguments.chain} position {arguments.position}: SCD of {target} "
          f"moved from {original.strip()} to {bypass.strip()}, {skipped} bypassed")


if __name__ == "__main__":
    main()
