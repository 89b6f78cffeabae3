"""Gate-level simulation models of the ASAP7 cells that a netlist uses, for the project's own simulations."""

import os
import re
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MODEL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.MULTILINE)


class ModelError(Exception):
    pass


def used_cells(netlists):
    names = set()
    for netlist in netlists:
        names.update(INSTANCE.findall(Path(netlist).read_text()))
    return names


def write_models(netlists, out_path):
    """Writes the used cells' models to out_path and returns how many were written.

    The kit ships functional models for the RVT cells only. The LVT and SLVT
    cells have the same functions, so each is written as a renamed copy of its
    RVT model. The kit's files repeat their primitives, which are kept once.
    """
    primitives = {}
    modules = {}
    for name in MODEL_FILES:
        path = MODEL_DIR / name
        if not path.is_file():
            raise ModelError(f"cell models not found: {path}")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules.setdefault(match.group(1), match.group(0))

    wanted = used_cells(netlists)
    missing = []
    blocks = []
    for cell in sorted(wanted):
        base, flavour = CELL_SUFFIX.match(cell).groups()
        source = f"{base}_ASAP7_75t_R"
        if source not in modules:
            missing.append(cell)
            continue
        body = modules[source]
        if flavour != "R":
            body = re.sub(rf"\b{source}\b", cell, body)
        blocks.append(body)
    if missing:
        raise ModelError("no model for " + ", ".join(missing))

    out_path = Path(out_path)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    with out_path.open("w") as stream:
        stream.write("// Written at run time from the kit's cell models; not for commit.\n")
        stream.write("`timescale 1ns/1ps\n\n")
        for body in primitives.values():
            stream.write(body + "\n\n")
        for body in blocks:
            stream.write("`celldefine\n" + body + "\n`endcelldefine\n\n")
    return len(blocks)
