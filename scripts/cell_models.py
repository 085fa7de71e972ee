# ASAP7 cell models for netlist simulation, built at run time from the platform's Verilog

import os
import re

STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
FLOP = re.compile(r"^\s*((?:DFF|SDF)\w*_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\(", re.M)


def write_models(path):
    """Write every cell in its R, L and SL flavour and return the path.

    The platform ships RVT models only, and the netlist mixes all three flavours,
    which share their logic. Flop and latch outputs get 10 ps so that data launched
    at a core edge never races the zero-delay clock tree in Icarus."""
    names = sorted(name for name in os.listdir(STDCELL) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    names.append("empty.v")
    text = ""
    for name in names:
        with open(os.path.join(STDCELL, name)) as handle:
            text += handle.read() + "\n"
    if "module ICGx1_ASAP7_75t_R" not in text or "module SDFHx1_ASAP7_75t_R" not in text:
        raise RuntimeError(f"cell models missing in {STDCELL}")
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    flavours = [text]
    for suffix in ("L", "SL"):
        flavours.append(re.sub(r"(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text))
    with open(path, "w") as handle:
        handle.write("\n".join(flavours))
    return path


def hier(name):
    """Hierarchical name of a netlist instance for a bench reference."""
    return name + " " if name.startswith("\\") else name
