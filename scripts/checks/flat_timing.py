# ============================================================================
# flat_timing.py    flat timing of the top with every slice, by corner
# ============================================================================
#
# python3 scripts/checks/flat_timing.py
# python3 scripts/checks/flat_timing.py --top MODULE --partition MODULE --netlist FILE...
#     --spef-top FILE --spef-partition FILE --sdc MODE=FILE...

import argparse
import os
import re
import subprocess
import sys

import inputs
from inputs import verdict

CORNERS = ("SS", "FF")
SDC = {"func": "constraints/moundel_rf.sdc", "shift": "constraints/moundel_rf_shift.sdc"}
TIMEOUT_SECONDS = 1800


# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------

def final_inputs():
    """Netlist and parasitics per corner of each level, from its sign-off run."""
    found = {}
    for level in inputs.CHECKED:
        run = inputs.signoff_run(level)
        database = f"{inputs.BUILD}/{level}/final.odb"
        netlist = os.path.join(run, "layout", "final.v") if run else None
        if not netlist or not os.path.isfile(netlist):
            verdict(f"{level}: final netlist", False, f"no sign-off run with layout/final.v under {inputs.RUNS}")
            continue
        if os.path.isfile(database) and os.path.getmtime(netlist) < os.path.getmtime(database):
            verdict(f"{level}: final netlist", False, f"{netlist} is older than {database}")
            continue
        spef = {corner: os.path.join(run, "parasitics", f"{corner}.spef") for corner in CORNERS}
        missing = [path for path in spef.values() if not os.path.isfile(path)]
        verdict(f"{level}: final netlist and SPEF", not missing,
                f"{netlist}" + (f", missing {' '.join(missing)}" if missing else ", SS and FF parasitics"))
        if not missing:
            found[level] = (netlist, spef)
    return found


def placed_inputs():
    """Netlists of the newest placed databases, without parasitics."""
    netlists = {}
    for level in inputs.CHECKED:
        odb = inputs.newest(level, (3, 1))
        if odb is None:
            verdict(f"{level}: placed netlist", False, "no placed database (3_1 or later)")
            return None
        name = os.path.basename(odb)[:-len(".odb")]
        netlists[level] = inputs.write_netlist(odb, f"{inputs.WORK}/netlists/{level}_{name}.v")
        print(f"note {level}: {odb} stands in, with no parasitics")
    return netlists


# ----------------------------------------------------------------------------
# one session a corner and mode
# ----------------------------------------------------------------------------

def session(label, corner, mode, sdc, design):
    folder = os.path.join(inputs.WORK, "flat_timing", label)
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ,
                       CHECKS_CORNER=corner, CHECKS_MODE=mode, CHECKS_SDC=sdc,
                       CHECKS_LIBERTY=" ".join(inputs.libraries(corner)),
                       CHECKS_NETLISTS=" ".join(design["netlists"]),
                       CHECKS_TOP_MODULE=design["top"], CHECKS_PARTITION=design["partition"],
                       CHECKS_TOP_SPEF=design["spef_top"].get(corner, ""),
                       CHECKS_PARTITION_SPEF=design["spef_partition"].get(corner, ""),
                       CHECKS_REPORT=os.path.join(folder, f"{mode}_{corner}.rpt"))
    log = os.path.join(folder, f"{mode}_{corner}.log")
    with open(log, "w") as output:
        status = subprocess.run(inputs.pinned(["sta", "-no_init", "-no_splash", "-threads", inputs.THREADS,
                                               "-exit", os.path.join(inputs.HERE, "flat_timing.tcl")]),
                                env=environment, stdout=output, stderr=subprocess.STDOUT,
                                timeout=TIMEOUT_SECONDS).returncode
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.startswith("FLAT ")]
    if status or "FLAT END" not in lines:
        verdict(f"flat {mode} {corner}", False, f"sta did not finish, see {log}")
        return
    for line in lines[:-1]:
        match = re.fullmatch(r"FLAT (setup|hold) (\S+) (\S+) (\d+) (\d+)", line)
        if not match:
            verdict(f"flat {mode} {corner}", False, f"unparsed line in {log}: {line}")
            continue
        check, worst, total, failing, partitions = match.groups()
        ok = float(worst) >= 0 and int(partitions) > 0
        verdict(f"flat {mode} {corner}: {check}", ok,
                f"worst {float(worst):+.1f} ps, total {float(total):.1f} ps, {failing} failing endpoints, "
                f"{partitions} partitions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="moundel_rf")
    parser.add_argument("--partition", default="rf_slice")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--spef-top", default="")
    parser.add_argument("--spef-partition", default="")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--label", default="final")
    arguments = parser.parse_args()

    design = {"top": arguments.top, "partition": arguments.partition, "spef_top": {}, "spef_partition": {}}
    modes = dict(entry.split("=", 1) for entry in arguments.sdc) or SDC
    try:
        if arguments.netlist:
            design["netlists"] = arguments.netlist
            for corner in CORNERS:
                design["spef_top"][corner] = arguments.spef_top
                design["spef_partition"][corner] = arguments.spef_partition
            label = arguments.label
        else:
            final = final_inputs()
            if len(final) == len(inputs.CHECKED):
                design["netlists"] = [final["rf_slice"][0], final[inputs.TOP][0]]
                design["spef_partition"] = final["rf_slice"][1]
                design["spef_top"] = final[inputs.TOP][1]
                label = "final"
            else:
                placed = placed_inputs()
                design["netlists"] = [placed["rf_slice"], placed[inputs.TOP]] if placed else []
                label = "placed"
        if design["netlists"]:
            for corner in CORNERS:
                for mode, sdc in modes.items():
                    session(label, corner, mode, sdc, design)
    except Exception as error:
        verdict("flat timing", False, f"{type(error).__name__}: {error}")

    print(f"flat_timing: {'FAIL' if inputs.failures else 'pass'}, {inputs.failures} failed")
    sys.exit(1 if inputs.failures else 0)


if __name__ == "__main__":
    main()
