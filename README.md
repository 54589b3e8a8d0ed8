# Moundel-RF

Moundel-RF is the register-pair and quad operand file of a mainframe core, on ASAP7 at 800 MHz. It holds 80 physical entries, each an even and an odd 64-bit half. Every cycle it reads four pairs, writes three pairs with per-half enables, and answers eight pair-ready lookups. It keeps an SEC-DED checkpoint of each SMT thread in sixteen 64 x 28 arrays and passes a 257-bit load-return bus from north to south. It is built as eight hardened bit-slice partitions (`rf_slice`) under a top level (`moundel_rf`).

![Top level after routing](runs/moundel_rf_routed.png)

The specification is in `doc/`:
- *Moundel-RF specification* (`doc/specification.rst`): the plan, with floorplan, clocking and budgets;
- *Moundel-RF interface and port timing* (`doc/interface.rst`): every port, cycle and outcome;
- the design review record (`doc/design_review.rst`);
- the power grid note (`doc/grid_note.rst`);
- the integration notes (`doc/integration.rst`).

## Status

Nothing is signed off, and release 1.0 has not been made. Closure round two ran one `make signoff` from a clean checkout of commit `00ad778`: it reused slice run 14 (the slice's stages, built in the same build folder from the same commit's flows), rebuilt the top from synthesis (top run 17), built the hand-off views and ran both sign-off runs and the project's own checks. The slice ends SIGNOFF OPEN, with only its clock slew at TT open. The top ends SIGNOFF FAIL: hold at FF (-27.2 ps), port skew at FF (64.2 ps against 62.5 ps) and one router marker fail without a pending row, since the top had passed them in round one, and its slew and levels checks are open. Of the project's own checks, the targets, scan, reset and gate checks pass, and flat timing and the hand-off views' read-back fail (below). The figures below come from that run; later commits change documents, run records, `signoff/pending` and the top's ECO stage, which is not in `make signoff` yet. The RTL is frozen at commit `71b4444`. The run record *Closure, round two* in `runs/` gives each class's diagnosis and fix, and `runs/index.rst` lists every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1250 ps, 38 ps uncertainty, 5% OCV | slice +9.0 ps, top +44.0 ps (sign-off, extracted) | slice run 14, top run 17 |
| hold at SS and FF | 8 ps uncertainty | slice +5.3 ps (FF); top -27.2 ps at FF on 37 endpoints (+16.6 ps at SS) | slice run 14, top run 17 |
| read throughput | 4 pairs a cycle | 4.000 | bench `+test=workload` (sign-off bench check) |
| write throughput | 3 pairs a cycle | 3.000 | same |
| checkpoint writes | 2 pairs a cycle | 2.000 | same |
| read latency | at most 4 cycles | 4 | same |
| pass-through latency | at most 4 cycles | 3 | same |
| wakeup | lookup to pair-ready | 2 cycles | same |
| peak workload | every port, checkpoint write and pass-through bit toggling each cycle | every port busy every cycle, every data bit toggling; no clock gate open without a write | `make checks-gates` |
| checkpoint BIST on the final netlist | passes, and reports an array fault | passes at both levels, with a fault planted in one array reported (sign-off gatesim) | slice run 14, top run 17 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| SLVT share | at most 35% | slice 0%, top 13.9% | `make checks-targets` |
| outline | about 1.5:1, long edge north; at most 7,020 um2 (slice) and 72,860 um2 (top) | slice 7,019.2 um2; top 332.316 x 219.240 um (72,857 um2), 1.516:1 | slice run 14, top run 17 |
| slice utilization | 46% at the start | 46.0% at the floorplan, 51.7% routed | slice run 14 |
| power at the workload | | slice 14.3 mW, top 125.3 mW with the eight slices | slice run 14, top run 17 |
| static IR drop at 1.25 x peak | slice 0.75%, top 2.25%, 3% in all | slice 0.74% (0.592% at the workload), top 2.01% (1.61% on VSS at the workload), 2.75% in all | slice run 14, top run 17 |
| slew | 320 ps | slice met; top 6 pins over at SS (worst 398 ps), on repair buffers of long nets in the middle channel and the west column (377 pins in top run 14) | slice run 14, top run 17 |
| clock slew at TT | 60 ps | slice 74.7 ps (7 of 1,780 pins over), top met (31.0 ps) | slice run 14, top run 17 |
| port skew | 62.5 ps | slice met; top 64.2 ps at FF (45 of 785 port registers over) | slice run 14, top run 17 |
| slice clock insertion | about 350 ps (re-derived in the specification) | 351 ps on average (317 to 388 ps); the slices' registers 22 ps before the top's (limit 62.5 ps) | `make checks-targets` |
| router markers, DRC, LVS | clean | slice clean; top one router marker (M4 spacing at slice 4's west edge), DRC and LVS clean. The DRC deck runs on the windows that sign-off draws, and rules that stock blocks also break are not judged | slice run 14, top run 17 |
| flat timing across the levels | setup and hold met in both modes | missed: func setup -9.1 ps at SS on 3 endpoints (`u_tags.t1_index` to the slices' stage-2 select), hold -35.2 ps at FF on 86 endpoints (func) and -27.2 ps on 59 (shift), all at the top's scoreboard | `make checks-flat-timing` on slice run 14, top run 17 |
| scan chains | flush on the final netlists | 4 slice chains and 36 top chains flush | `make checks-scan` |
| control outputs after reset | never unknown | none unknown on the final netlist | `make checks-xprop` |
| hand-off views | built and read back | both levels built by `make handoff`; the read-back fails one of its items, the top's clock latency 10.6 ps under the flat arrivals at SS | `make checks-handoff` |

Closed: the specification and review record, the reference model and the self-checking bench (ten runs, all passing on the RTL and on both levels' netlists, mutants above the bars, full line and branch coverage), the RTL of both levels (frozen), constraints by mode, the flows of both levels from RTL to GDS with the slice's ECO stage, the hand-off views, and `make signoff`, which ran as one command from a clean checkout in this round. The slice closes timing in both modes at every corner, slew, IR drop, power, routing, DRC and LVS. The top closes setup in both modes, IR drop (the M7 pair down the lane's centre took it from 1.93% to 1.61%), its DRC and LVS, power, crossings and clock slew, and the buffer beside each pass-through register took its slew misses from 377 pins to 6. The workload is the requirements' peak and the storage's clock gates open only where a write lands (`make checks-gates`).

Open: the slice's clock slew at TT, which three attempts missed (the tree's clusters put three registers 51 to 59 um from their leaf buffers, and a diameter bound on them needs a rebuild from the tree); the top's hold and port skew at FF, both on the scoreboard registers behind one leaf of the tree that a repair buffer made 127 ps late (the top's ECO stage now repairs hold on the routed wires, but its router stopped on a pin without an access point, DRT-1231, in both of its runs); the top's one router marker; the top's slew on 6 pins, repair buffers of long nets in the middle channel and the west column; the top's levels check, which waits on the slice; the hand-off view's clock latency, since the slice's views take its tree at an ideal slew on its clock pin. Each stands in `signoff/pending` or in the run record.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with read_slang, Verilator and KLayout. `scripts/install.sh` installs the Debian packages that are missing and fails on a missing EDA tool.

## Sign-off

    make signoff

It builds the slice to GDS with its views (LEF, Liberty per corner in a session of its own, netlist, SPEF), then the top on those views, the hand-off views of both levels (`make handoff`, into `build/handoff/`), runs `signoff run` on `signoff/rf_slice.toml` and `signoff/moundel_rf.toml`, and then the project's own checks (`make checks`, with the views' read-back). Stages are rebuilt only when their inputs' content changes. From an empty build folder it takes about five hours; in this round the slice's ECO stage took 52 minutes on seven threads, the top 68 minutes on ten from synthesis to GDS, and the top's sign-off run 53 minutes. Only SIGNOFF PASS at both levels, with the project's own checks passing, is signed off.

## Test command

    bash .ci/run

It runs `make ci`: sign-off's lock, design, bench, mutant and coverage checks at both levels, the gate and port activity check of the workload (`make checks-gates`), the slice flow through global placement with its own floorplan and scan checks (each shown failing on its bad case in `tests/cases/`), the slice's placed timing views, the top's synthesis, and `signoff run --early` at both levels.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, testbench, array and clock-gate models |
| `constraints/` | SDC by level and mode |
| `flow/rf_slice/`, `flow/moundel_rf/` | synthesis settings and the OpenROAD stages of each level |
| `flow/handoff/` | the hand-off views of both levels |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI, install, `make signoff`, stage hashes, the floorplan check and the project's own checks |
| `runs/` | run table, run records and pictures |
