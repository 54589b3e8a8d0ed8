# ============================================================================
# handoff.py    read-back of each level's hand-off views
# ============================================================================
#
# python3 scripts/checks/handoff.py [--views DIR] [--level NAME=DATABASE]... [--work DIR]
#     A level reads the Liberty views of the levels named before it, its partitions.

import argparse
import os
import re
import subprocess
import sys

import inputs
from inputs import verdict

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
LEVELS = ("rf_slice", "moundel_rf")
TECH_LEF = os.path.join(inputs.PLATFORM, "lef/asap7_tech_1x_201209.lef")
TIMEOUT_SECONDS = 1800
FLAT_CORNER = "slow"
FLAT_TOLERANCE_PS = 5.0


# ----------------------------------------------------------------------------
# views and sessions
# ----------------------------------------------------------------------------

def view_files(folder, level):
    """Every file of a level's hand-off folder, by kind."""
    files = {"gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v"}
    for corner in CORNERS:
        files[f"liberty {corner}"] = f"{level}_{corner}.lib"
        files[f"spef {corner}"] = f"{level}_{corner}.spef"
    for mode in MODES:
        files[f"sdc {mode}"] = f"{level}_{mode}.sdc"
    return {kind: os.path.join(folder, level, name) for kind, name in files.items()}


def session(tool, script, log, environment):
    """Lines of one openroad or sta session, or None when it did not finish."""
    command = inputs.pinned([tool, "-no_init", "-no_splash", "-threads", inputs.THREADS, "-exit",
                             os.path.join(inputs.HERE, script)])
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=dict(os.environ, **environment), stdout=output,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output.write(f"\n{type(error).__name__}: {error}\n")
            return None
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if status or "HANDOFF END" not in lines:
        return None
    return lines


def tagged(lines, tag):
    return [line[len(tag) + 1:] for line in lines if line.startswith(tag + " ")]


# ----------------------------------------------------------------------------
# abstract against the layout
# ----------------------------------------------------------------------------

def sides(level, files, database, work):
    item = f"{level}: LEF pins on the layout's sides"
    log = os.path.join(work, f"{level}_sides.log")
    lines = session("openroad", "handoff_sides.tcl", log,
                    {"CHECKS_DATABASE": database, "CHECKS_LEF": files["lef"], "CHECKS_CELL": level,
                     "CHECKS_TECH_LEF": TECH_LEF})
    if lines is None:
        verdict(item, False, f"openroad did not finish, see {log}")
        return
    found = {"lef": {}, "database": {}}
    for line in tagged(lines, "SIDE"):
        source, pin, side = line.split()
        found[source][pin] = side
    lef, layout = found["lef"], found["database"]
    only_lef = sorted(set(lef) - set(layout))
    only_layout = sorted(set(layout) - set(lef))
    moved = sorted(pin for pin in set(lef) & set(layout) if lef[pin] != layout[pin])
    counts = {side: list(lef.values()).count(side) for side in ("west", "east", "north", "south")}
    detail = f"{len(lef)} signal pins, " + ", ".join(f"{side} {count}" for side, count in counts.items())
    for label, pins in (("only in the LEF", only_lef), ("only in the layout", only_layout),
                        ("on another side", [f"{pin} ({lef[pin]}, layout {layout[pin]})" for pin in moved])):
        if pins:
            detail += f"; {len(pins)} {label}: {' '.join(pins[:4])}"
    verdict(item, bool(lef) and not (only_lef or only_layout or moved), detail)


# ----------------------------------------------------------------------------
# Liberty against the abstract
# ----------------------------------------------------------------------------

