#!/usr/bin/env python3
"""Writes the instance names under which the equivalence check reads the spare flops of a metal-only stage.

A spare flop that builds a register of the RTL keeps its layout name, which the synthesized netlist does not
know. The check's copy of the final netlist therefore takes the synthesized register's name for it, one line of
layout instance and new name each. A register that the netlist does not hold exactly once is an error.
"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--summary", required=True, help="the metal-only stage's summary, with its registers")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    registers = json.load(open(arguments.summary)).get("registers")
    if not isinstance(registers, dict) or not registers:
        raise SystemExit(f"{arguments.summary} names no registers built from spare flops")
    instances = re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", open(arguments.netlist).read(), re.M)
    lines = []
    for rtl, spare in sorted(registers.items()):
        matches = [name for name in instances if re.sub(r"\$.*", "", name) == rtl]
        if len(matches) != 1:
            raise SystemExit(f"{rtl} is {len(matches)} instances of {arguments.netlist}, not one")
        lines.append(f"{spare} {matches[0]}\n")
    with open(arguments.output, "w") as output:
        output.writelines(lines)
    print(f"eq names: {len(lines)} spare flops take the names of their registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
