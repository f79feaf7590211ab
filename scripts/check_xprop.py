#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models
import check_report

KEY = "xprop_outputs"
SIMULATION_SECONDS = 300

report = check_report.Report("check-xprop", KEY)
progress = report.progress
result = report.result
finish = report.finish


class ModelError(Exception):
    pass


def skip_space(text, position):
    while True:
        match = re.compile(r"\s+|//[^\n]*").match(text, position)
        if not match or match.end() == position:
            return position
        position = match.end()


def closing_parenthesis(text, position):
    depth = 0
    for index in range(position, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index
    raise ModelError("unbalanced parentheses")


def parse_statements(text, position):
    """Parse if/begin/end blocks and nonblocking assignments up to the closing end."""
    statements = []
    while True:
        position = skip_space(text, position)
        if re.compile(r"end\b").match(text, position):
            return statements, position + 3
        if re.compile(r"if\s*\(").match(text, position):
            opening = text.index("(", position)
            closing = closing_parenthesis(text, opening)
            condition = text[opening + 1:closing]
            position = skip_space(text, closing + 1)
            if not re.compile(r"begin\b").match(text, position):
                raise ModelError("an if without begin")
            body, position = parse_statements(text, position + 5)
            if re.compile(r"\s*else\b").match(text, position):
                raise ModelError("an else branch")
            statements.append(("if", condition, body))
            continue
        end = text.find(";", position)
        statement = text[position:end]
        if end < 0 or "<=" not in statement:
            raise ModelError(f"the statement '{statement.strip()[:40]}'")
        target, value = statement.split("<=", 1)
        statements.append(("assign", target.strip(), value.strip()))
        position = end + 1


def targets(statements):
    found = []
    for statement in statements:
        if statement[0] == "if":
            found += targets(statement[2])
        else:
            found.append(re.sub(r"\[.*$", "", statement[1]) if "[" in statement[1] else statement[1])
    return list(dict.fromkeys(found))


def poison(names, memories, indent):
    lines = []
    for name in names:
        if name in memories:
            lines.append(f"{indent}for (int entry = 0; entry < {memories[name]}; entry++) {name}[entry] <= 'x;")
        else:
            lines.append(f"{indent}{name} <= 'x;")
    return lines


def pessimistic(statements, memories, indent):
    """Rewrite statements so that an unknown condition or write address gives unknown results."""
    lines = []
    for statement in statements:
        if statement[0] == "if":
            _, condition, body = statement
            lines.append(f"{indent}if ((^({condition})) === 1'bx) begin")
            lines += poison(targets(body), memories, indent + "  ")
            lines.append(f"{indent}end else if ({condition}) begin")
            lines += pessimistic(body, memories, indent + "  ")
            lines.append(f"{indent}end")
            continue
        _, target, value = statement
        indexed = re.match(r"^(\w+)\[(.+)\]$", target)
        if indexed and indexed.group(1) in memories:
            lines.append(f"{indent}if ((^({indexed.group(2)})) === 1'bx) begin")
            lines += poison([indexed.group(1)], memories, indent + "  ")
            lines.append(f"{indent}end else begin")
            lines.append(f"{indent}  {target} <= {value};")
            lines.append(f"{indent}end")
        else:
            lines.append(f"{indent}{target} <= {value};")
    return lines


def four_state_model(source, destination):
    """Write a run-time copy of a macro model with pessimistic handling of unknown controls."""
    text = Path(source).read_text()
    memories = {name: int(size) for name, size in
                re.findall(r"logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*\[(\d+)\]\s*;", text)}
    header = re.compile(r"always_ff\s*@\(\s*posedge\s+\w+\s*\)\s*begin\b")
    pieces = []
    position = 0
    blocks = 0
    for match in header.finditer(text):
        if match.start() < position:
            continue
        statements, end = parse_statements(text, match.end())
        pieces.append(text[position:match.end()])
        pieces.append("\n" + "\n".join(pessimistic(statements, memories, "    ")) + "\n  end")
        position = end
        blocks += 1
    if blocks == 0:
        raise ModelError("no always_ff block")
    pieces.append(text[position:])
    Path(destination).write_text("".join(pieces))
    return blocks


def simulate(name, sources, top_cells, build):
    """Compile and run the testbench around one view of the design."""
    build.mkdir(parents=True, exist_ok=True)
    cells_file = build / "cells.v"
    try:
        cell_models.write_models(top_cells, cells_file)
    except cell_models.ModelError as error:
        result(False, f"{name}: {error}")
        return
    testbench = Path(__file__).resolve().parent / "xprop_tb.sv"
    command = ["iverilog", "-g2012", "-o", str(build / "xprop.vvp"), "-s", "xprop_tb",
               str(testbench), *sources, str(cells_file)]
    progress(f"{name}: compiling {len(sources)} files with Icarus Verilog")
    with open(build / "compile.log", "w") as log:
        compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        result(False, f"{name}: iverilog failed, see {build / 'compile.log'}")
        return
    progress(f"{name}: simulating reset of both domains, register reads, one patch, its wave and record")
    try:
        run = subprocess.run(["vvp", "-n", str(build / "xprop.vvp")], capture_output=True, text=True,
                             timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        result(False, f"{name}: simulation ran past {SIMULATION_SECONDS} s")
        return
    (build / "xprop.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("xprop: "):
            print(f"      {name}: {line[7:]}")
    summary = re.search(r"^xprop: done, (\d+) samples, (\d+) unknown$", run.stdout, re.M)
    missing = re.findall(r"^xprop: MISSING (.*)$", run.stdout, re.M)
    if run.returncode != 0 or not summary:
        result(False, f"{name}: simulation did not finish, see {build / 'xprop.log'}")
        return
    for item in missing:
        result(False, f"{name}: stimulus incomplete, no {item}")
    samples, unknown = map(int, summary.groups())
    result(samples > 0 and unknown == 0, f"{name}: {unknown} unknown of {samples} output samples after reset")


# Read arguments
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="synthesized netlist")
parser.add_argument("--design", help="design.json, for the RTL run")
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--build", required=True)
arguments = parser.parse_args()
build = Path(arguments.build)
if not arguments.netlist and not arguments.design:
    parser.error("give --netlist, --design or both")

# Make the four-state macro models
macro_folder = build / "macros"
macro_folder.mkdir(parents=True, exist_ok=True)
macros = []
for source in arguments.macros:
    destination = macro_folder / Path(source).name
    try:
        blocks = four_state_model(source, destination)
    except (ModelError, OSError) as error:
        result(False, f"can't make a four-state model of {source}: {error}")
        finish()
    macros.append(str(destination))
    progress(f"four-state model of {Path(source).stem}: {blocks} clocked blocks")

# Simulate the synthesized netlist
if arguments.netlist:
    if not Path(arguments.netlist).is_file():
        result(False, f"netlist {arguments.netlist} is missing")
    else:
        cells = cell_models.cell_names(Path(arguments.netlist).read_text())
        simulate("netlist", [arguments.netlist, *macros], cells, build / "netlist")

# Simulate the RTL
if arguments.design:
    design = json.loads(Path(arguments.design).read_text())
    files = design.get("files", [])
    missing = [name for name in files if not Path(name).is_file()]
    if not files or missing:
        result(False, f"RTL files missing: {' '.join(missing) or 'none listed'}")
    else:
        cells = cell_models.cell_names("".join(Path(name).read_text() for name in files))
        simulate("RTL", [*files, *macros], cells, build / "rtl")

finish()
