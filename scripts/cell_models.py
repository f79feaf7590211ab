# ASAP7 cell models for gate simulation

import os
import re
from pathlib import Path

MODEL_FILES = "asap7sc7p5t_*_RVT_TT_*.v"
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STORAGE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Delay storage outputs by one resolution step (10 ps)
# The clock network has no delay in simulation, so a gated or buffered clock reaches its flops a
# few delta cycles late. Without this delay a flop on such a clock would take the value that its
# neighbour has just launched.
OUTPUT_DELAY = "#(0.01)"


class ModelError(Exception):
    pass


def model_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ModelError("cell models: FLOW_HOME is not set")
    folder = Path(home) / "platforms/asap7/verilog/stdcell"
    if not folder.is_dir():
        raise ModelError(f"cell models: {folder} is missing")
    return folder


def read_models():
    modules = {}
    primitives = {}
    files = sorted(model_folder().glob(MODEL_FILES))
    if not files:
        raise ModelError("cell models: no RVT model files found")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"(?ms)^module\s+(\w+).*?^endmodule", text):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"(?ms)^primitive\s+(\w+).*?^endprimitive", text):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def cell_names(netlist_text):
    return sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\\?\S+\s*\(", netlist_text, re.M)))


def write_models(cells, path):
    """Write models for the named cells, each taken from its RVT twin."""
    modules, primitives = read_models()
    parts = ["`timescale 1ns/10ps\n"]
    missing = []
    for cell in cells:
        base, flavour = re.match(r"^(\w+)_ASAP7_75t_(L|R|SL)$", cell).groups()
        if PHYSICAL_CELLS.match(base):
            parts.append(f"module {cell};\nendmodule\n")
            continue
        twin = modules.get(f"{base}_ASAP7_75t_R")
        if twin is None:
            missing.append(cell)
            continue
        text = re.sub(r"^module\s+\w+", f"module {cell}", twin, count=1)
        if STORAGE_CELLS.match(base):
            text, count = re.subn(r"^(\s*)buf \((QN?),", rf"\1buf {OUTPUT_DELAY} (\2,", text, flags=re.M)
            if count != 1:
                missing.append(f"{cell} (no single output buffer to delay)")
        parts.append(text + "\n")
    if missing:
        raise ModelError("cell models: no usable model for " + ", ".join(missing))
    parts.extend(text + "\n" for text in primitives.values())
    Path(path).write_text("\n".join(parts))
    return len(cells)