def clock_latency(liberty, pin):
    """{(min or max, rise or fall): ps} of a pin's clock tree paths in a Liberty file."""
    with open(liberty) as handle:
        text = handle.read()
    start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        return {}
    depth = 0
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    latency = {}
    for group in re.split(r"\btiming\s*\(\s*\)", text[start.end():end])[1:]:
        kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", group)
        if not kind:
            continue
        for edge in ("rise", "fall"):
            value = re.search(r'cell_%s\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-+0-9.eE]+)"' % edge, group)
            if value:
                latency[(kind[1], edge)] = float(value[1])
    return latency


def liberty(level, files, corner, work):
    pins_item = f"{level} {corner}: Liberty pins equal LEF pins"
    latency_item = f"{level} {corner}: clock latency"
    log = os.path.join(work, f"{level}_liberty_{corner}.log")
    lines = session("openroad", "handoff_liberty.tcl", log,
                    {"CHECKS_LEF": files["lef"], "CHECKS_LIBERTY": files[f"liberty {corner}"],
                     "CHECKS_CELL": level, "CHECKS_TECH_LEF": TECH_LEF})
    if lines is None:
        verdict(pins_item, False, f"openroad did not finish, see {log}")
        verdict(latency_item, False, "no Liberty read")
        return
    found = {"lef": {}, "liberty": {}}
    for line in tagged(lines, "PIN"):
        source, pin, direction, use = line.split()
        found[source][pin] = (direction, use)
    lef, library = found["lef"], found["liberty"]
    only_lef = sorted(set(lef) - set(library))
    only_library = sorted(set(library) - set(lef))
    turned = sorted(pin for pin in set(lef) & set(library)
                    if lef[pin][1] == "signal" and lef[pin][0] != library[pin][0])
    detail = f"{len(library)} pins"
    for label, pins in (("only in the Liberty", only_library), ("only in the LEF", only_lef),
                        ("of another direction", turned)):
        if pins:
            detail += f"; {len(pins)} {label}: {' '.join(pins[:4])}"
    verdict(pins_item, bool(lef) and not (only_lef or only_library or turned), detail)

    # Each clock pin needs both clock tree paths on both edges, the
    # shorter one no longer than the longer.
    clocks = sorted(pin for pin, (direction, use) in library.items() if use == "clock")
    problems = []
    figures = []
    for pin in clocks:
        latency = clock_latency(files[f"liberty {corner}"], pin)
        for edge in ("rise", "fall"):
            missing = [side for side in ("min", "max") if (side, edge) not in latency]
            if missing:
                problems.append(f"{pin} {edge} has no {' or '.join(missing)}_clock_tree_path")
                continue
            low, high = latency[("min", edge)], latency[("max", edge)]
            figures.append(f"{pin} {edge} {low:.1f} to {high:.1f} ps")
            if low > high:
                problems.append(f"{pin} {edge} min {low:.1f} ps above max {high:.1f} ps")
    if not clocks:
        problems.append("no clock pin")
    verdict(latency_item, not problems, "; ".join(problems or figures))


# ----------------------------------------------------------------------------
# a level's clock latency against flat timing with its partitions
# ----------------------------------------------------------------------------

