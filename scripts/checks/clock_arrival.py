# ============================================================================
# clock_arrival.py    clock arrival at registers and partition pins
# ============================================================================
#
# openroad -python -exit scripts/checks/clock_arrival.py ODB SDC [VIEW.lib]

import os
import sys

from openroad import Design, Tech, Timing

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import inputs

database, constraints = sys.argv[1:3]
views = sys.argv[3:]

tech = Tech()
design = Design(tech)
for path in inputs.libraries("SS") + views:
    design.evalTclString(f"read_liberty {path}")
design.evalTclString(f"read_db {database}")
design.evalTclString("set ::clock_tree_built 1")
# A partition's insertion counts from its clock pin, which the top's tree
# drives. The slice's SDC puts a BUFx2 driving cell on every input, whose own
# delay and slew would add about 43 ps to each arrival (slice run 11: 388 ps
# on average with it, 345 ps without), so the SDC is read as for the timing
# views, without it. The top's SDC has no such switch.
design.evalTclString("set ::timing_view 1")
design.evalTclString(f"read_sdc {constraints}")

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------

# The extracted parasitics of a sign-off run serve the final database. Other
# stages are estimated from placement, with clock wires at M5's resistance
# as the flows build them.
# The block of an ECO'd top keeps the top's name, and its run is the one
# named by CHECKS_TOP.
level = design.getBlock().getName()
run = inputs.signoff_run(inputs.TOP if level == "moundel_rf" else level)
spef = os.path.join(run, "parasitics", "SS.spef") if run else ""
if database.endswith("final.odb") and os.path.isfile(spef) and \
        os.path.getmtime(spef) > os.path.getmtime(database):
    design.evalTclString(f"read_spef {spef}")
    print(f"PARASITICS {spef}")
else:
    design.evalTclString(f"source {inputs.PLATFORM}/setRC.tcl")
    design.evalTclString("set_wire_rc -clock -layer M5")
    design.evalTclString("estimate_parasitics -placement")
    print("PARASITICS placement estimate")

# ----------------------------------------------------------------------------
# arrivals
# ----------------------------------------------------------------------------

# flops of the core clock only, so that the ring's tree stays out
clocked = set(design.evalTclString(
    'join [lmap cell [all_registers -clock clk -cells] {get_full_name $cell}] "\n"').splitlines())

timing = Timing(design)
groups = {"registers": [], "partitions": []}
for inst in design.getBlock().getInsts():
    master = inst.getMaster()
    if master.isBlock() and master.getName() != "fakeram7_64x28":
        group, pin = "partitions", "clk"
    elif master.getName().startswith(("SDF", "DFF")) and inst.getName().replace("\\", "") in clocked:
        group, pin = "registers", "CLK"
    else:
        continue
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        continue
    groups[group].append(timing.getPinArrival(iterm, Timing.Rise, Timing.Max) * 1e12)

for group, arrivals in groups.items():
    if arrivals:
        print(f"ARRIVAL {group} {len(arrivals)} {sum(arrivals) / len(arrivals):.1f} "
              f"{min(arrivals):.1f} {max(arrivals):.1f}")
print("ARRIVAL END")
