# ============================================================================
# targets.py    targets of both levels that sign-off does not measure
# ============================================================================
#
# openroad -python -exit scripts/checks/targets.py [--slice DB] [--floorplan DB] [--top DB]
#     [--lef LEF] [--runs DIR]        DB is a database (.odb) or a DEF with --lef

import argparse
import json
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import inputs
import pending
from inputs import verdict

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 0.5
CHANNEL_UM = 12.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
SLVT_PCT = 35.0

# share of M7 tracks that the grid needs, from the power grid note: the
# pairs at the bump pitch, two in the west column, one over the slices'
# middle, one 5 um inside their east end and one down the lane's centre
M7_PLANNED_PCT = 4.9
BUS_WIRES = 257

# "About" 1.5:1 and about 350 ps (the slice's insertion, re-derived in the
# specification's clocking section) are read as within 5% and 20%. The top's
# registers must meet the slices' mean arrival within 5% of the period, the
# spread that sign-off allows registers on port paths on this kit.
PERIOD_PS = 1250.0
INSERTION_PS = 350.0
INSERTION_TOLERANCE = 0.2
BALANCE_PS = 0.05 * PERIOD_PS

IR_SCALE = 1.25
# The top under check (CHECKS_TOP, such as an ECO's) takes the top's share.
TOP = inputs.TOP
IR_SHARE_PCT = {"rf_slice": 0.75, TOP: 2.25}
IR_TOTAL_PCT = 3.0

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


# ----------------------------------------------------------------------------
# databases
# ----------------------------------------------------------------------------

def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        folder = os.path.join(inputs.PLATFORM, "lef")
        odb.read_lef(db, os.path.join(folder, "asap7_tech_1x_201209.lef"))
        for flavour in ("R", "L", "SL"):
            odb.read_lef(db, os.path.join(folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        odb.read_lef(db, os.path.join(folder, "fakeram7_64x28.lef"))
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db.getChip().getBlock()


def is_physical(master):
    return master.getName().startswith(PHYSICAL) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER")


def cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]


# ----------------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------------

def utilization(block, path):
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if not is_physical(inst.getMaster()))
    percent = 100.0 * area / (core.dx() * core.dy())
    inputs.misses += pending.judge(verdict, "rf_slice: utilization at floorplan",
                                   abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, percent,
                                   pending.UTILIZATION_KEY,
                                   f"{percent:.2f}% of the core, target {UTILIZATION_PCT:.2f}% ({path})", 40)


def slvt_share(level, block, path):
    placed = [inst for inst in cells(block) if inst.isPlaced()]
    slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in placed)
    percent = 100.0 * slvt / len(placed) if placed else 100.0
    verdict(f"{level}: SLVT share", bool(placed) and percent <= SLVT_PCT,
            f"{slvt} of {len(placed)} placed cells, {percent:.1f}%, limit {SLVT_PCT:.0f}% ({path})")


def channels(block, um):
    partitions = [inst.getBBox() for inst in block.getInsts()
                  if inst.getMaster().isBlock() and inst.getMaster().getName() != "fakeram7_64x28"]
    gaps = []
    for box in partitions:
        above = [other.yMin() - box.yMax() for other in partitions
                 if other.yMin() >= box.yMin() and other is not box
                 and min(box.xMax(), other.xMax()) > max(box.xMin(), other.xMin())]
        right = [other.xMin() - box.xMax() for other in partitions
                 if other.xMin() >= box.xMin() and other is not box
                 and min(box.yMax(), other.yMax()) > max(box.yMin(), other.yMin())]
        gaps += [min(above)] if above else []
        gaps += [min(right)] if right else []
    widths = sorted(gap / um for gap in gaps)
    ok = len(partitions) > 1 and bool(widths) and widths[0] >= 0 and widths[-1] <= CHANNEL_UM
    shown = ", ".join(f"{width:.3f}" for width in sorted(set(round(width, 3) for width in widths)))
    verdict(f"{TOP}: channels between partitions", ok,
            f"{len(partitions)} partitions, {len(widths)} channels of {shown or 'none'} um, limit {CHANNEL_UM:.0f} um")


def outline(block, um):
    die = block.getDieArea()
    width, height = die.dx() / um, die.dy() / um
    ratio = width / height
    verdict(f"{TOP}: aspect ratio", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
            f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1, target about {ASPECT}:1 "
            f"(within {100 * ASPECT_TOLERANCE:.0f}%)")
    verdict(f"{TOP}: long edge north", width > height, f"width {width:.3f} um, height {height:.3f} um")


