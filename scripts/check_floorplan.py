# ============================================================================
# check_floorplan.py    rf_slice layout against its floorplan and scan targets
# ============================================================================
#
# openroad -python -exit scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb
# openroad -python -exit scripts/check_floorplan.py --def CASE.def

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import pending

# ----------------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 0.5
ROWS = 84
ROW_HEIGHT_UM = 0.27
ARRAY_MASTER = "fakeram7_64x28"
SIGNAL_PIN_LAYERS = {"M4", "M6"}
SUPPLY_PIN_LAYERS = {"M6"}
SCAN_CHAINS = 4
SCAN_LENGTH_SPREAD = 4
SCAN_OUT = r"^scan_out\[\d+\]$"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

WEST_PORTS = ["clk", "rst_n", "scan_*", "cg_override", "rd_*", "cp_*",
              "ck_read", "ck_thread", "ck_row*", "bist_*"]
EAST_PORTS = ["wr_*", "op_*", "ck_error*"]

SETTINGS = "flow/rf_slice/settings.tcl"
LIMITS = "signoff/rf_slice.limits.toml"

failures = 0
misses = 0


def verdict(item, ok, detail=""):
    global failures
    print(f"{'pass' if ok else 'FAIL':4} {item:30} {detail}")
    if not ok:
        failures += 1


def skip(item, detail):
    print(f"{'skip':4} {item:30} {detail}")


# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\S+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def load_odb(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def load_def(path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
    for lef in ("asap7sc7p5t_28_L_1x_220121a.lef", "fakeram7_64x28.lef"):
        odb.read_lef(db, os.path.join(platform, lef))
    odb.read_def(db.getTech(), path)
    return db


def overlaps(a, b):
    return (a.xMin() < b.xMax() and a.xMax() > b.xMin()
            and a.yMin() < b.yMax() and a.yMax() > b.yMin())


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------

def check_outline(block, um):
    core = block.getCoreArea()
    heights = {row.getBBox().yMin() for row in block.getRows()}
    height = (max(heights) - min(heights)) / um + ROW_HEIGHT_UM if heights else 0.0
    verdict("outline: rows", len(heights) == ROWS and abs(height - core.dy() / um) < 1e-3,
            f"{len(heights)} rows, core {core.dx() / um:.3f} x {core.dy() / um:.3f} um")

    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_physical(master):
            area += master.getWidth() * master.getHeight()
    percent = 100.0 * area / (core.dx() * core.dy())
    global misses
    misses += pending.judge(verdict, "outline: utilization",
                            abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, percent,
                            pending.UTILIZATION_KEY,
                            f"{percent:.2f}% of the core at the floorplan, cells and arrays, "
                            f"target {UTILIZATION_PCT:.2f}%", 30)


def find_arrays(block):
    arrays = [inst for inst in block.getInsts() if inst.getMaster().getName() == ARRAY_MASTER]
    return sorted(arrays, key=lambda inst: [int(part) if part.isdigit() else part
                                            for part in re.split(r"(\d+)", inst.getName())])


def check_arrays(block, um):
    core = block.getCoreArea()
    arrays = find_arrays(block)
    verdict("arrays: count", len(arrays) == 2, f"{len(arrays)} of {ARRAY_MASTER}")
    if len(arrays) != 2:
        return arrays

    for inst, corner in zip(arrays, ("north-west", "south-west")):
        box = inst.getBBox()
        flush_y = box.yMax() == core.yMax() if corner == "north-west" else box.yMin() == core.yMin()
        verdict("arrays: corner", box.xMin() == core.xMin() and flush_y,
                f"{inst.getName()} flush in the {corner} corner")
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() == "SIGNAL"]
        east = all(pin.xMax() == box.xMax() for pin in pins)
        verdict("arrays: pins face east", east and len(pins) > 0,
                f"{inst.getName()} {inst.getOrient()}")
    return arrays


def legalized(block):
    """True when every cell stands on a row site, as after detailed placement."""
    rows = {row.getBBox().yMin(): row for row in block.getRows()}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        row = rows.get(y)
        if row is None or (x - row.getBBox().xMin()) % row.getSite().getWidth():
            return False
    return True


def check_keepouts(block, placed, arrays, settings, um):
    halo_x = round(float(settings["array_halo_x"]) * um)
    halo_y = round(float(settings["array_halo_y"]) * um)
    core = block.getCoreArea()
    legal = legalized(placed)
    for inst in arrays:
        box = inst.getBBox()
        keepout = odb.Rect(box.xMin(), max(box.yMin() - halo_y, core.yMin()),
                           box.xMax() + halo_x, min(box.yMax() + halo_y, core.yMax()))
        rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keepout)]
        verdict("keep-out: rows", not rows,
                f"{inst.getName()} halo {halo_x / um} x {halo_y / um} um, {len(rows)} rows inside")
        covered = any(contains(blockage.getBBox(), keepout) and not blockage.isSoft()
                      for blockage in placed.getBlockages())
        verdict("keep-out: blockage", covered, f"{inst.getName()} halo under a placement blockage")
        if not legal:
            skip("keep-out: cells", "cells are not on rows before detailed placement")
            continue
        cells = [cell.getName() for cell in placed.getInsts()
                 if cell.isPlaced() and not cell.getMaster().isBlock()
                 and overlaps(cell.getBBox(), keepout)]
        verdict("keep-out: cells", not cells,
                f"{inst.getName()}, {len(cells)} placed cells inside {' '.join(cells[:3])}")


