# ----------------------------------------------------------------------------
# cells.py
# Simulation models of the kit's cells and macros
# ----------------------------------------------------------------------------

import gzip
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

MACRO_MODELS = ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")

LIBERTY = [
    ("AO", "211120", True), ("INVBUF", "220122", True), ("OA", "211120", True),
    ("SIMPLE", "211120", True), ("SEQ", "220123", False),
]

# The clock gate's simulation model, renamed for each threshold flavour
CLOCK_GATE_MODEL = os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_R.sv")


def clock_gate_model(name):
    with open(CLOCK_GATE_MODEL) as file:
        text = file.read()
    model, count = re.subn(r"^module ICGx1_ASAP7_75t_R\b", f"module {name}", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"{CLOCK_GATE_MODEL} does not define ICGx1_ASAP7_75t_R")
    return model


def liberty_models(out):
    # Yosys writes a model of every cell with a function from the slow
    # Liberty files of the three threshold voltages.
    lib_dir = os.path.join(out, "lib")
    os.makedirs(lib_dir, exist_ok=True)
    commands = []
    for tag in ("R", "L", "SL"):
        for part, date, packed in LIBERTY:
            stem = f"asap7sc7p5t_{part}_{tag}VT_SS_nldm_{date}.lib"
            source = os.path.join(PLATFORM_DIR, "lib", "NLDM", stem + (".gz" if packed else ""))
            target = os.path.join(lib_dir, stem)
            if not os.path.exists(target):
                opener = gzip.open if packed else open
                with opener(source, "rb") as inp, open(target, "wb") as outp:
                    outp.write(inp.read())
            commands.append(f"read_liberty -ignore_miss_func {target}")
    path = os.path.join(out, "cells.v")
    commands.append(f"write_verilog -noattr {path}")
    subprocess.run(["yosys", "-q", "-l", os.path.join(out, "cells.log"), "-p", "; ".join(commands)],
                   check=True, timeout=600)
    with open(path) as file:
        return path, set(re.findall(r"^module (\S+)\(", file.read(), re.M))


def models(modules, out):
    """Model files for every master in the netlist modules, written to out."""
    path, known = liberty_models(out)
    defined = set(modules) | set(MACRO_MODELS) | known
    text = []
    missing = set()
    for module in modules.values():
        for inst in module.instances:
            master = inst.master
            if master in defined:
                continue
            # read_liberty leaves the clock gates out, since their function
            # is a state table.
            if CLOCK_GATE.match(master):
                text.append(clock_gate_model(master))
            elif not inst.pins:
                text.append(f"\nmodule {master};\nendmodule\n")
            else:
                missing.add(master)
                continue
            defined.add(master)
    if missing:
        raise RuntimeError(f"no simulation model for {', '.join(sorted(missing))}")
    extra = os.path.join(out, "extra_cells.sv")
    with open(extra, "w") as file:
        file.write("".join(text))
    macros = [os.path.join(ROOT, "sim", f"{name}.sv") for name in MACRO_MODELS]
    return [path, extra, *macros]
