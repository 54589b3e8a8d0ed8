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

### Release 1.3: ring status capture after a reset, and the slice's utilization

Release 1.3 mends the ring, whose own handshakes after a ring or a core reset captured status into the shift register in the middle of a user's shift, so that a control word shifted in across either reset was lost (design review record, row F1). Only a handshake that an update starts now captures status (interface, sections 8.2, 9.1 and 9.2). It also holds the slice to the requirements' 46% utilization at the start again, which the floorplan and targets checks had been moved off (row F2): the slice misses it, and the miss is listed. Release 1.2's ECO 1 patches are now part of `rtl/`, `model/` and `tb/`, and both levels are a new run of their own flows, so ECO 1's stage, patches and sign-off configuration stay in the tree outside `make signoff` and CI (they run at commit `0033df5`). The run record *Release 1.3, ring capture and slice utilization* gives the fault, the test, each run and the sign-off.

`make signoff` ran at commit `7cb70af` on this machine on 2026-12-24 with `SIGNOFF_RECORD=1`, `SIGNOFF_JOBS=8` and `SIGNOFF_SIDE_JOBS=4`, and passed all 8 of its steps in 45 minutes. It reused the slice (slice run 19, built again by `make rf_slice-handoff` from an empty build folder earlier that day in 39 minutes, with every figure equal to release 1.1's) and the top's stages up to its clock tree repair, which top runs 29 and 30 share. Every reused stage's inputs hash the same at `7cb70af`. `runs/signoff.csv` was renewed from these runs.

    SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moundel_rf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 8 passed, 0 failed

**Release 1.3 is not signed off**: the slice misses the 46% utilization start that the requirements set (47.06% at the floorplan). The miss stands in `signoff/pending` as the project's own row `rf_slice_utilization`, which sign-off does not judge, so sign-off's two verdicts read PASS while the floorplan check in CI and `make checks-targets` end OPEN on it (`check_floorplan: OPEN, 0 failed, 1 listed miss` and `targets: OPEN, 0 failed, 1 listed miss`, on the same build at commit `f0b9265`). `signoff run --release` on the same build, with the lock and the record in force, ended `SIGNOFF PASS rf_slice: 29 passed` and `SIGNOFF PASS moundel_rf: 30 passed` (13 and 36 minutes on four jobs each). The figures below come from that `make signoff` run; the commits after `7cb70af` change documents, run records, pictures, `runs/signoff.csv`, the two checks' verdict line and the row's key only.

| target | goal or limit | slice run 19 | top run 30 |
|---|---|---|---|
| ring words across a reset | loaded as shifted | \- | `ring_word_resets` passes on the RTL and on the synthesized and final netlists (sign-off gatesim, 24 of 24); it failed on release 1.2's RTL |
| bench, coverage, mutants | pass | pass (sign-off) | 16 of 16 bench items (12 runs), lines and branches 100%, mutants 30 of 30 and 20 of 20 |
| setup at SS, both modes | slice release 1.0's +22.4 ps within 2 ps, top at least +60 ps | +52.6 ps | +66.6 ps (`scan_out[27]`), +70.1 ps between registers |
| hold at FF, both modes | at least +5 ps | +8.1 ps | +12.4 ps |
| flat timing across the levels | met in both modes | \- | func setup +52.6 ps (SS, inside a slice), hold +9.3 ps (FF); shift hold +13.6 ps (FF) (`make checks-flat-timing`) |
| power at the workload (TT) | slice 12.4 mW, top 110 mW | 12.073 mW | 108.12 mW |
| static IR drop | 0.6% and 1.8%; at 1.25 x peak 0.75%, 2.25%, 3% in all | 0.577%; 0.722% | 1.450%; 1.813%; 2.535% in all |
| slew | 320 ps | met | met, slowest pin 303.5 ps (`place2453/A`, SS) |
| slice utilization | 46% at the start | **missed: 47.06% at the floorplan**, listed in `signoff/pending` | \- |
| outline | at most 7,020 um2 (slice), 72,860 um2 (top) | 7,019.2 um2 | 332.316 x 219.240 um (72,857 um2) |
| SLVT share, clock balance | 35%, 62.5 ps | 0% | 13.3% (1,638 of 12,354), slices' registers 16 ps after the top's (`make checks-targets`) |
| equivalence, DRC, LVS | pass | clean | 1,461 registers and 799 outputs proved equal to the synthesized netlist; DRC and LVS clean |
| scan flush, four-state reset check, gate activity | every chain | 4 chains | 36 chains flush (32: 464, 33: 464, 34: 462, 35: 71 flops); reset and gate checks pass |
| hand-off views | built and read back | built and read back | built and read back (`make handoff`, `make checks-handoff`) |

Closed in release 1.3: the ring's capture after a reset (RTL, model, bench run `ring_word_resets`, which failed before the mend, and the documents); the slice's utilization target, back at 46% in both checks with the miss listed; the integration notes' supply, clock and port figures (sections 3, 4 and 6); the interface's rules for an update at a handshake that the ring starts on its own, and for the acknowledge after a ring reset; the top's repair chains along the middle channel, which a new run left at 326.6 ps (top run 29) and which are now sized for their length at global routing.

Open in release 1.3, and written down: the slice's utilization misses 46% (47.06%), since a 46% core would break the 7,020 um2 outline goal. The top's slowest pin reads 303.5 ps at SS (`place2453/A`, on a repair chain), 5% under the 320 ps limit. Release 1.1's review rows C12, C19 and C20 stay open. The slice's checkpoint path reads -68.8 ps on the routed wires before its ECO stage repairs it (cause read in the run record *ECO 1, BIST first-fail capture*, section 6, not removed, since the slice's flow is unchanged). The top's two stopped attempts of top run 29 showed that estimating parasitics ahead of master swaps leaves the estimator's callbacks marking nets stale in this OpenROAD build; the flow now orders its steps around that (EST-0104).

### Release 1.2: ECO 1, BIST first-fail capture

Release 1.2 is signed off, and was made by commit `0033df5`, whose message names it. Checking out `0033df5` and running `make signoff` rebuilds it. Two faults were found in it after its sign-off and are mended or listed in release 1.3 (design review record, rows F1 and F2): the ring's own handshakes after a reset capture status in the middle of a shift (the ring's RTL is the same in releases 1.0 to 1.2), and its table gives the slice's 47.06% utilization as met, since the checks had been moved to that figure, against the 46% start that the requirements set. It adds ECO 1 to release 1.1: a BIST run records its first failing compare (`bist_first_valid`, `bist_first_array[3:0]`, `bist_first_operation[10:0]`), read through the control ring, which grows from 37 to 53 bits with the new fields at bits 52:37 (interface, section 10.1; integration notes, section 7). It is a functional ECO on release 1.1's routed top database. The slices, every port and the frozen RTL, testbench, model, constraints and both levels' flow scripts are release 1.1's. The RTL, model and bench changes are patches in `eco/` that make applies to a copy, and `flow/moundel_rf_eco1/` copies the resynthesized registers' cones into the routed top, places them in freed fill sites, clocks them from leaf buffers of their own, joins them to chains 33 to 35 and routes the changed nets. The run record *ECO 1, BIST first-fail capture* gives the plan, the patch, each run of the stage, the sign-off and the release checks.

A clean checkout of commit `5c5a797`, beside the lock and with an empty build folder, ran `make signoff` with `SIGNOFF_RECORD=1`, `SIGNOFF_JOBS=8` and `SIGNOFF_SIDE_JOBS=4` on this machine on 2026-12-23, and passed all 14 of its steps in 180 minutes (the slice 54 minutes, the top 30, the ECO 26, the three sign-off runs 17, 20 and 22). Its `runs/signoff.csv` came out equal to the committed one, and every figure of slice run 19 and top run 28 equalled release 1.1's:

    SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moundel_rf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS moundel_rf_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: 14 passed, 0 failed

`signoff/pending` is empty. `signoff run --release` on the same build, with the lock and the record in force, ended `SIGNOFF PASS rf_slice: 29 passed`, `SIGNOFF PASS moundel_rf: 30 passed` and `SIGNOFF PASS moundel_rf_eco1: 31 passed`. The figures below come from that `make signoff` run; the commits after `5c5a797` change documents, run records, analysis scripts and pictures only.

| target | goal or limit | ECO'd top | release 1.1 (top run 28) |
|---|---|---|---|
| setup at SS, both modes | at least +60 ps | +68.8 ps | +69.7 ps |
| hold at FF, both modes | at least +5 ps | +9.4 ps | +11.7 ps |
| flat timing across the levels | within 2 ps of release 1.1 or better | func setup +48.1 ps (SS), hold +9.3 ps (FF); shift hold +9.4 ps (`make checks-eco1-flat-timing`) | +47.5 ps, +4.8 ps |
| power at the workload (TT) | at most 110 mW | 107.75 mW | 107.65 mW |
| static IR drop | 1.8%; at 1.25 x peak 2.25%, 3% with the slice | 1.467%; 1.834%, 2.556% | 1.467%; 1.834%, 2.556% |
| slew | 320 ps | none over, slowest pin 301.9 ps (`place2401/A`) | 301.9 ps |
| SLVT share, clock balance, outline | as release 1.1 (35%, 62.5 ps, fixed) | 14.2%, slices' registers +5 ps after the top's, 332.316 x 219.240 um (`make checks-eco1-targets`) | 13.8%, +6 ps, same outline |
| ECO size (sign-off's frozen check) | ports, pins, pin order, outline and placement kept | 419 cells added, 4 removed (the old cone of `u_ring.shift_register[36]`, listed), 0 resized, 0 moved, 782 nets rerouted | \- |
| bench, coverage, mutants on the patched RTL | pass | 15 of 15 bench items (11 runs, `bist_first` new), lines and branches 100%, mutants 30 of 30 and 20 of 20 caught | \- |
| checkpoint BIST with a planted fault on the final netlist | reports the predicted capture | `bist` and `bist_first` pass at gate level on the synthesized and the final netlist (sign-off gatesim, 22 of 22) | `bist` |
| equivalence, DRC, LVS | pass | 1,460 registers and 799 outputs proved equal to the resynthesized netlist; DRC and LVS clean | clean |
| scan flush, four-state reset check, gate activity | every chain | 36 chains flush (33: 474, 34: 472, 35: 70 flops); reset and gate checks pass (`make checks-eco1-netlists`) | 442, 442, 54 flops |
| hand-off views | built and read back | `make moundel_rf_eco1-handoff` into `build/handoff_eco1/` (`handoff: pass, 0 failed`) | `build/handoff/` |

Open in release 1.2, and written down as weaknesses: the new flops' clock leaves run about 50 ps later than the start flops beside them at FF, since the ECO picks a leaf by distance, and the two scan hops into them carry hold cells. Release 1.1's weaknesses stay open (the top's slowest pin at 301.9 ps, review rows C12, C19 and C20). On the routed wires the slice's flow reads `u_checkpoint.thread[0].stage3_data[0]` at -68.8 ps before its ECO stage repairs it in two routing rounds (+23.1 ps at global route). The cause was read on slice run 19 (run record *ECO 1, BIST first-fail capture*, section 6): each M5 strap pair's via stack blocks the M4 track over the rails, so six long nets with x1 to x3 drivers jog down to M3 every 5.4 um and gain up to 40% of resistance and 17 to 46% of capacitance that the global route estimate does not see. The slice's flow is frozen in this release, so the cause is not removed. The ECO stage repeats three short pieces of the frozen scripts (the clock root query of the scan stitching, the obstruction release around fill and the GDS make rule), since the frozen scripts cannot be changed to share them.

### Release 1.1

Release 1.1 is signed off at both levels, and was made by commit `c18b40b`, whose message names it. Checking out `c18b40b` and running `make signoff` rebuilds it from the committed files. A clean checkout of `901e23e` (release 1.1 with its README), built with `make signoff` from an empty build folder on another machine on 2026-12-23, passed all eight steps in 222 minutes with every figure equal to those below (SIGNOFF PASS with 29 and 30 items passed with the lock and record in force); the slice took 107 of those minutes, 48 in detailed routing and 44 in its ECO stage, whose first round read setup at -68.8 ps at `u_checkpoint.thread[0].stage3_data[0]` on the routed wires, resized 28 cells and routed twice more. The cause of that loss is given under release 1.2, and the base stays frozen there. It takes the block's power down at the same function, period, workload and outline, and closes what release 1.0 left open. Its goals, at most 12.4 mW a slice and 110 mW for the top with its eight slices at sign-off's power corner (TT), stand in the sign-off configurations. `make signoff` ran from a clean checkout of commit `1bd0ae3` (slice run 19, top run 28, in the build folder that held them, which it reused) with `SIGNOFF_RECORD=1`, and ended with all eight of its steps passing in 43 minutes:

    SIGNOFF PASS rf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moundel_rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: 8 passed, 0 failed

`signoff/pending` is empty. `signoff run --release` in the project's folder on the same build, with the figures of `runs/signoff.csv` that this run recorded, ended `SIGNOFF PASS rf_slice: 29 passed` and `SIGNOFF PASS moundel_rf: 30 passed`. The figures below come from that `make signoff` run; the commits after `1bd0ae3` change documents, run records, pictures and `runs/signoff.csv` only. The run record *Power recovery, release 1.1* in `runs/` gives the power breakdown by class, each fix with its run, and the sign-off; `runs/index.rst` lists every run.

| target | goal or limit | slice run 19 | top run 28 |
|---|---|---|---|
| power at the workload (TT) | slice 12.4 mW, top 110 mW | 12.073 mW (14.289 in release 1.0) | 107.65 mW, of it 11.06 mW in the top's own cells (125.1 in release 1.0) |
| setup at SS | release 1.0's margin within 2 ps (slice +22.4, top +64.5 ps) | +52.6 ps | +69.7 ps |
| hold at FF | at least +5 ps | +8.1 ps | +11.7 ps |
| static IR drop at the workload | falls with the power | 0.577% (0.588%) | 1.467% (1.603%) |
| slice input transition | 250 ps data and control, 100 ps clock | timed at the budget by `make checks-slice-inputs`: setup +48.3 ps, hold +8.1 ps | no slice input pin over 250 ps |
| slew | 320 ps | met | met; slowest pin 301.9 ps (`place2401/A`, a repair chain along the middle channel); the west column's broadcasts under 250 ps, no swap for slew |
| router markers, DRC, LVS | clean | clean | clean |
| outline | 7,020 um2 slice, fixed | 7,019.2 um2, 47.06% utilization at the floorplan | 332.316 x 219.240 um |
| flat timing across the levels | met in both modes; setup at least release 1.0's +11.1 ps within 2 ps | func setup +47.5 ps (SS), hold +4.8 ps (FF) | `make checks-flat-timing` on both runs |
| SLVT share, clock balance, IR drop at 1.25 x peak | 35%; 62.5 ps; 0.75%, 2.25%, 3% | slice 0%, 0.722% | top 13.8%, slices' registers +6 ps after the top's, 1.834%; 2.556% in all (`make checks-targets`) |
| hand-off views | built and read back | both levels | the top view's clock latency at SS equals the flat arrivals (`clk` rising 381.1 to 508.1 ps) |
| verdict | SIGNOFF PASS | SIGNOFF PASS rf_slice: 27 passed | SIGNOFF PASS moundel_rf: 28 passed |

Closed in release 1.1: the power breakdown; the write data held per group by the early group decode (RTL, slice 14.29 to 12.07 mW, with bench, coverage and mutants passing at both levels); the slice's input transition budget in its constraints and views, with its own check; the slice's closure on the routed wires; the top's planned broadcast drivers, each pair with a feed buffer of its own; buffer rows on the slices' scan ports; the top's stages reading the SDC again on their parasitics, so that the flow's hold equals sign-off's; the top's hold (+11.7 ps); the top's `5_3_eco`, taken out of the flow since it never completed; the top view's clock tree paths from flat arrivals; the causes of review rows C12 and C18, written down. The review rows C13 to C21 give each finding with its run.

Open, and written down as weaknesses: the top's slowest pin reads 301.9 ps against 320 ps, on a repair chain that carries `t2_index` along the middle channel to the east-side feeds (the 10% margin asked of the west column's broadcasts holds there, not on these chains); review row C12 (the top's east end is balanced on the tree's estimate only); the hand-off read-back of the top view's clock latency now compares the view with the flat arrivals that wrote it (row C19); the slice's ECO reads its SDC before its extracted wires (row C20), unchanged since its sign-off hold matches its own.

### Release 1.0

Release 1.0 is signed off at both levels, and was made by commit `d701c0f`, whose message names it. `make signoff` ran from a clean checkout of commit `5f5b974` (slice run 16, top run 23, built in the same build folder from the same files) and ended with all eight of its steps passing:

    SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moundel_rf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 8 passed, 0 failed

Checking out `d701c0f` and running `make signoff` rebuilds it. `signoff/pending` was empty. `signoff run --release` on the same build, with the figures of `runs/signoff.csv` that this run recorded, ended `SIGNOFF PASS rf_slice: 29 passed` and `SIGNOFF PASS moundel_rf: 30 passed`. The figures below come from that `make signoff` run; the commits from `5f5b974` to `960b006` change documents, run records, pictures and `runs/signoff.csv` only. Release 1.0's RTL is that of commit `71b4444`. The run record *Closure, round four* in `runs/` gives the last round's diagnosis and fixes, and `runs/index.rst` lists every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1250 ps, 38 ps uncertainty, 5% OCV | slice +22.4 ps, top +64.5 ps (sign-off, extracted) | slice run 16, top run 23 |
| hold at SS and FF | 8 ps uncertainty | slice +5.2 ps (FF); top +0.3 ps (FF, one scan hop) | slice run 16, top run 23 |
| read throughput | 4 pairs a cycle | 4.000 | bench `+test=workload` (sign-off bench check) |
| write throughput | 3 pairs a cycle | 3.000 | same |
| checkpoint writes | 2 pairs a cycle | 2.000 | same |
| read latency | at most 4 cycles | 4 | same |
| pass-through latency | at most 4 cycles | 3 | same |
| wakeup | lookup to pair-ready | 2 cycles | same |
| peak workload | every port, checkpoint write and pass-through bit toggling each cycle | every port busy every cycle, every data bit toggling; no clock gate open without a write | `make checks-gates` |
| checkpoint BIST on the final netlist | passes, and reports an array fault | passes at both levels, with a fault planted in one array reported (sign-off gatesim) | slice run 16, top run 23 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| SLVT share | at most 35% | slice 0%, top 13.7% | `make checks-targets` |
| outline | about 1.5:1, long edge north; at most 7,020 um2 (slice) and 72,860 um2 (top) | slice 7,019.2 um2; top 332.316 x 219.240 um (72,857 um2), 1.516:1 | slice run 16, top run 23 |
| slice utilization | 46% at the start | 46.0% at the floorplan | slice run 16 |
| power at the workload | | slice 14.29 mW, top 125.1 mW with the eight slices | slice run 16, top run 23 |
| static IR drop at 1.25 x peak | slice 0.75%, top 2.25%, 3% in all | slice 0.735% (0.588% at the workload), top 2.004% (1.603% at the workload), 2.738% in all | slice run 16, top run 23 |
| slew | 320 ps | slice met (worst 271.4 ps); top met (worst 318.9 ps at place2792/A, after threshold swaps on the routed wires) | slice run 16, top run 23 |
| clock slew at TT | 60 ps | slice 46.6 ps, top 41.2 ps | slice run 16, top run 23 |
| port skew | 62.5 ps | slice 29.7 ps, top 31.3 ps (SS) | slice run 16, top run 23 |
| slice clock insertion | about 350 ps (re-derived in the specification) | 351 ps on average (316 to 380 ps); the slices' registers 4 ps after the top's (limit 62.5 ps) | `make checks-targets` |
| router markers, DRC, LVS | clean | clean at both levels. The DRC deck runs on the windows that sign-off draws, and rules that stock blocks also break are not judged | slice run 16, top run 23 |
| flat timing across the levels | setup and hold met in both modes | met: func setup +11.1 ps (SS), hold +0.3 ps (FF, func) and +12.3 ps (FF, shift) | `make checks-flat-timing` on slice run 16, top run 23 |
| scan chains | flush on the final netlists | 4 slice chains and 36 top chains flush | `make checks-scan` |
| control outputs after reset | never unknown | none unknown on the final netlist | `make checks-xprop` |
| hand-off views | built and read back | both levels built by `make handoff` and read back; the top view's rising clock latency at SS 380.3 to 466.6 ps against 380.3 to 465.6 ps flat | `make checks-handoff` |

Closed: the specification and review record, the reference model and the self-checking bench (ten runs, all passing on the RTL and on both levels' netlists, mutants above the bars, full line and branch coverage), the RTL of both levels (frozen), constraints by mode, the flows of both levels from RTL to GDS with the slice's ECO stage and the top's threshold swaps, the hand-off views with their read-back, and `make signoff`, which ran as one command from a clean checkout. Every sign-off check of both levels and every project check passes.

Open, and written down as weaknesses rather than misses: the top's hold at FF passes with 0.3 ps past the 8 ps uncertainty, on one scan hop, and its slowest pin reads 318.9 ps against 320 ps, set by a 138 um wire; the top's ECO stage that rebuffers and routes again (`5_3_eco`) stopped on DRT-1231 in each of its runs and stays out of `make signoff`, where the threshold swaps (`5_3_swap`) repair slew without routing; `repair_design` at the top's global routing reported slew violations on the west column's broadcast nets and changed nothing, which was not analysed further.

Miss found after release 1.0: the slice's timing views carry no `max_transition` on any pin, so the transition that the top delivers at the slices' input pins was judged by neither level, and the slice was signed off behind a BUFx2 driving cell. Read in `sta` on top run 23's sign-off netlist and SS parasitics, 58 of the 1,536 slice input pins lie over the 320 ps limit (the worst 359.2 ps at `g_slice[0].u_slice/rd_index[22]`, others on `bist_pattern`, `bist_addr`, `ck_thread`, `cp_index` and `cp_valid`), and 766 over 200 ps. Release 1.0 stands with this miss. Release 1.1 budgets the slices' input transition (250 ps on data and control inputs, 100 ps at the clock pin) in the slice's constraints and views.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with read_slang, Verilator and KLayout. `scripts/install.sh` installs the Debian packages that are missing and fails on a missing EDA tool.

## Sign-off

    make signoff

It builds the slice to GDS with its views (LEF, Liberty per corner in a session of its own, netlist, SPEF), then the top on those views, the hand-off views of both levels (`make handoff`, into `build/handoff/`), runs `signoff run` on `signoff/rf_slice.toml` and `signoff/moundel_rf.toml`, and then the project's own checks (`make checks`, with the views' read-back). Stages are rebuilt only when their inputs' content changes. For release 1.3, on this machine, the slice took 39 minutes on eleven threads from an empty build folder to its views, the top 24 minutes on ten from synthesis to GDS, and the sign-off runs 12 minutes (slice, beside the top's flow) and 18 minutes (top), with the project's checks beside and after them. Only SIGNOFF PASS at both levels, with the project's own checks passing, is signed off. A miss that `signoff/pending` lists is open, not passed: sign-off then ends SIGNOFF OPEN, and a project check ends OPEN, prints the miss as `miss` with its figure, and fails at any other figure or once the item passes. Both keep exit status 0 on an open item, so that work can land with it.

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
| `eco/`, `designs/moundel_rf_eco1.json`, `flow/moundel_rf_eco1/`, `signoff/moundel_rf_eco1.toml` | release 1.2's ECO 1: RTL, model and bench patches, the patched design's description, the ECO stage on the routed top and its sign-off configuration, outside `make signoff` and CI; they run at commit `0033df5` |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI, install, `make signoff`, stage hashes, the floorplan check, the project's own checks, and in `scripts/analysis/` the power breakdown by class and the study of the slice's checkpoint path on the routed wires |
| `runs/` | run table, run records and pictures |
