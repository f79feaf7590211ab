#!/usr/bin/env python3
# Netlist with a control register that never resets

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--register", default="ahb_hresp$")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
pattern = rf"^\s*DFF\w+\s+\\{re.escape(arguments.register)}\S*\s*\(.*?\);"
flop = re.search(pattern, text, re.M | re.S)
if not flop:
    sys.exit(f"xprop defect: no flop named {arguments.register}")
output = re.search(r"\.QN\(([^()]+)\)", flop.group(0))
if not output:
    sys.exit(f"xprop defect: {arguments.register} has no QN connection")

# Feed the flop from its own output
# It then keeps its power-up value, unknown in simulation, however long the reset is held.
statement, count = re.subn(r"\.D\(([^()]+)\)", f".D({output.group(1)})", flop.group(0))
if count != 1:
    sys.exit(f"xprop defect: {arguments.register} has no D connection")
open(arguments.out, "w").write(text[:flop.start()] + statement + text[flop.end():])
print(f"xprop defect: {arguments.register} fed from its own QN in {arguments.out}")
