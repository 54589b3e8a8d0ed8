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

Nothing is signed off. Both levels were built from an empty build folder by `make signoff` (slice run 11, top run 12), each reached GDS and a whole sign-off run, and every miss stands in `signoff/pending` with its figure. The slice's sign-off run ends SIGNOFF OPEN; the top's ends SIGNOFF FAIL, on seven pending rows of top run 10 under which nothing failed any more; those rows are removed, and the top's run has not been repeated since. The RTL is frozen at commit `71b4444`, since neither full pass called for an RTL change. The figures below come from commit `3cb5d73` (later commits change only documents, `signoff/pending` and the order of steps in `scripts/signoff.sh`) and the runs named in the table; `runs/r07_first_full_pass.rst` is their record and `runs/index.rst` lists every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1250 ps, 38 ps uncertainty, 5% OCV | slice +12.2 ps, top +86.4 ps (sign-off, extracted) | slice run 11, top run 12 |
| hold at SS and FF | 8 ps uncertainty | slice +4.8 ps (FF), top +9.9 ps (FF), +26.1 ps in shift mode at SS | slice run 11, top run 12 |
| read throughput | 4 pairs a cycle | 4.000 | bench `+test=workload` (sign-off bench check) |
| write throughput | 3 pairs a cycle | 3.000 | same |
| checkpoint writes | 2 pairs a cycle | 2.000 | same |
| read latency | at most 4 cycles | 4 | same |
| pass-through latency | at most 4 cycles | 3 | same |
| wakeup | lookup to pair-ready | 2 cycles | same |
| checkpoint BIST on the final netlist | passes | passes at both levels (sign-off gatesim) | slice run 11, top run 12 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| SLVT share | at most 35% | slice 0%, top 14.4% | `make checks-targets` on slice run 11, top run 12 |
| outline | about 1.5:1, long edge north | 332.316 x 219.240 um (72,857 um2), 1.516:1 | top run 12 |
| slice utilization | 46% at the start | 46.0% at the floorplan, 52.4% routed | slice run 11 |
| static IR drop at 1.25 x peak | slice 0.75%, top 2.25%, 3% in all | slice 0.78%, top 3.84% (4.61% in all) | slice run 11, top run 12 |
| slew | 320 ps | slice 38 pins over at SS (worst 458 ps), top 278 (worst 465 ps) | slice run 11, top run 12 |
| clock slew at TT | 60 ps | slice 70.8 ps (7 of 1,780 pins over), top met | slice run 11, top run 12 |
| router markers, DRC, LVS | clean | slice: 10 markers and 5 shorts in its core, 2 judged DRC markers (M4.S.1), 4 LVS shorts; top: no judged router marker, 2,212 judged DRC markers (2,206 of M4.W.3 over the top's rows, not yet read) in 150 of its 748 windows, LVS clean. The DRC deck ran on the windows that sign-off drew (36 of 93 in the slice), and rules that stock blocks also break are not judged | slice run 11, top run 12 |
| flat timing across the levels | setup and hold met in both modes | met in both modes: func setup +46.9 ps (SS), hold +4.9 ps (FF); shift hold +9.9 ps (FF) | `make checks-flat-timing` on slice run 11, top run 12 |
| scan chains | flush on the final netlists | 4 slice chains and 36 top chains flush | `make checks-scan` |
| control outputs after reset | never unknown | none unknown on the final netlist | `make checks-xprop` |

Closed: the specification and review record, the reference model and the self-checking bench (ten runs, all passing on the RTL and on both levels' netlists, mutants above the bars, full line and branch coverage), the RTL of both levels (frozen), constraints by mode, the flows of both levels from RTL to GDS, and `make signoff`, which ran every step from an empty build folder (its first step, the slice's build, started on its own). Timing of the slice closes in both modes at every corner. The top closes timing, hold included, clock slew, crossings and LVS in its own run, and flat timing across both levels closes in both modes at SS and FF.

Open, all listed in `signoff/pending`: slew after routing at both levels, since the slew-repair ECO stage (`5_3_eco`) is written but left out of the flow until it has completed a run; the slice's 10 router markers and 5 shorts in its core around the storage's clock wires, with the DRC and LVS markers they make; the slice's clock slew at TT; the top's 2,212 judged DRC markers, most of them M4.W.3 spread over its rows, whose shapes have not yet been read; IR drop at both levels, where the slice is 0.02 points over at the workload's power and the top's worst drop lies at the slices' supply pins under the bus lane; the clock balance across the levels (the slices' registers 68 ps after the top's, against 62.5 ps), since the slice's timing view gives 321 ps inside where the extracted slice has 388 ps. The slice's clock insertion (388 ps on average) is over the plan's 250 ps, and the grid takes 4.04% of the M7 tracks against the grid note's 2.6%. The slew-repair ECO and the top's sign-off run after its pending rows were cleaned have not run. The locked `power.macro_mw` of 1.5 mW is added to each array's own Liberty power, so sign-off counts 3.78 mW an array where the requirements assume 1.5 mW per checkpoint macro; that limit misstates the requirements, and the slice's IR rows say so.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with read_slang, Verilator and KLayout. `scripts/install.sh` installs the Debian packages that are missing and fails on a missing EDA tool.

## Sign-off

    make signoff

It builds the slice to GDS with its hand-off views (LEF, Liberty per corner in a session of its own, netlist, SPEF), then the top on those views, runs `signoff run` on `signoff/rf_slice.toml` and `signoff/moundel_rf.toml`, and then `make checks`. It takes about six hours, most of it in the slice's detailed routing (215 minutes on eleven threads in slice run 11). Only SIGNOFF PASS at both levels, with the project's own checks passing, is signed off.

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
