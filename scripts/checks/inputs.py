# ============================================================================
# inputs.py    databases, netlists and sign-off runs of both levels
# ============================================================================

import glob
import json
import os
import re
import subprocess

LEVELS = ("rf_slice", "moundel_rf")
BUILD = os.environ.get("CHECKS_BUILD", "build")
RUNS = os.environ.get("CHECKS_RUNS", os.path.join(BUILD, "signoff"))

# CHECKS_TOP names the top's build folder and sign-off run. A top other than
# moundel_rf, such as an ECO's, keeps its work and logs apart.
TOP = os.environ.get("CHECKS_TOP", "moundel_rf")
CHECKED = ("rf_slice", TOP)
DESIGN = "design.json" if TOP == "moundel_rf" else os.path.join("designs", f"{TOP}.json")
WORK = os.path.join(BUILD, "checks") if TOP == "moundel_rf" else os.path.join(BUILD, "checks", TOP)

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LIBRARY = os.path.join(PLATFORM, "lib/NLDM")
THREADS = os.environ.get("CHECKS_THREADS", "2")
CPUS = os.environ.get("CHECKS_CPUS", "")
HERE = os.path.dirname(os.path.abspath(__file__))

failures = 0
misses = 0


def verdict(item, ok, detail=""):
    global failures
    print(f"{'pass' if ok else 'FAIL':4} {item:40} {detail}", flush=True)
    if not ok:
        failures += 1


def pinned(command):
    return ["taskset", "-c", CPUS] + command if CPUS else command


# ----------------------------------------------------------------------------
# design and bench sources of the top under check
# ----------------------------------------------------------------------------

def design():
    """Design description of the top under check."""
    with open(DESIGN) as handle:
        return json.load(handle)


def source(path):
    """A file of rtl/, model/ or tb/, or its patched copy where the design names one."""
    root = os.path.dirname(os.path.dirname(design()["model"]))
    return os.path.join(root, path) if root else path


def bench_sources():
    """RTL, cell models, testbench and gate probes of the gate check, in compile order."""
    description = design()
    bench = description["bench"]["files"]
    packages = [path for path in bench if path.endswith("_pkg.sv")]
    return (description["files"] + [source("tb/cells/icg_cells.sv")] + packages
            + [source("tb/fakeram7_64x28.sv")] + [path for path in bench if path not in packages]
            + [source("tb/gate_activity.sv")])


# ----------------------------------------------------------------------------
# stage databases
# ----------------------------------------------------------------------------

def stage_key(path):
    name = os.path.basename(path)[:-len(".odb")]
    if name == "final":
        return (9, 9)
    match = re.match(r"^(\d)_(\d)_", name)
    return (int(match[1]), int(match[2])) if match else None


def stages(level, first=(0, 0), last=(9, 9)):
    """Stage databases of a level from one stage to another."""
    found = [(stage_key(path), path) for path in glob.glob(f"{BUILD}/{level}/*.odb")]
    # an ECO's own databases (eco_placed.odb) carry no stage number
    return [path for key, path in sorted(item for item in found if item[0]) if first <= key <= last]


def newest(level, first=(0, 0), last=(9, 9)):
    """The stage database written last, so that a stale later stage is passed over."""
    return max(stages(level, first, last), key=os.path.getmtime, default=None)


# ----------------------------------------------------------------------------
# sign-off runs
# ----------------------------------------------------------------------------

def signoff_run(level):
    """Folder of the level's whole sign-off run, or None."""
    for folder in (f"{RUNS}/{level}_full", f"{RUNS}/{level}"):
        report = os.path.join(folder, "report.json")
        if os.path.isfile(report):
            with open(report) as handle:
                if not json.load(handle).get("early"):
                    return folder
    return None


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def libraries(corner):
    """Liberty of every Vt flavour at one corner (SS, TT or FF), arrays last."""
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            pattern = f"{LIBRARY}/asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"
            found = sorted(glob.glob(pattern))
            if not found:
                raise FileNotFoundError(pattern)
            files.append(found[0])
    return files + [f"{LIBRARY}/fakeram7_64x28.lib"]


# ----------------------------------------------------------------------------
# netlists
# ----------------------------------------------------------------------------

def write_netlist(odb, verilog):
    """Write the Verilog of a database, unless a newer copy exists."""
    if os.path.isfile(verilog) and os.path.getmtime(verilog) > os.path.getmtime(odb):
        return verilog
    os.makedirs(os.path.dirname(verilog), exist_ok=True)
    environment = dict(os.environ, CHECKS_ODB=odb, CHECKS_VERILOG=verilog + ".tmp")
    result = subprocess.run(pinned(["openroad", "-no_init", "-no_splash", "-threads", THREADS,
                                    "-exit", os.path.join(HERE, "write_netlist.tcl")]),
                            env=environment, capture_output=True, text=True)
    if result.returncode or not os.path.isfile(verilog + ".tmp"):
        raise RuntimeError(f"write_verilog of {odb} failed: {result.stdout[-400:]}{result.stderr[-400:]}")
    os.replace(verilog + ".tmp", verilog)
    return verilog


def final_netlist(level):
    """Netlist of the level's final database, or None."""
    odb = f"{BUILD}/{level}/final.odb"
    if not os.path.isfile(odb):
        return None
    return write_netlist(odb, f"{WORK}/netlists/{level}_final.v")


# The gate check's make rule reads the bench sources from here.
if __name__ == "__main__":
    print(" ".join(bench_sources()))
