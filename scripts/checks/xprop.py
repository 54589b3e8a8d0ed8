# ============================================================================
# xprop.py    four-state simulation of the top after reset
# ============================================================================
#
# python3 scripts/checks/xprop.py
# python3 scripts/checks/xprop.py --replace rtl/FILE.sv=tests/cases/FILE.sv --label NAME

import argparse
import os
import re
import subprocess
import sys

import inputs
import scan_shift
from inputs import verdict

MODELS = ["tb/cells/icg_cells.sv", "tb/fakeram7_64x28.sv"]
OUTPUTS = ["op_valid", "op_ckpt_valid", "op_ckpt_row", "op_ckpt_error",
           "pr_valid", "pr_ready", "pt_out_valid", "ring_out"]
TIMEOUT_SECONDS = 3600


def fault_package(folder):
    """Run-time copy of the bench's fault package that Icarus can read.

    Icarus 13 rejects default assignment patterns on unpacked arrays, which
    hold the planted faults. This testbench plants none: the flip array is
    read only while flip_on is set, and ECO 1's per-array faults read as not
    armed while unset, so the copy leaves them unset.
    """
    original = inputs.source("tb/tb_fault_pkg.sv")
    with open(original) as handle:
        text = handle.read()
    copy, count = re.subn(r"\s*=\s*'\{\s*default\s*:[^}]*\}", "", text)
    if count < 1:
        raise RuntimeError(f"{original}: the flip array's default pattern was not found")
    path = os.path.join(folder, "tb_fault_pkg.sv")
    with open(path, "w") as handle:
        handle.write(copy)
    return path


def ring_bits(design):
    """Length of the control ring, as the design's package sets it."""
    packages = [path for path in design if os.path.basename(path) == "moundel_pkg.sv"]
    if len(packages) != 1:
        raise RuntimeError(f"{len(packages)} files named moundel_pkg.sv among the design files")
    with open(packages[0]) as handle:
        match = re.search(r"localparam\s+int\s+RING_BITS\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise RuntimeError(f"{packages[0]}: RING_BITS not found")
    return int(match[1])


def simulate(label, design, models, ring):
    folder = os.path.join(inputs.WORK, "xprop", label)
    os.makedirs(folder, exist_ok=True)
    files = [fault_package(folder)] + models + design + [os.path.join(inputs.HERE, "xprop_tb.sv")]
    binary = os.path.join(folder, "xprop.vvp")
    result = subprocess.run(inputs.pinned(["iverilog", "-g2012", "-s", "xprop_tb", f"-Pxprop_tb.RING_BITS={ring}",
                                           "-o", binary] + files),
                            capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode:
        raise RuntimeError(f"iverilog failed, see {folder}/build.log")

    result = subprocess.run(inputs.pinned(["vvp", "-n", binary]), capture_output=True, text=True,
                            timeout=TIMEOUT_SECONDS)
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XPROP")]
    if result.returncode or "XPROP END" not in lines:
        raise RuntimeError(f"simulation did not finish, see {folder}/run.log")

    found = {}
    for line in lines[:-1]:
        match = re.fullmatch(r"XPROP (\w+) (\d+) (\d+) (\d+) (\d+)", line)
        if not match:
            raise RuntimeError(f"unparsed line in {folder}/run.log: {line}")
        found[match[1]] = tuple(int(match[group]) for group in range(2, 6))
    for name in OUTPUTS:
        if name not in found:
            verdict(f"{label}: {name}", False, "not reported by the testbench")
            continue
        unknown, checked, first, active = found[name]
        detail = f"{unknown} of {checked} cycles unknown after reset, nonzero in {active}"
        verdict(f"{label}: {name}", unknown == 0, detail + (f", first in cycle {first}" if unknown else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=CASE")
    parser.add_argument("--label", default="rtl")
    arguments = parser.parse_args()

    design = inputs.design()["files"]
    for entry in arguments.replace:
        original, replacement = entry.split("=", 1)
        if original not in design:
            verdict("replacement", False, f"{original} is not a design file")
            continue
        design[design.index(original)] = replacement
        print(f"note {arguments.label}: {replacement} is read in place of {original}")

    try:
        ring = ring_bits(design)
        simulate(arguments.label, design, [inputs.source(path) for path in MODELS], ring)
        if not arguments.replace:
            top = inputs.final_netlist(inputs.TOP)
            part = inputs.final_netlist("rf_slice")
            if top and part:
                cells = scan_shift.cell_models(os.path.join(inputs.WORK, "cells"))
                simulate("final", [top, part], [cells, inputs.source("tb/fakeram7_64x28.sv")], ring)
            else:
                verdict("final: netlists", False,
                        f"build/{inputs.TOP}/final.odb and build/rf_slice/final.odb are needed, so only the RTL ran")
    except Exception as error:
        verdict("four-state simulation", False, f"{type(error).__name__}: {error}")

    print(f"xprop: {'FAIL' if inputs.failures else 'pass'}, {inputs.failures} failed")
    sys.exit(1 if inputs.failures else 0)


if __name__ == "__main__":
    main()