def check_pins(block, arrays, settings, um):
    die = block.getDieArea()
    low, high = die.yMin(), die.yMax()
    if len(arrays) == 2:
        high = arrays[0].getBBox().yMin()
        low = arrays[1].getBBox().yMax()

    supply = [box for net in block.getNets() for wire in net.getSWires()
              for box in wire.getWires() if not box.isVia()]

    # An M6 pin keeps this clearance from every M6 supply strap, and pins on
    # one layer and edge stand at least this many tracks apart.
    clearance = round(float(settings["pin_strap_clearance"]) * um)
    min_tracks = int(settings["pin_min_tracks"])
    pitches = {layer.getName(): layer.getPitch() for layer in block.getTech().getLayers()
               if layer.getName() in SIGNAL_PIN_LAYERS}

    wrong_side, wrong_layer, outside, unplaced, shorted = [], [], [], [], []
    near_strap, crowded = [], []
    centres = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            verdict("pins: supply layer", layers <= SUPPLY_PIN_LAYERS,
                    f"{name} on {' '.join(sorted(layers))}")
            continue
        expected = "west" if matches(name, WEST_PORTS) else "east" if matches(name, EAST_PORTS) else None
        for box in boxes:
            side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                    else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax()
                    else "inside")
            if side != expected:
                wrong_side.append(f"{name}:{side}")
            if box.getTechLayer().getName() not in SIGNAL_PIN_LAYERS:
                wrong_layer.append(f"{name}:{box.getTechLayer().getName()}")
            if side == "west" and not (box.yMin() >= low and box.yMax() <= high):
                outside.append(name)
            if any(strap.getTechLayer() == box.getTechLayer() and overlaps(strap, box)
                   for strap in supply):
                shorted.append(name)
            layer = box.getTechLayer().getName()
            if layer == "M6" and any(
                    strap.getTechLayer() == box.getTechLayer()
                    and box.yMax() > strap.yMin() - clearance and box.yMin() < strap.yMax() + clearance
                    and box.xMax() > strap.xMin() and box.xMin() < strap.xMax()
                    for strap in supply):
                near_strap.append(name)
            centres.setdefault((side, layer), []).append(((box.yMin() + box.yMax()) // 2, name))

    for (side, layer), pins in centres.items():
        pins.sort()
        limit = min_tracks * pitches.get(layer, 0)
        for (y1, first), (y2, second) in zip(pins, pins[1:]):
            if y2 - y1 < limit:
                crowded.append(f"{first}/{second}")

    verdict("pins: placed", not unplaced, f"{len(unplaced)} without a shape {' '.join(unplaced[:4])}")
    verdict("pins: sides", not wrong_side, f"{len(wrong_side)} on a wrong edge {' '.join(wrong_side[:4])}")
    verdict("pins: layers", not wrong_layer, f"{len(wrong_layer)} off M4 and M6 {' '.join(wrong_layer[:4])}")
    verdict("pins: clear of supply", not shorted,
            f"{len(shorted)} on a supply shape {' '.join(shorted[:4])}")
    verdict("pins: strap clearance", not near_strap,
            f"{len(near_strap)} M6 pins within {clearance / um:.3f} um of a strap {' '.join(near_strap[:4])}")
    verdict("pins: spacing", not crowded,
            f"{len(crowded)} pairs under {min_tracks} tracks apart {' '.join(crowded[:4])}")
    verdict("pins: west between arrays", not outside,
            f"{len(outside)} outside {low / um:.3f} to {high / um:.3f} um {' '.join(outside[:4])}")


def scan_loads(net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    inputs, ports, inversions = [], [], {}
    pending, seen = [(net, 0)], set()
    while pending:
        net, inverted = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [(bterm.getName(), inverted) for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and re.match(SCAN_OUT, bterm.getName())]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                inputs.append(inst)
                inversions[inst.getName()] = inverted
            elif re.match(r"^(BUF|INV|HB)", master):
                outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
                for out in outputs:
                    pending.append((out.getNet(), inverted ^ master.startswith("INV")))
    return inputs, ports, inversions


def trace_chain(block, chain):
    """Flops of one chain from scan_in[chain], its end port and its inversions."""
    bterm = block.findBTerm(f"scan_in[{chain}]")
    if bterm is None or bterm.getNet() is None:
        return [], None, 0, f"scan_in[{chain}] missing"
    flops, inverted = [], 0
    net = bterm.getNet()
    for _ in range(100000):
        inputs, ports, inversions = scan_loads(net)
        if len(inputs) + len(ports) != 1:
            targets = [inst.getName() for inst in inputs] + [name for name, _ in ports]
            return flops, None, inverted, f"forks to {len(targets)} {' '.join(targets[:3])}"
        if ports:
            name, extra = ports[0]
            return flops, name, inverted + extra, ""
        flop = inputs[0]
        if flop in flops:
            return flops, None, inverted, f"loops back to {flop.getName()}"
        flops.append(flop)
        inverted += inversions[flop.getName()] + 1
        output = flop.findITerm("QN")
        if output is None or output.getNet() is None:
            return flops, None, inverted, f"ends at {flop.getName()} with no output"
        net = output.getNet()
    return flops, None, inverted, "does not end"


def check_scan(block):
    plain, scan, enable_open, input_open = [], [], [], []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.match(r"^(DFF|DHL|DLL)", name):
            plain.append(inst.getName())
        if not name.startswith("SDF"):
            continue
        scan.append(inst)
        if inst.findITerm("SE").getNet() is None:
            enable_open.append(inst.getName())
        if inst.findITerm("SI").getNet() is None:
            input_open.append(inst.getName())

    verdict("scan: every flop replaced", not plain and scan,
            f"{len(scan)} scan flops, {len(plain)} other flops or latches {' '.join(plain[:3])}")
    verdict("scan: test enable", not enable_open, f"{len(enable_open)} SE pins open")
    verdict("scan: scan inputs", not input_open, f"{len(input_open)} SI pins open")

    # Every chain must run from its own scan_in to its own scan_out. SDFH
    # passes QN on, so the count of inversions gives each chain's polarity.
    lengths, broken, count = [], [], {}
    for chain in range(SCAN_CHAINS):
        flops, end, inverted, fault = trace_chain(block, chain)
        lengths.append(len(flops))
        for flop in flops:
            count[flop.getName()] = count.get(flop.getName(), 0) + 1
        if not fault and end != f"scan_out[{chain}]":
            fault = f"ends at {end}"
        if fault:
            broken.append(f"chain {chain} {fault} after {len(flops)} flops")
        else:
            polarity = "inverting" if inverted % 2 else "non-inverting"
            print(f"     chain {chain}: {len(flops)} flops, scan_in[{chain}] to {end}, {polarity}")
    verdict("scan: chains", not broken,
            f"{SCAN_CHAINS - len(broken)} of {SCAN_CHAINS} from scan_in to scan_out {'; '.join(broken[:2])}")

    missing = [inst.getName() for inst in scan if inst.getName() not in count]
    repeated = [name for name, times in count.items() if times > 1]
    verdict("scan: every flop on one chain", not missing and not repeated,
            f"{len(missing)} on no chain {' '.join(missing[:3])}, {len(repeated)} on several")
    spread = max(lengths) - min(lengths)
    verdict("scan: chain lengths", spread <= SCAN_LENGTH_SPREAD,
            f"{' '.join(map(str, lengths))} flops, spread {spread} (at most {SCAN_LENGTH_SPREAD})")


def check_layers(block, settings):
    with open(LIMITS, "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    top = routing["top_layer"]
    top_supply = routing["top_supply_layer"]

    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        verdict(f"layers: {key}", layer_index(highest) <= layer_index(top),
                f"{settings[key]}, the specification's top layer is {top}")

    supply_layers = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    highest = max(supply_layers, key=layer_index) if supply_layers else "none"
    verdict("layers: supply", supply_layers and layer_index(highest) <= layer_index(top_supply),
            f"{' '.join(sorted(supply_layers, key=layer_index))}, top supply layer {top_supply}")

    pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    verdict("layers: pins", all(layer_index(layer) <= layer_index(top) for layer in pin_layers),
            " ".join(sorted(pin_layers, key=layer_index)))


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", nargs="?")
    parser.add_argument("placed", nargs="?")
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args(sys.argv[1:])

    if args.def_file:
        floorplan_db = placed_db = load_def(args.def_file)
    elif args.floorplan and args.placed:
        floorplan_db = load_odb(args.floorplan)
        placed_db = load_odb(args.placed)
    else:
        parser.error("give a floorplan and a placed database, or --def")

    floorplan = floorplan_db.getChip().getBlock()
    placed = placed_db.getChip().getBlock()
    um = floorplan.getDbUnitsPerMicron()
    settings = read_settings(SETTINGS)

    check_outline(floorplan, um)
    arrays = check_arrays(placed, um)
    check_keepouts(floorplan, placed, arrays, settings, um)
    check_pins(placed, arrays, settings, um)
    check_scan(placed)
    check_layers(placed, settings)

    print(f"check_floorplan: {pending.outcome(failures, misses)}, {failures} failed, {misses} listed miss")
    sys.exit(1 if failures else 0)


main()
