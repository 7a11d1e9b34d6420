#!/usr/bin/env python3
"""$dumpvars calls for the signals and cells under given scopes of the flattened netlist."""
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(?:reg|wire)\s+(?:\[[^\]]*\]\s*)?\\(\S+)\s*(?:\[(\d+):(\d+)\])?\s*(?:=.*)?;\s*$")
INSTANCE = re.compile(r"^\s*\)\s*\\(\S+)\s*\(\s*$")

# Memories wider than this are left out, because Icarus dumps each word as a
# signal of its own
LARGEST_ARRAY = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened netlist written by yosys")
    parser.add_argument("scopes", nargs="+", help="name prefix such as g_soqpsk[0].u_engine")
    parser.add_argument("--top", default="tb_top.dut")
    args = parser.parse_args()

    prefixes = [scope.rstrip(".") + "." for scope in args.scopes]
    calls = []
    skipped = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            declaration = DECLARATION.match(line)
            instance = INSTANCE.match(line)
            if declaration:
                name, high, low = declaration.groups()
            elif instance:
                name, high, low = instance.group(1), None, None
            else:
                continue
            if not any(name.startswith(prefix) for prefix in prefixes):
                continue
            if high is None:
                calls.append(f"$dumpvars(0, {args.top}.\\{name} );")
            elif abs(int(high) - int(low)) < LARGEST_ARRAY:
                for word in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    calls.append(f"$dumpvars(0, {args.top}.\\{name} [{word}]);")
            else:
                skipped += 1

    if not calls:
        sys.exit(f"dump_list: no signal of {', '.join(args.scopes)} in {args.netlist}")
    print("\n".join(calls))
    print(f"dump_list: {len(calls)} dump calls, {skipped} memories left out", file=sys.stderr)


if __name__ == "__main__":
    main()
