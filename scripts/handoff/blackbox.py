#!/usr/bin/env python3
"""Port-only ppi_bank for the top's netlist."""

import argparse
import re
import sys

PLACEMENTS = 4


def read_ports(netlist):
    """Port names in order and their declarations, from the module header of a written netlist."""
    names = []
    declarations = {}
    with open(netlist) as stream:
        header = ""
        for line in stream:
            header += line
            if ");" in line:
                break
        names = re.findall(r"[A-Za-z_]\w*", header.split("(", 1)[1])
        for line in stream:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                declarations[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
            elif re.match(r"\s*(wire|endmodule|\w+\s+\S+\s*\()", line):
                break
    return names, declarations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bank_netlist")
    parser.add_argument("top_netlist")
    parser.add_argument("stub")
    args = parser.parse_args()
    failures = []

    # declare the partition's ports and nothing else
    names, declarations = read_ports(args.bank_netlist)
    missing = [name for name in names if name not in declarations]
    if not names or missing:
        print(f"FAIL blackbox: no port list in {args.bank_netlist} (undeclared: {missing})")
        return 1
    with open(args.stub, "w") as stream:
        stream.write("// ppi_bank, ports only\n\n")
        stream.write(f"module ppi_bank ({', '.join(names)});\n")
        for name in names:
            direction, width = declarations[name]
            stream.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        stream.write("endmodule\n")
    print(f"blackbox: {args.stub} with {len(names)} ports")

    # check the top against it
    # The top's netlist must place the partition four times and leave its module undefined.
    with open(args.top_netlist) as stream:
        text = stream.read()
    if re.search(r"^\s*module\s+ppi_bank\b", text, re.M):
        failures.append(f"{args.top_netlist} defines ppi_bank itself")
    instances = re.findall(r"^\s*ppi_bank\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    print(f"blackbox: {args.top_netlist} places ppi_bank {len(instances)} times")
    if len(instances) != PLACEMENTS:
        failures.append(f"{args.top_netlist} places ppi_bank {len(instances)} times, not {PLACEMENTS}")
    for instance, connections in instances:
        used = re.findall(r"\.(\w+)\s*\(", connections)
        unknown = sorted(set(used) - set(names))
        unconnected = sorted(set(names) - set(used))
        if unknown:
            failures.append(f"{instance} connects {unknown}, which ppi_bank does not have")
        if unconnected:
            print(f"blackbox: {instance} leaves {', '.join(unconnected)} unconnected")

    for failure in failures:
        print(f"FAIL blackbox: {failure}")
    if failures:
        return 1
    print(f"PASS blackbox: {len(names)} ports, {len(instances)} placements in the top's netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
