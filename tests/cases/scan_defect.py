#!/usr/bin/env python3
# Broken scan netlists for the scan shift check

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--defect", choices=["enable", "cut"], required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
flops = list(re.finditer(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\(.*?\);", text, re.M | re.S))
if not flops:
    sys.exit("scan defect: no scan flop in the netlist")
flop = flops[len(flops) // 2]
pin = "SE" if arguments.defect == "enable" else "SI"

# Tie one flop's scan enable or scan input low
# A low SE makes the flop capture D while its neighbours shift. A low SI cuts its chain in two.
statement, count = re.subn(rf"\.{pin}\((\\\S+\s|[^\s()]+)\s*\)", f".{pin}(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"scan defect: {flop.group(1)} has no {pin} connection")
open(arguments.out, "w").write(text[:flop.start()] + statement + text[flop.end():])
print(f"scan defect: {pin} of {flop.group(1).strip()} tied low in {arguments.out}")