# ----------------------------------------------------------------------------
# M7 under the grid
# ----------------------------------------------------------------------------

def m7_tracks(block, um):
    layer = block.getTech().findLayer("M7")
    grids = [grid for grid in block.getTrackGrids() if grid.getTechLayer() == layer]
    if not grids or not grids[0].getGridX():
        verdict(f"{TOP}: M7 tracks under the grid", False, "no M7 track grid")
        return
    tracks = sorted(grids[0].getGridX())
    pitch = tracks[1] - tracks[0]

    # A strap takes the tracks under it and one beside it on each side.
    straps = [box for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              for wire in net.getSWires() for box in wire.getWires()
              if not box.isVia() and box.getTechLayer() == layer]
    spans = sorted({(box.xMin() - pitch, box.xMax() + pitch) for box in straps})
    taken = {x for x in tracks if any(low < x < high for low, high in spans)}
    percent = 100.0 * len(taken) / len(tracks)
    verdict(f"{TOP}: M7 tracks under the grid", bool(straps) and round(percent, 1) <= M7_PLANNED_PCT,
            f"{len(taken)} of {len(tracks)} tracks, {percent:.2f}%, {len(spans)} straps, "
            f"planned {M7_PLANNED_PCT}%")

    pins = [box for bterm in block.getBTerms() if bterm.getName().startswith("pt_")
            for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not pins:
        verdict(f"{TOP}: M7 lane of the bus", False, "no pt_ pins")
        return
    west = min(box.xMin() for box in pins)
    east = max(box.xMax() for box in pins)
    left = max([high for low, high in spans if low < west], default=tracks[0])
    right = min([low for low, high in spans if high > east], default=tracks[-1])
    crossed = [low for low, high in spans if low < east and high > west]
    covered = [box for box in pins if any(low < box.xMax() and high > box.xMin() for low, high in spans)]
    free = sum(left < x < right and x not in taken for x in tracks)
    verdict(f"{TOP}: M7 lane of the bus", not covered and free >= BUS_WIRES,
            f"pins from {west / um:.3f} to {east / um:.3f} um, {len(crossed)} straps among them, "
            f"{len(covered)} pins under a strap, {free} free tracks between the outer straps "
            f"for {BUS_WIRES} wires")


# ----------------------------------------------------------------------------
# clock trees
# ----------------------------------------------------------------------------

def arrivals(database, constraints, views=()):
    command = inputs.pinned(["openroad", "-no_init", "-no_splash", "-threads", inputs.THREADS, "-exit",
                             "-python", os.path.join(inputs.HERE, "clock_arrival.py"),
                             database, constraints, *views])
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode or "ARRIVAL END" not in lines:
        raise RuntimeError(f"clock arrival of {database} failed: {(result.stdout + result.stderr)[-300:]}")
    found = {}
    for line in lines:
        match = re.fullmatch(r"ARRIVAL (\w+) (\d+) (\S+) (\S+) (\S+)", line)
        if match:
            found[match[1]] = (int(match[2]), *map(float, match.group(3, 4, 5)))
    parasitics = next((line[len("PARASITICS "):] for line in lines if line.startswith("PARASITICS ")), "")
    return found, parasitics


def clock_trees(slice_tree, top_tree, missing):
    insertion = None
    if slice_tree is None:
        verdict("rf_slice: clock insertion delay", False, missing)
    else:
        found, parasitics = arrivals(slice_tree, "constraints/rf_slice.sdc")
        if "registers" not in found:
            verdict("rf_slice: clock insertion delay", False, f"no register clock pin in {slice_tree}")
        else:
            count, insertion, earliest, latest = found["registers"]
            ok = abs(insertion / INSERTION_PS - 1) <= INSERTION_TOLERANCE
            verdict("rf_slice: clock insertion delay", ok,
                    f"mean {insertion:.0f} ps over {count} flops, {earliest:.0f} to {latest:.0f} ps, "
                    f"skew {latest - earliest:.0f} ps, target about {INSERTION_PS:.0f} ps "
                    f"({slice_tree}, {parasitics}, SS)")

    view = f"{inputs.BUILD}/rf_slice/views/rf_slice_slow.lib"
    if top_tree is None:
        verdict(f"{TOP}: clock balance with slices", False, missing)
    elif insertion is None or not os.path.isfile(view):
        verdict(f"{TOP}: clock balance with slices", False, f"needs the slice's insertion delay and {view}")
    else:
        found, parasitics = arrivals(top_tree, "constraints/moundel_rf.sdc", [view])
        if "registers" not in found or "partitions" not in found:
            verdict(f"{TOP}: clock balance with slices", False, f"no register or slice clock pin in {top_tree}")
            return
        count, own, earliest, latest = found["registers"]
        slices, pin_mean, pin_earliest, pin_latest = found["partitions"]
        balance = pin_mean + insertion - own
        verdict(f"{TOP}: clock balance with slices", abs(balance) <= BALANCE_PS,
                f"slice flops at {pin_mean + insertion:.0f} ps (pins {pin_earliest:.0f} to {pin_latest:.0f} ps "
                f"plus {insertion:.0f}), top's {count} flops at {own:.0f} ps (skew {latest - earliest:.0f} ps), "
                f"difference {balance:+.0f} ps, limit {BALANCE_PS:.1f} ps ({top_tree}, {parasitics}, SS)")


# ----------------------------------------------------------------------------
# static IR drop at 1.25 times the peak
# ----------------------------------------------------------------------------

def ir_drop():
    scaled = {}
    for level in inputs.CHECKED:
        run = inputs.signoff_run(level)
        item = f"{level}: IR drop at {IR_SCALE} x peak"
        if run is None:
            verdict(item, False, f"no whole sign-off run under {inputs.RUNS}")
            continue
        with open(os.path.join(run, "report.json")) as handle:
            figures = json.load(handle).get("figures", {})
        if "ir_drop_pct" not in figures:
            verdict(item, False, f"{run}/report.json has no ir_drop_pct")
            continue
        scaled[level] = IR_SCALE * float(figures["ir_drop_pct"])
        verdict(item, scaled[level] <= IR_SHARE_PCT[level],
                f"{scaled[level]:.3f}% ({figures['ir_drop_pct']}% at the workload), "
                f"share {IR_SHARE_PCT[level]}% ({run})")
    total = sum(scaled.values())
    verdict(f"both levels: IR drop at {IR_SCALE} x peak", len(scaled) == len(inputs.CHECKED) and total <= IR_TOTAL_PCT,
            f"{total:.3f}% of {IR_TOTAL_PCT}% from {len(scaled)} of {len(inputs.CHECKED)} levels")


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", help="placed or final slice")
    parser.add_argument("--floorplan", help="slice at the floorplan")
    parser.add_argument("--top", help="placed or final top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--runs", help="folder of the sign-off runs")
    arguments = parser.parse_args()
    if arguments.runs:
        inputs.RUNS = arguments.runs

    floorplan = arguments.floorplan
    placed = {"rf_slice": arguments.slice, TOP: arguments.top}
    trees = {"rf_slice": None, TOP: None}
    missing = "the databases given carry no clock tree"
    if not (arguments.floorplan or arguments.slice or arguments.top):
        missing = "no database with a clock tree (4_1_cts or later)"
        floorplan = inputs.newest("rf_slice", (2, 1), (2, 9))
        for level in inputs.CHECKED:
            placed[level] = inputs.newest(level, (3, 1))
            trees[level] = inputs.newest(level, (4, 1))

    try:
        if floorplan:
            utilization(load(floorplan, arguments.lef), floorplan)
        else:
            verdict("rf_slice: utilization at floorplan", False, "no floorplan database (2_x stage)")

        for level in inputs.CHECKED:
            if placed[level] is None:
                verdict(f"{level}: SLVT share", False, "no placed database (3_1 or later)")
                continue
            block = load(placed[level], arguments.lef)
            slvt_share(level, block, placed[level])
            if level == TOP:
                um = block.getDbUnitsPerMicron()
                channels(block, um)
                outline(block, um)
                m7_tracks(block, um)
        if placed[TOP] is None:
            verdict(f"{TOP}: floorplan", False, "no placed top (3_1 or later), so channels, outline and M7 are unmeasured")

        clock_trees(trees["rf_slice"], trees[TOP], missing)
        ir_drop()
    except Exception as error:
        verdict("targets", False, f"{type(error).__name__}: {error}")

    print(f"targets: {pending.outcome(inputs.failures, inputs.misses)}, {inputs.failures} failed, {inputs.misses} listed miss")
    sys.exit(1 if inputs.failures else 0)


main()
