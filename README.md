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

Closure round four (`make signoff` at commit `8e7e283`, slice run 16 with the far-register rule behind clock gates, top run 21 on its views): every check of the slice passed except one, which failed only because `signoff/pending` still listed its clock slew, now met; the top passed all but slew (5 pins at SS, worst 475 ps at place2885/A, open) and levels, and its port-skew row was likewise stale. Both stale rows are removed in the commit after it. The slice's whole sign-off run, repeated on the same build with its row gone (`signoff run signoff/rf_slice.toml`, commit `26ac97b`), ends SIGNOFF PASS (29 passed): the slice is signed off at slice run 16. The top's run has not been repeated; it stays open on slew and levels. Slice run 16: setup +22.4 ps, hold +5.2 ps, 14.29 mW. Top run 21: setup +63.9 ps, hold +1.0 ps, 125.09 mW. The rest of this section and the table below still give round three's figures (commit `48db2f9`).

Nothing is signed off, and release 1.0 has not been made. Closure round three ran one `make signoff` from a clean checkout of commit `48db2f9`: it reused slice run 15 and top run 20, built in the same build folder from the same commit's flows, built the hand-off views and ran both sign-off runs and the project's own checks. The slice ends SIGNOFF OPEN, with only its clock slew at TT open (3 pins). The top ends SIGNOFF FAIL on one item: the pending list still held a row for hold at FF, which the top now meets (+11.8 ps), and sign-off fails a row under which nothing fails. That row was removed afterwards; a `signoff run --only slack,design` on the same build was started, but the machine was replaced before its result was read, so the top's run without the row has not been seen. Its other misses are open in `signoff/pending`: port skew at SS (75.7 ps against 62.5 ps, the east end), slew on 8 pins, and the levels check, which follows the slice. Every project check passes, flat timing and the hand-off views' read-back among them. The figures below come from that run; later commits change documents, run records, pictures and `signoff/pending`. The RTL is frozen at commit `71b4444`. The run record *Closure, round three* in `runs/` gives each class's diagnosis and fix, and `runs/index.rst` lists every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1250 ps, 38 ps uncertainty, 5% OCV | slice +23.6 ps, top +32.9 ps (sign-off, extracted) | slice run 15, top run 20 |
| hold at SS and FF | 8 ps uncertainty | slice +5.3 ps (FF); top +11.8 ps (FF) | slice run 15, top run 20 |
| read throughput | 4 pairs a cycle | 4.000 | bench `+test=workload` (sign-off bench check) |
| write throughput | 3 pairs a cycle | 3.000 | same |
| checkpoint writes | 2 pairs a cycle | 2.000 | same |
| read latency | at most 4 cycles | 4 | same |
| pass-through latency | at most 4 cycles | 3 | same |
| wakeup | lookup to pair-ready | 2 cycles | same |
| peak workload | every port, checkpoint write and pass-through bit toggling each cycle | every port busy every cycle, every data bit toggling; no clock gate open without a write | `make checks-gates` |
| checkpoint BIST on the final netlist | passes, and reports an array fault | passes at both levels, with a fault planted in one array reported (sign-off gatesim) | slice run 15, top run 20 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| SLVT share | at most 35% | slice 0%, top 13.8% | `make checks-targets` |
| outline | about 1.5:1, long edge north; at most 7,020 um2 (slice) and 72,860 um2 (top) | slice 7,019.2 um2; top 332.316 x 219.240 um (72,857 um2), 1.516:1 | slice run 15, top run 20 |
| slice utilization | 46% at the start | 46.0% at the floorplan | slice run 15 |
| power at the workload | | slice 14.3 mW, top 125.2 mW with the eight slices | slice run 15, top run 20 |
| static IR drop at 1.25 x peak | slice 0.75%, top 2.25%, 3% in all | slice 0.74% (0.591% at the workload), top 2.04% (1.63% at the workload), 2.78% in all | slice run 15, top run 20 |
| slew | 320 ps | slice met; top 8 pins over at SS (worst 368 ps at place2719/Y), on repair buffers of long nets in the middle channel and the west column | slice run 15, top run 20 |
| clock slew at TT | 60 ps | slice 72.4 ps (3 of 1,780 pins over, on a gated leaf of the checkpoint), top met (49.0 ps) | slice run 15, top run 20 |
| port skew | 62.5 ps | slice met (29.2 ps); top 75.7 ps at SS (37 of 784 port registers over, at the east end) | slice run 15, top run 20 |
| slice clock insertion | about 350 ps (re-derived in the specification) | 349 ps on average (318 to 382 ps); the slices' registers 2 ps before the top's (limit 62.5 ps) | `make checks-targets` |
| router markers, DRC, LVS | clean | clean at both levels. The DRC deck runs on the windows that sign-off draws, and rules that stock blocks also break are not judged | slice run 15, top run 20 |
| flat timing across the levels | setup and hold met in both modes | met: func setup +22.7 ps (SS), hold +5.5 ps (FF, func) and +11.8 ps (FF, shift) | `make checks-flat-timing` on slice run 15, top run 20 |
| scan chains | flush on the final netlists | 4 slice chains and 36 top chains flush | `make checks-scan` |
| control outputs after reset | never unknown | none unknown on the final netlist | `make checks-xprop` |
| hand-off views | built and read back | both levels built by `make handoff` and read back; the top view's clock latency within 2.1 ps of the flat arrivals at SS | `make checks-handoff` |

Closed: the specification and review record, the reference model and the self-checking bench (ten runs, all passing on the RTL and on both levels' netlists, mutants above the bars, full line and branch coverage), the RTL of both levels (frozen), constraints by mode, the flows of both levels from RTL to GDS with the slice's ECO stage, the hand-off views with their read-back, and `make signoff`, which ran as one command from a clean checkout in this round. The slice closes timing in both modes at every corner, slew, IR drop, power, port skew, routing, DRC and LVS. The top closes setup and hold in both modes at every corner (the tree's repair buffer that made the west column's leaves 100 ps late now stands at its loads), IR drop, routing, DRC and LVS, power, crossings and clock slew. Flat timing across the levels passes, since the slice's views take the clock pin's real slew. All of the project's own checks pass.

Open: the slice's clock slew at TT, which four attempts missed (the last gave each stranded register a leaf buffer of its own, and three pins of a gated checkpoint leaf whose wire the router drew on M2 came out at 72.4 ps); the top's port skew at SS, at the east end, which the tree balances at SS on estimated wires and which its routed repeaters along the middle channel make 31 ps later; the top's slew on 8 pins, repair buffers of long nets in the middle channel and the west column, since the top's ECO stage stopped on DRT-1231 in all three of its runs and is not in `make signoff`; the top's levels check, which waits on the slice; and a sign-off run of the top with its hold row gone. Each stands in `signoff/pending` or in the run record.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with read_slang, Verilator and KLayout. `scripts/install.sh` installs the Debian packages that are missing and fails on a missing EDA tool.

## Sign-off

    make signoff

It builds the slice to GDS with its views (LEF, Liberty per corner in a session of its own, netlist, SPEF), then the top on those views, the hand-off views of both levels (`make handoff`, into `build/handoff/`), runs `signoff run` on `signoff/rf_slice.toml` and `signoff/moundel_rf.toml`, and then the project's own checks (`make checks`, with the views' read-back). Stages are rebuilt only when their inputs' content changes. From an empty build folder it takes about five hours; in this round the slice took 104 minutes on eleven threads from its tree to its views, the top 65 minutes on ten from synthesis to GDS, and the top's sign-off run 31 minutes. Only SIGNOFF PASS at both levels, with the project's own checks passing, is signed off.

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
