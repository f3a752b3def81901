#!/usr/bin/env python3
# ==============================================================================
# gate_cells.py: ASAP7 cell models renamed for the netlist flavours
# ==============================================================================

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["L", "SL", "R"]

# The kit writes every cell as its RVT twin, so each module is repeated under
# the suffix of every flavour that the netlist uses.
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.S | re.M)


def kit_modules(kit):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = (kit / name).read_text()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def local_modules(path):
    text = pathlib.Path(path).read_text()
    return {match.group(1): match.group(0) for match in MODULE.finditer(text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="ASAP7 verilog/stdcell folder")
    parser.add_argument("--clock-gate", required=True, help="ICGx1_ASAP7_75t_L model")
    parser.add_argument("--sequential", help="two-state sequential models (Verilator)")
    parser.add_argument("--clock-to-q", type=float, default=0.0,
                        help="output delay of the kit's flip-flops and latches, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules, primitives = kit_modules(pathlib.Path(args.kit))
    if not modules:
        sys.exit(f"gate_cells: no cell models under {args.kit}")

    # Verilator cannot read the kit's UDP tables, so the sequential cells are
    # taken from the two-state models and the timing blocks are dropped.
    if args.sequential:
        primitives = {}
        sequential = local_modules(args.sequential)
        for cell in list(modules):
            if "altos_" in modules[cell]:
                del modules[cell]
        modules.update(sequential)
        modules = {cell: SPECIFY.sub("", body) for cell, body in modules.items()}

    # Every clock gate size takes the project's own clock gate model
    gate = pathlib.Path(args.clock_gate).read_text()
    gate = re.search(r"^module\s+ICGx1_ASAP7_75t_L\b.*?^endmodule\b", gate, re.S | re.M)
    if not gate:
        sys.exit(f"gate_cells: no ICGx1_ASAP7_75t_L in {args.clock_gate}")
    for cell in [name for name in kit_modules(pathlib.Path(args.kit))[0] if name.startswith("ICG")]:
        modules[cell] = gate.group(0).replace("ICGx1_ASAP7_75t_L", f"{cell}_ASAP7_75t_R")

    # In a zero-delay simulation the clock tree's buffers are ordered only by
    # events, so a flip-flop on an early branch could change its output before
    # the edge reaches a flip-flop on a late branch, which would then take the
    # new value. A small output delay on every flip-flop and latch lets the
    # edge reach all sinks first, as the hold timing of the layout does.
    if args.clock_to_q > 0:
        output = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")
        for cell, body in modules.items():
            if "altos_dff" in body or "altos_latch" in body:
                body, count = output.subn(rf"buf #({args.clock_to_q}) (\1, \2);", body)
                if count == 0:
                    sys.exit(f"gate_cells: no output buffer found in {cell}")
                modules[cell] = body

    lines = ["`timescale 1ns/1ps", ""]
    lines += [body + "\n" for body in primitives.values()]
    for flavour in FLAVOURS:
        for cell, body in sorted(modules.items()):
            lines.append(body.replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{flavour}") + "\n")
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"gate_cells: {len(modules)} cells x {len(FLAVOURS)} flavours -> {args.out}")


if __name__ == "__main__":
    main()
