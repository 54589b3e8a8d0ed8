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

Nothing is signed off. Both levels have reached GDS and a whole sign-off run (slice run 10 and top run 10), and every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit `71b4444`, since the first full pass called for no RTL change. The figures below come from commit `936e673` and the runs named in the table. Top run 10 was built on the slice's early views, written from its clock-tree stage, and signed off with the routed slice's views, so its slack and its LEF check are not yet those of a top built by `make signoff`; `runs/index.rst` lists every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1250 ps, 38 ps uncertainty, 5% OCV | slice +48.8 ps, top +34.8 ps (sign-off, extracted) | slice run 10, top run 10 |
| hold at SS and FF | 8 ps uncertainty | slice +7.0 ps (FF); top −7.6 ps (FF, func) and −76.7 ps (SS, shift) | slice run 10, top run 10 |
| read throughput | 4 pairs a cycle | 4.000 | bench `+test=workload` (sign-off bench check) |
| write throughput | 3 pairs a cycle | 3.000 | same |
| checkpoint writes | 2 pairs a cycle | 2.000 | same |
| read latency | at most 4 cycles | 4 | same |
| pass-through latency | at most 4 cycles | 3 | same |
| wakeup | lookup to pair-ready | 2 cycles | same |
| checkpoint BIST on the final netlist | passes | passes at both levels (sign-off gatesim, every run from three random starts and from all ones) | slice run 10, top run 10 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| SLVT share | at most 35% | slice 0%, top 15.6% | `make checks-targets` on slice run 10, top run 10 |
| outline | about 1.5:1, long edge north | 332.316 x 219.240 um (72,857 um2), 1.516:1 | top run 10 |
| slice utilization | 46% at the start | 46.0% at the floorplan, 52.5% routed | slice run 10 |
| channels between partitions | at most 12 um | 1.164 um between slices, 10.188 um middle channel | top run 10 |
| static IR drop at 1.25 x peak | slice 0.75%, top 2.25%, 3% in all | slice 1.09%, top 2.97%, 4.05% in all | slice run 10, top run 10 |
| router markers, DRC, LVS | clean | slice: 12 markers, no judged DRC marker, 3 shorts; top: 16 markers, 42 judged DRC markers, 6 shorts, all at the slices' west pins. The DRC deck ran on the windows that sign-off drew (36 of 93 in the slice, 150 of 748 in the top), and rules that stock blocks also break are not judged | slice run 10, top run 10 |
| flat timing across the levels | setup and hold met in both modes | func: setup +32.6 ps (SS), hold +4.8 ps (FF); shift: hold −50.8 ps (SS) on three scan inputs | `make checks-flat-timing` on slice run 10, top run 10 |
| scan chains | flush on the final netlists | 4 slice chains and 36 top chains flush | `make checks-scan` |
| control outputs after reset | never unknown | none unknown on the final netlist | `make checks-xprop` |

Closed: the specification and review record, the reference model and the self-checking bench (ten runs, all passing on the RTL and on both levels' netlists, mutants above the bars, full line and branch coverage), the RTL of both levels (frozen), constraints by mode, and the flows of both levels from RTL to GDS. `make signoff` chains the slice's flow and hand-off views, the top's flow, both sign-off runs and the project's own checks, but it has not yet run end to end as one command: this pass ran its steps one at a time. Timing of the slice closes in both modes at every corner, and the DRC deck finds no judged marker in the windows of its GDS that sign-off drew.

Open, all listed in `signoff/pending`: the west pins of the slice stand too close to its M6 VSS strap, which leaves 12 router markers and 3 shorts in the slice and the spacing markers of the top; slew repair after routing at both levels; clock slew at TT at both levels; IR drop at both levels (the slice draws 16.7 mW against the grid note's 7.9 mW, and the top's rows under the bus lane have no M7 strap); the top's hold misses on its scan inputs (in sign-off and in flat timing) and at FF in sign-off, and its unlisted scan crossings; the sign-off run of the top built on the routed slice's views (top run 11 reached GDS, with +50.8 ps of setup and −0.6 ps of hold in the flow's own report, and has no sign-off run yet). The slice's clock insertion (388 ps) is over the plan's 250 ps, and the grid takes 4.0% of the M7 tracks against the grid note's 2.6%.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with read_slang, Verilator and KLayout. `scripts/install.sh` installs the Debian packages that are missing and fails on a missing EDA tool.

## Sign-off

    make signoff

It builds the slice to GDS with its hand-off views (LEF, Liberty per corner in a session of its own, netlist, SPEF), then the top on those views, runs `signoff run` on `signoff/rf_slice.toml` and `signoff/moundel_rf.toml`, and then `make checks`. It takes several hours, most of it in the slice's detailed routing (145 minutes on eleven threads in slice run 10). Only SIGNOFF PASS at both levels, with the project's own checks passing, is signed off.

## Test command

    bash .ci/run

It runs `make ci`: sign-off's lock, design, bench, mutant and coverage checks at both levels, the slice flow through global placement with its own floorplan and scan checks (each shown failing on its bad case in `tests/cases/`), the slice's placed timing views, the top's synthesis, and `signoff run --early` at both levels.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, testbench, array and clock-gate models |
| `constraints/` | SDC by level and mode |
| `flow/rf_slice/`, `flow/moundel_rf/` | synthesis settings and the OpenROAD stages of each level |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI, install, `make signoff`, stage hashes, the floorplan check and the project's own checks |
| `runs/` | run table, run records and pictures |