# The comparison runs at the slow corner only, since one flat session of
# both levels takes minutes.
def flat_latency(level, files, partitions, work):
    item = f"{level} {FLAT_CORNER}: clock latency against flat arrivals"
    spef = f"spef {FLAT_CORNER}"
    liberty = files[f"liberty {FLAT_CORNER}"]
    needed = [files["netlist"], files[spef], files["sdc func"], liberty]
    for partition in partitions.values():
        needed += [partition["netlist"], partition[spef]]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        verdict(item, False, f"not run, missing {' '.join(missing)}")
        return
    log = os.path.join(work, f"{level}_flat_latency.log")
    lines = session("sta", "handoff_latency.tcl", log,
                    {"CHECKS_LIBERTY": " ".join(inputs.libraries(CORNERS[FLAT_CORNER])),
                     "CHECKS_NETLISTS": " ".join([partition["netlist"] for partition in partitions.values()]
                                                 + [files["netlist"]]),
                     "CHECKS_CELL": level, "CHECKS_SPEF": files[spef],
                     "CHECKS_PARTITION_SPEF": " ".join(f"{name} {partition[spef]}"
                                                       for name, partition in partitions.items()),
                     "CHECKS_SDC": files["sdc func"]})
    if lines is None:
        verdict(item, False, f"sta did not finish, see {log}")
        return
    problems = []
    figures = []
    arrivals = tagged(lines, "LATENCY")
    for line in arrivals:
        pin, edge, side, value, registers, sink = line.split()
        flat = float(value)
        view = clock_latency(liberty, pin).get((side, edge))
        if view is None:
            problems.append(f"{pin} {edge} has no {side}_clock_tree_path")
            continue
        figures.append(f"{pin} {edge} {side} {view:.1f} ps, flat {flat:.1f} ps")
        if abs(view - flat) > FLAT_TOLERANCE_PS:
            problems.append(f"{pin} {edge} {side} {view:.1f} ps against {flat:.1f} ps flat at {sink}")
    if not arrivals:
        problems.append("no register arrival")
    verdict(item, not problems, "; ".join(problems or figures))


# ----------------------------------------------------------------------------
# netlist, parasitics and constraints in sta
# ----------------------------------------------------------------------------

def endpoints(lines):
    """Unconstrained, gated and bounded endpoints, and a reason when check_setup's report is not understood."""
    listed = sum(int(re.search(r"(\d+) unconstrained", line)[1]) for line in tagged(lines, "CHECK_SETUP"))
    found = {"unconstrained": [], "gated": [], "bounded": []}
    for line in tagged(lines, "ENDPOINT"):
        kind, name = line.split()[:2]
        found[kind].append(name)
    unparsed = tagged(lines, "UNPARSED")
    if unparsed:
        return found, f"unparsed check_setup line: {unparsed[0]}"
    if listed != sum(map(len, found.values())):
        return found, f"check_setup counts {listed} endpoints and lists {sum(map(len, found.values()))}"
    return found, None


def timing(level, files, corner, mode, partitions, work):
    label = f"{level} {corner} {mode}"
    items = ("netlist links", "constraints match", "endpoints constrained", "nets annotated")
    needed = [files["netlist"], files[f"spef {corner}"], files[f"sdc {mode}"]] + partitions
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for item in items:
            verdict(f"{label}: {item}", False, f"not run, missing {' '.join(missing)}")
        return
    log = os.path.join(work, f"{level}_{corner}_{mode}.log")
    lines = session("sta", "handoff_timing.tcl", log,
                    {"CHECKS_LIBERTY": " ".join(inputs.libraries(CORNERS[corner]) + partitions),
                     "CHECKS_NETLIST": files["netlist"], "CHECKS_CELL": level,
                     "CHECKS_SPEF": files[f"spef {corner}"], "CHECKS_SDC": files[f"sdc {mode}"]})
    if lines is None:
        for item in items:
            verdict(f"{label}: {item}", False, f"sta did not finish, see {log}")
        return

    link = tagged(lines, "LINK")
    verdict(f"{label}: netlist links", not link,
            f"{len(link)} messages: {link[0]}" if link else os.path.basename(files["netlist"]))

    sdc = tagged(lines, "SDC")
    verdict(f"{label}: constraints match", not sdc,
            f"{len(sdc)} messages: {sdc[0]}" if sdc else f"{os.path.basename(files[f'sdc {mode}'])} read clean")

    # Endpoints launched only by registers behind a held clock gate are
    # untimed in OpenSTA and timed by sign-off. They are counted apart and
    # noted as a limit of this check, never as a pass.
    found, problem = endpoints(lines)
    unconstrained, gated, bounded = found["unconstrained"], found["gated"], found["bounded"]
    untimed = f"{len(gated)} untimed behind held clock gates" if gated else "none untimed"
    if problem:
        verdict(f"{label}: endpoints constrained", False, f"{problem}, see {log}")
    else:
        verdict(f"{label}: endpoints constrained", not unconstrained,
                f"{len(unconstrained)} unconstrained: {' '.join(unconstrained[:4])}; {untimed}" if unconstrained
                else f"none unconstrained, {untimed}, {len(bounded)} bounded by a path delay alone")
    if gated:
        held = len(tagged(lines, "HELD_GATE"))
        print(f"note {label}: OpenSTA limit, not a pass: {len(gated)} endpoints untimed, each launched only by "
              f"registers behind a clock gate whose SE or ENA is held at 1 ({held} gates held), through which "
              f"OpenSTA passes no rising edge; sign-off times them")

    spef = tagged(lines, "SPEF")
    unannotated = tagged(lines, "UNANNOTATED")
    summary = tagged(lines, "ANNOTATION")
    partial = [int(match[1]) for line in summary
               if (match := re.fullmatch(r"Found (\d+) partially unannotated drivers\.", line))]
    opened = tagged(lines, "OPEN")
    problems = []
    if spef:
        problems.append(f"{len(spef)} SPEF messages: {spef[0]}")
    if unannotated:
        problems.append(f"{len(unannotated)} unannotated: {' '.join(unannotated[:4])}")
    if len(partial) != 1:
        problems.append(f"no partial annotation count in {log}")
    elif partial[0]:
        problems.append(f"{partial[0]} partially unannotated drivers")
    verdict(f"{label}: nets annotated", not problems,
            "; ".join(problems) if problems
            else f"every net annotated, {len(opened)} open outputs without a net")

    slack = tagged(lines, "SLACK")
    if slack:
        print(f"note {label}: worst {slack[0].replace(' hold', ' ps, hold')} ps")


