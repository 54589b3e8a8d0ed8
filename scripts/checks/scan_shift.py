# ============================================================================
# scan_shift.py    scan shift simulation through every chain
# ============================================================================
#
# python3 scripts/checks/scan_shift.py
# python3 scripts/checks/scan_shift.py --top MODULE NETLIST...

import argparse
import os
import re
import subprocess
import sys

import inputs
import netlist
from inputs import verdict

CLOCK_PORTS = {"clk", "ring_clk"}
HIGH_PORTS = {"scan_en", "rst_n", "ring_rst_n"}
MARGIN_CYCLES = 64
FAKERAM = ["tb/tb_fault_pkg.sv", "tb/fakeram7_64x28.sv"]

# read_liberty leaves out the integrated clock gates, so each gets this
# model, the same latch as the testbench's own.
CLOCK_GATE = """
module {name} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
"""


# ----------------------------------------------------------------------------
# cell models
# ----------------------------------------------------------------------------

def cell_models(folder):
    """Verilog of every kit cell at the typical corner, clock gates included."""
    models = os.path.join(folder, "asap7_cells.v")
    if os.path.isfile(models):
        return models
    os.makedirs(folder, exist_ok=True)
    files = inputs.libraries("TT")[:-1]
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    result = subprocess.run(inputs.pinned(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}.tmp"]),
                            capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"yosys read_liberty failed: {result.stderr[-400:]}")

    gates = set()
    for path in files:
        opener = "zcat" if path.endswith(".gz") else "cat"
        text = subprocess.run([opener, path], capture_output=True, text=True).stdout
        gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text))
    with open(models + ".tmp", "a") as handle:
        for name in sorted(gates):
            handle.write(CLOCK_GATE.format(name=name))
    os.replace(models + ".tmp", models)
    return models


# ----------------------------------------------------------------------------
# netlists to simulate
# ----------------------------------------------------------------------------

def stitched_slice():
    """Netlist of the newest slice database whose chains are stitched."""
    odb = inputs.newest("rf_slice", first=(3, 2))
    if odb is None:
        return None, None
    return odb, inputs.write_netlist(odb, f"{inputs.WORK}/netlists/rf_slice_{os.path.basename(odb)[:-4]}.v")


def choose(arguments):
    if arguments.netlists:
        return [(arguments.top, arguments.top, arguments.netlists)]

    runs = []
    slice_final = inputs.final_netlist("rf_slice")
    top_final = inputs.final_netlist(inputs.TOP)
    if slice_final:
        runs.append(("rf_slice", "rf_slice", [slice_final]))
    else:
        verdict("rf_slice: final netlist", False, "build/rf_slice/final.odb does not exist yet")
        odb, placed = stitched_slice()
        if placed is None:
            verdict("rf_slice: placed netlist", False, "no stitched database (3_2_scan_chains or later)")
        else:
            print(f"note rf_slice: the placed and stitched {odb} stands in for the final netlist")
            runs.append(("rf_slice_placed", "rf_slice", [placed]))
    if top_final and slice_final:
        runs.append((inputs.TOP, "moundel_rf", [top_final, slice_final]))
    else:
        verdict(f"{inputs.TOP}: final netlist", False,
                f"build/{inputs.TOP}/final.odb and build/rf_slice/final.odb are needed, so the top's chains are not flushed")
    return runs


# ----------------------------------------------------------------------------
# simulation
# ----------------------------------------------------------------------------

