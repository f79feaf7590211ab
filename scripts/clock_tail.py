#!/usr/bin/env python3
# Clock sinks outside the skew window, by group

import argparse
import collections
import sys

parser = argparse.ArgumentParser(description="List the sinks of a clock outside the best window of the skew limit")
parser.add_argument("table", help="clock_latency.tsv of make check-clock")
parser.add_argument("--clock", default="l2_clk")
parser.add_argument("--window", type=float, default=80.0, help="skew limit, ps")
args = parser.parse_args()

# Read the latency table
sinks = []
with open(args.table) as table:
    header = table.readline().rstrip("\n").split("\t")
    needed = ["clock", "sink", "kind", "latency_ps", "buffers_above", "net", "driver"]
    if header[:len(needed)] != needed:
        sys.exit(f"clock_tail: {args.table} has columns {header}, expected {needed}")
    for number, line in enumerate(table, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < len(needed):
            sys.exit(f"clock_tail: {args.table}:{number} cannot be read")
        if fields[0] == args.clock:
            sinks.append((float(fields[3]), fields[1], fields[2], int(fields[4]), fields[5], fields[6]))
if not sinks:
    sys.exit(f"clock_tail: no sink of {args.clock} in {args.table}")
sinks.sort()

# Find the window that holds the most sinks
best_start, best_count, end = 0, 0, 0
for start in range(len(sinks)):
    while end < len(sinks) and sinks[end][0] - sinks[start][0] <= args.window:
        end += 1
    if end - start > best_count:
        best_start, best_count = start, end - start
low = sinks[best_start][0]
high = low + args.window
print(f"{args.clock}: {len(sinks)} sinks from {sinks[0][0]:.1f} to {sinks[-1][0]:.1f} ps; "
      f"{best_count} lie in {low:.1f} to {high:.1f} ps, the fullest {args.window:.0f} ps window")

# Group the sinks outside it by the cell that drives their clock net
for side, outside in (("early", [s for s in sinks if s[0] < low]), ("late", [s for s in sinks if s[0] > high])):
    groups = collections.defaultdict(list)
    for sink in outside:
        groups[(sink[5], sink[4])].append(sink)
    print(f"{side}: {len(outside)} sinks in {len(groups)} groups")
    ordered = sorted(groups.items(), key=lambda item: -max(abs(s[0] - (low + high) / 2) for s in item[1]))
    for (driver, net), members in ordered:
        latencies = [s[0] for s in members]
        kinds = sorted({s[2] for s in members})
        print(f"  {len(members):4d} {','.join(kinds):9s} {min(latencies):6.1f} to {max(latencies):6.1f} ps, "
              f"{members[0][3]} buffers above, net {net} from {driver}")