# ----------------------------------------------------------------------------
# levels
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(inputs.BUILD, "handoff"))
    parser.add_argument("--level", action="append", default=[], metavar="NAME=DATABASE")
    parser.add_argument("--work", default=os.path.join(inputs.WORK, "handoff"))
    arguments = parser.parse_args()

    try:
        levels = [entry.split("=", 1) for entry in arguments.level] or \
            [(level, f"{inputs.BUILD}/{level}/final.odb") for level in LEVELS]
        partitions = {corner: [] for corner in CORNERS}
        earlier = {}
        for level, database in levels:
            files = view_files(arguments.views, level)
            missing = [os.path.basename(path) for path in list(files.values()) + [database]
                       if not os.path.isfile(path)]
            verdict(f"{level}: views present", not missing,
                    f"missing {' '.join(missing)}" if missing else f"{len(files)} files in {arguments.views}/{level}")

            if os.path.isfile(files["lef"]) and os.path.isfile(database):
                sides(level, files, database, arguments.work)
            else:
                verdict(f"{level}: LEF pins on the layout's sides", False, "not run, LEF or layout missing")
            for corner in CORNERS:
                if os.path.isfile(files["lef"]) and os.path.isfile(files[f"liberty {corner}"]):
                    liberty(level, files, corner, arguments.work)
                else:
                    verdict(f"{level} {corner}: Liberty pins equal LEF pins", False, "not run, LEF or Liberty missing")
                    verdict(f"{level} {corner}: clock latency", False, "not run, Liberty missing")

            if earlier:
                flat_latency(level, files, earlier, arguments.work)

            for corner in CORNERS:
                for mode in MODES:
                    timing(level, files, corner, mode, partitions[corner], arguments.work)
            for corner in CORNERS:
                partitions[corner].append(files[f"liberty {corner}"])
            earlier[level] = files
    except Exception as error:
        verdict("handoff", False, f"{type(error).__name__}: {error}")

    print(f"handoff: {'FAIL' if inputs.failures else 'pass'}, {inputs.failures} failed")
    sys.exit(1 if inputs.failures else 0)


if __name__ == "__main__":
    main()
