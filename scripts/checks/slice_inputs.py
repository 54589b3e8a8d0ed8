# ============================================================================
# slice_inputs.py    slice setup and hold at its input transition budget
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

import inputs
from inputs import verdict

CORNERS = {"SS": "max", "FF": "min"}
SDC = "constraints/rf_slice.sdc"
BUDGET = 250.0
TIMEOUT_SECONDS = 900


# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------

def signoff_inputs():
    """Netlist and parasitics per corner from the slice's sign-off run, or None."""
    run = inputs.signoff_run("rf_slice")
    netlist = os.path.join(run, "layout", "final.v") if run else None
    if not netlist or not os.path.isfile(netlist):
        verdict("slice_inputs: final netlist", False, f"no sign-off run with layout/final.v under {inputs.RUNS}")
        return None
    database = f"{inputs.BUILD}/rf_slice/final.odb"
    if os.path.isfile(database) and os.path.getmtime(netlist) < os.path.getmtime(database):
        verdict("slice_inputs: final netlist", False, f"{netlist} is older than {database}")
        return None
    spef = {corner: os.path.join(run, "parasitics", f"{corner}.spef") for corner in CORNERS}
    return netlist, spef


def given_inputs(arguments):
    spef = {"SS": arguments.spef_ss, "FF": arguments.spef_ff}
    missing = [f"--spef-{corner.lower()}" for corner, path in spef.items() if not path]
    if missing:
        verdict("slice_inputs: parasitics", False, f"{' and '.join(missing)} not given")
        return None
    return arguments.netlist, spef


# ----------------------------------------------------------------------------
# one session a corner
# ----------------------------------------------------------------------------

def session(label, corner, netlist, spef, sdc, transition):
    side = CORNERS[corner]
    check = {"max": "setup", "min": "hold"}[side]
    folder = os.path.join(inputs.WORK, "slice_inputs", label)
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ,
                       CHECKS_SIDE=side, CHECKS_SDC=sdc, CHECKS_NETLIST=netlist, CHECKS_SPEF=spef,
                       CHECKS_LIBERTY=" ".join(inputs.libraries(corner)),
                       CHECKS_TRANSITION="" if transition is None else f"{transition:g}",
                       CHECKS_REPORT=os.path.join(folder, f"{corner}.rpt"))
    log = os.path.join(folder, f"{corner}.log")
    try:
        with open(log, "w") as output:
            status = subprocess.run(inputs.pinned(["sta", "-no_init", "-no_splash", "-threads", inputs.THREADS,
                                                   "-exit", os.path.join(inputs.HERE, "slice_inputs.tcl")]),
                                    env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_SECONDS).returncode
    except subprocess.TimeoutExpired:
        verdict(f"slice_inputs {corner}", False, f"sta ran past {TIMEOUT_SECONDS} s, see {log}")
        return
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.startswith("SLICE ")]
    if status or "SLICE END" not in lines:
        verdict(f"slice_inputs {corner}", False, f"sta did not finish (exit status {status}), see {log}")
        return

    # parsed figures
    found = {}
    patterns = {
        "ports": r"SLICE ports (\d+) (\S+) (\S+) (\S+)",
        "loads": r"SLICE loads (\S+) (\S+)",
        "all": rf"SLICE all {check} (\S+) (\S+) (\d+)",
        "inputs": rf"SLICE inputs {check} (\S+) (\d+) (\S+) (\S+)",
    }
    for line in lines[:-1]:
        kind = (line.split() + [""])[1]
        match = re.fullmatch(patterns.get(kind, r"$^"), line)
        if not match or kind in found:
            verdict(f"slice_inputs {corner}", False, f"unparsed line in {log}: {line}")
            continue
        found[kind] = match.groups()
    for kind in patterns:
        if kind not in found:
            verdict(f"slice_inputs {corner}: {kind}", False, f"no figures in {log}")
    if len(found) < len(patterns):
        return

    # transition applied
    count, least, port, clock = found["ports"]
    worst_load, load_pin = found["loads"]
    budget = BUDGET if transition is None else transition
    # The clock pin stays behind BUFx2, as in sign-off, so its slew is only
    # reported.
    ok = float(least) >= budget - 0.5
    verdict(f"slice_inputs {corner}: input transition", ok,
            f"{count} inputs, least {float(least):.1f} ps ({port}) against {budget:.0f} ps, clk {float(clock):.1f} ps; "
            f"worst first load {float(worst_load):.1f} ps at {load_pin}")

    # slack
    worst, total, failing = found["all"]
    verdict(f"slice_inputs {corner} {check}: all endpoints", float(worst) >= 0,
            f"worst {float(worst):+.1f} ps, total {float(total):.1f} ps, {failing} failing endpoints")
    worst, failing, start, end = found["inputs"]
    verdict(f"slice_inputs {corner} {check}: input paths", float(worst) >= 0,
            f"worst {float(worst):+.1f} ps, {failing} failing endpoints, worst from {start} to {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="")
    parser.add_argument("--spef-ss", default="")
    parser.add_argument("--spef-ff", default="")
    parser.add_argument("--sdc", default=SDC)
    parser.add_argument("--transition", type=float, metavar="PS")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    try:
        found = given_inputs(arguments) if arguments.netlist else signoff_inputs()
        if found:
            netlist, spef = found
            missing = [path for path in [netlist, arguments.sdc, *spef.values()] if not os.path.isfile(path)]
            verdict("slice_inputs: inputs", not missing,
                    f"missing {' '.join(missing)}" if missing else f"{netlist}, SS {spef['SS']}, FF {spef['FF']}")
            if not missing:
                label = arguments.label or ("given" if arguments.netlist else "final")
                for corner in CORNERS:
                    session(label, corner, netlist, spef[corner], arguments.sdc, arguments.transition)
    except Exception as error:
        verdict("slice_inputs", False, f"{type(error).__name__}: {error}")

    print(f"slice_inputs: {'FAIL' if inputs.failures else 'pass'}, {inputs.failures} failed")
    sys.exit(1 if inputs.failures else 0)


if __name__ == "__main__":
    main()