def wrapper(module, path):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_in":
            connections.append(f"    .{port} (scan_in)")
        elif port == "scan_out":
            connections.append(f"    .{port} (scan_out)")
        elif direction == "input" and port in CLOCK_PORTS:
            connections.append(f"    .{port} (clk)")
        elif direction == "input":
            connections.append(f"    .{port} ({'1' if port in HIGH_PORTS else '0'})")
        else:
            connections.append(f"    .{port} ()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(files, chains, cycles, folder):
    log = os.path.join(folder, "shift.log")
    build = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "-j", inputs.THREADS,
               "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-ZERODLY",
               f"-I{folder}", f"+define+SCAN_CHAINS={chains}", f"+define+SCAN_CYCLES={cycles}",
               f'+define+SCAN_LOG="{os.path.abspath(log)}"', "--Mdir", build,
               *files, os.path.join(inputs.HERE, "scan_shift_tb.sv")]
    result = subprocess.run(inputs.pinned(command), capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as output:
        output.write(result.stdout + result.stderr)
    if result.returncode:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("%Error")]
        raise RuntimeError(f"verilator failed ({len(errors)} errors, first: {errors[0] if errors else 'none'}), "
                           f"see {folder}/build.log")
    with open(os.path.join(folder, "run.log"), "w") as output:
        if subprocess.run(inputs.pinned([os.path.join(build, "Vscan_shift_tb")]),
                          stdout=output, stderr=subprocess.STDOUT).returncode:
            raise RuntimeError(f"simulation failed, see {folder}/run.log")

    sequence = []
    with open(log) as handle:
        for line in handle:
            match = re.fullmatch(r"([01]+) ([01]+)\n", line)
            if not match or len(match[1]) != chains or len(match[2]) != chains:
                raise RuntimeError(f"unparsed line in {log}: {line.strip()}")
            sequence.append((match[1][::-1], match[2][::-1]))
    if len(sequence) != cycles:
        raise RuntimeError(f"{log} holds {len(sequence)} cycles of {cycles}")
    return sequence


def delays(sequence, chain, longest):
    """Every delay and polarity at which a chain's output repeats its input."""
    found = []
    for delay in range(1, longest):
        for inverted in (0, 1):
            if all(int(sequence[cycle][1][chain]) == int(sequence[cycle - delay][0][chain]) ^ inverted
                   for cycle in range(delay, len(sequence))):
                found.append((delay, inverted))
    return found


# ----------------------------------------------------------------------------
# one netlist
# ----------------------------------------------------------------------------

def check(label, top, files, cells_file, cells):
    modules = netlist.read(files)
    if top not in modules:
        raise RuntimeError(f"no module {top} in {' '.join(files)}")
    module = modules[top]
    chains = len(module.bits("scan_out"))
    outputs = [f"scan_out[{chain}]" for chain in range(chains)]

    cache = {}
    expected = {}
    for chain, output in enumerate(outputs):
        try:
            flops, inversions, source = netlist.trace(module, output, cells, modules, cache)
        except netlist.NetlistError as error:
            verdict(f"{label}: chain {chain} trace", False, str(error))
            continue
        ok = source == f"scan_in[{chain}]" and flops > 0
        expected[chain] = (flops, inversions % 2) if ok else None
        if not ok:
            verdict(f"{label}: chain {chain} trace", False, f"{output} comes from {source} through {flops} flops")

    traced = [entry for entry in expected.values() if entry]
    longest = max([entry[0] for entry in traced], default=0)
    cycles = 2 * longest + MARGIN_CYCLES
    folder = os.path.join(inputs.WORK, "scan", label)
    os.makedirs(folder, exist_ok=True)
    wrapper(module, os.path.join(folder, "scan_shift_dut.svh"))
    sequence = simulate([cells_file] + [inputs.source(path) for path in FAKERAM] + files, chains, cycles, folder)

    for chain, entry in expected.items():
        if entry is None:
            continue
        flops, inverted = entry
        seen = delays(sequence, chain, cycles - MARGIN_CYCLES)
        polarity = "inverted" if inverted else "true"
        figure = f"{flops} flops, scan_out {polarity}, {cycles - flops} bits compared"
        if seen == [(flops, inverted)]:
            verdict(f"{label}: chain {chain}", True, figure)
        else:
            shown = ", ".join(f"{delay} {'inverted' if flip else 'true'}" for delay, flip in seen) or "none"
            verdict(f"{label}: chain {chain}", False, f"{figure}; delays seen: {shown}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rf_slice")
    parser.add_argument("netlists", nargs="*")
    arguments = parser.parse_args()

    try:
        cells_file = cell_models(os.path.join(inputs.WORK, "cells"))
        cells = {name: module.directions for name, module in netlist.read([cells_file], ports_only=True).items()}
        for label, top, files in choose(arguments):
            check(label, top, files, cells_file, cells)
    except Exception as error:
        verdict("scan shift", False, f"{type(error).__name__}: {error}")

    print(f"scan_shift: {'FAIL' if inputs.failures else 'pass'}, {inputs.failures} failed")
    sys.exit(1 if inputs.failures else 0)


if __name__ == "__main__":
    main()
