===========================
Power recovery, release 1.1
===========================

Release 1.0 draws 14.29 mW a slice and 125.1 mW for the top with its eight
slices at the workload (slice run 16, top run 23), where the specification
planned 7.9 mW a slice. Release 1.1 takes the power down at the same
function, period, workload and outline: at most 12.4 mW a slice and 110 mW
for the top, at sign-off's power corner (TT, 0.7 V, 25 C). The top's own
cells draw 10.78 mW, so the slices must come to 12.4 mW or less for the top
to meet its goal without a change of its own.

1 Where the power goes
======================

Sign-off's power run writes each instance's internal, switching and leakage
power (``power/instances.tsv``) with the activity of its gate-level
simulation of the workload. ``scripts/analysis/power_breakdown.tcl`` repeats
that set-up in the run's own folder and adds, for each instance, the
capacitance (wire and pins) and toggle rate of the net it drives and, for a
buffer, the driver at the root of its buffer tree.
``scripts/analysis/power_classes.py`` then puts each cell in a class by the
registers, arrays and ports that its fan-in and fan-out cones reach, and
counts apart the buffers that repair added on long nets (``place*``,
``wire*``). The tables below are its output on release 1.0's sign-off runs;
toggles are transitions a cycle, averaged over the switched capacitance.

The slice's power by class, slice run 16, is given in the following table.

=====================================  =====  ======  ======  =======  ======  =======  ===============
class                                  cells  mW      share   wire pF  pin pF  toggles  repair buffers
=====================================  =====  ======  ======  =======  ======  =======  ===============
arrays (two 64 x 28)                   2      4.562   31.9%   0.01     0.00    \-       \-
write data's broadcast                 4455   3.949   27.6%   7.99     6.23    0.85     567, 2.377 mW
read selects and read multiplexers     11481  1.644   11.5%   20.59    23.19   0.14     1068, 1.087 mW
checkpoint path                        6289   0.975   6.8%    10.74    13.39   0.14     570, 0.546 mW
clock tree and gates                   673    0.929   6.5%    1.13     1.66    0.90     1, 0.011 mW
entry storage and its half gates       1480   0.675   4.7%    3.48     9.16    0.04     \-
write stage registers                  136    0.477   3.3%    0.68     0.54    0.79     \-
hold buffers                           1638   0.400   2.8%    1.03     1.04    0.37     \-
read port registers                    212    0.312   2.2%    0.56     0.39    0.22     \-
write select decode                    1426   0.297   2.1%    5.81     5.40    0.10     349, 0.233 mW
write stage inputs, scan, other        256    0.068   0.5%    1.41     2.36    \-       83, 0.000 mW
all                                    28048  14.289  100%    53.42    63.37   \-       2638, 4.254 mW
=====================================  =====  ======  ======  =======  ======  =======  ===============

The arrays' figure is their Liberty's internal power at the workload, whose
checkpoint writes keep both arrays enabled 91% of the time; it is fixed by
the workload and the array. Leakage is 0.289 mW, 0.258 mW of it in the
arrays, so threshold recovery has nothing to take in the slice's cells.

The write data's broadcast is the largest class that the design sets. The
48 ``W1`` data registers (three ports of 16 bits) each drive a net that runs
the slice's 302 um to the write multiplexers of all 80 entries. At the
workload every data bit changes in nearly every cycle (0.85 toggles), while
each group of eight entries is written in only 24.5% of the cycles (duty of
``w1_group``). Each net carries 166 fF of wire and 130 fF of pins, and repair
drew 567 buffers on them at its 80 um wire bound, which alone take 2.38 mW.

The read multiplexers carry the most capacitance (44 pF) but switch little
(0.14), and most of their repair buffers sit on the internal nodes of the
80-to-1 trees (NAND2 and NAND3 roots, 1.09 mW together). The hold buffers
take 0.40 mW in 1,638 cells.

The top's own cells by class, top run 23, are given in the following table.
The eight slices add 114.32 mW, each at its own sign-off run's figure.

=====================================  =====  ======  ======  =======  ======  =======  ===============
class                                  cells  mW      share   wire pF  pin pF  toggles  repair buffers
=====================================  =====  ======  ======  =======  ======  =======  ===============
pass-through bus                       2598   5.353   49.6%   10.65    4.53    0.85     22, 0.000 mW
clock tree and gates                   330    1.629   15.1%   0.68     1.31    1.87     2, 0.027 mW
scoreboard and wakeup, logic           4083   1.128   10.5%   5.95     6.57    0.27     281, 0.394 mW
nets into the slices                   1206   1.044   9.7%    8.57     3.57    0.31     313, 0.520 mW
scoreboard and wakeup, registers       356    0.532   4.9%    1.63     0.94    0.23     \-
hold buffers                           1448   0.444   4.1%    0.75     0.82    0.70     \-
operand outputs                        520    0.340   3.2%    0.28     2.59    0.43     4, 0.000 mW
read stage, sequencer, BIST, ring      1129   0.311   2.9%    2.28     3.45    \-       120
all                                    11670  10.781  100%    \-       \-      \-       \-
=====================================  =====  ======  ======  =======  ======  =======  ===============

The pass-through bus moves 257 bits through three register stages, every
bit changing in nearly every cycle at the workload; its wires are set by the
die's height and its registers by the latency, so it was left alone. The
nets into the slices include the west column's broadcasts, whose repair
buffers take 0.52 mW.

The table decides the fixes. The write data's broadcast is taken first, in
the RTL (section 2).

2 Write data held per group (slice run 17)
==========================================

The early group decode (``w1_group``) already enables each group's clock
gate from the same ``W1`` registers as the data. In ``rf_storage`` each group
now takes its own copy of the 48 data bits through an AND with its group
bit, so that a group's multiplexers see zero while no port writes it, and the
48 data nets from ``W1`` drive ten group gates along the slice in place of
80 entries. An entry half captures only on a hit, and a hit in a group
implies its group bit, so no stored value changes. The bench's ten runs,
line and branch coverage and the mutant draws pass at both levels on the new
RTL (``signoff run --only design,bench,coverage,mutants``); the group gating
adds 480 AND cells and 72.8 um2 at the floorplan.

Slice run 17 was the first build with the change and with the input
transition budget of section 3. Its floorplan still sized the core from its
area at 46% and came out 309.258 um long, 6.97 um over the fixed outline, and
its sign-off run failed the die area goal, IR drop (0.615% at
``clock_array1``, whose supply points no longer lay at the die's end) and
hold (section 3). It met setup by +122.2 ps and gave the power::

  PASS  power        3 of 3 items passed, 326 s
  power_mw=11.929

The write data's broadcast fell from 3.949 to 2.085 mW (0.48 toggles a cycle
in place of 0.85, 371 repair buffers in place of 567), and the entry flops
from 0.675 to 0.332 mW, since their data inputs switch less. The floorplan
now keeps the core at 302.292 um whatever the area (47.06% at the floorplan
for release 1.1's netlist).

3 Slice input transition budget
===============================

The slice's timing views carried no ``max_transition``, so the transition
that the top delivers at the slices' pins was judged by neither level. The
slice now has a budget of 250 ps at every data and control input and 100 ps
at its clock pin (*Moundel-RF specification*, section 8.2). The views carry
it as ``max_transition`` on each input pin, and the flow times and repairs
the slice at it (``::input_transition_budget`` in the SDC).

Sign-off wants a driving cell on every input of the slice::

  fail driver/func: bist_active, bist_addr[0], bist_addr[1] and 188 more: no set_driving_cell for both edges, min and max

and OpenSTA gives a driving cell precedence over ``set_input_transition``, so
the slice's sign-off run times the inputs behind BUFx2 as before, and the
budget is timed by the project's check ``make checks-slice-inputs`` instead.
On release 1.0's slice that check fails setup at SS by 9.9 ps (from
``cg_override`` through ``input13`` to the group gates' ``ENA``), which is
the miss the budget exposes.

In slice run 17 the flow repaired hold with the same 250 ps edge, which
delays the early arrival, and the sign-off run, behind BUFx2, missed hold on
input paths at every corner::

  fail hold/func/FF: -0.009545 ns (at least 0), cp_index[12] to u_checkpoint.thread[1].stage2_index[5]$_DFF_P_/D; 76 of 3822 endpoints miss

The budget's edge is a maximum. For hold the flow now takes a 10 ps edge
(``set_input_transition -min 10``), the early case.

Slice run 19 is built with both changes of this section and the ECO of
section 4. The flow's hold repair at a sharp edge brings the input paths'
hold buffers back (1,854 in all against run 17's 1,165), which the power
figure carries (section 7).

4 Slice closure on the routed wires
===================================

Slice run 18 kept the outline and met hold on its input paths, but its
sign-off run failed setup by 54.0 ps on one checkpoint path and hold by
1.8 ps on five scan hops::

  fail setup/func/SS: -0.054016 ns (at least 0), u_checkpoint.thread[0].stage2_index[3]$_DFF_P_/QN to u_checkpoint.thread[0].stage3_data[0]$_DFF_P_/D
  fail hold/func/FF: -0.001812 ns (at least 0), port[3].u_read_port.operand_valid$_SDFF_PN0_/QN to u_storage.entry[34].half[0].stored[6]$_DFF_P_/SI

The setup path lost 60 ps between global routing and the routed wires, on
the checkpoint's row select (``place4313`` and ``place4312`` drive 39 and 30
loads along the slice), which no stage after global routing judged. The hold
miss came from the clock pin: the flow had taken the clock's 100 ps budget as
an ideal edge at the port, whose net reaches the roots of both trees, while
sign-off drives the pin through BUFx2. The two roots' skew then read 7 ps
smaller in the flow (``clkbuf_0_clk`` 52.5 ps against ``delaybuf_42_clk``
20.7 ps, and 73.1 against 34.1 ps behind BUFx2). The flow now keeps the
clock pin behind BUFx2, as sign-off does, and the ECO stage, which already
repaired slew and hold on the routed wires, also repairs setup where the
extracted slack at SS is under 25 ps, with ``scan_en`` held low as in
sign-off's functional mode, and hold to 8 ps.

In slice run 19 the ECO's first round read setup at -68.8 ps and hold at
+3.9 ps, resized 28 cells and added 3 hold buffers; its second round read
+11.7 ps and +8.0 ps and resized five more. Its sign-off run passed every
check but the static drop::

  PASS  slack        36 of 36 items passed
  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 0.63843 % (at most 0.6), 4.47 mV at hold6544 (17.145, 6.48)

with setup +51.7 ps at SS, hold +8.9 ps at FF and 12.078 mW. The drop's
worst node is the array's clock buffer ``clock_array1`` (BUFx12f, 14.7 uW,
the same cell and power as in slice run 16), on the row of the array's clock
pin beside the array, where the neighbouring rows read 1.3 mV and this row
4.47 mV: the rail there reaches the straps only far from the pin. Release
1.0 passed with 4.11 mV at the same node. The ECO stage now moves each
array's clock buffer four rows toward the core's middle before its repair.

The arrays' clock buffers were first moved four rows toward the core's
middle within the ECO. The column beside the arrays is full, and the
legaliser put both back onto their own sites, so the drop did not change
(0.638%). They now take BUFx6f in place of BUFx12f in the ECO, which drives
the array's 25 fF pin beside it with less internal current; the result is
in section 7.

5 Top level
===========

The top's flow was changed for the findings that release 1.0 left open
(*Moundel-RF design review record*, rows C13 to C18):

- Every net that reaches eight or more slice inputs (138 nets: read
  indices and selects, checkpoint and BIST controls) gets two planned
  drivers beside the slice stack, one at the middle of the south four
  slices' pins and one at the middle of the north four, fixed through
  global placement and sized on the placement and again on the global
  routes, to 180 ps at the slice pins. A first trial with one driver a net
  read up to 313 ps at the slice pins on the routed wires; with two, top
  run 24 read 169.6 ps on the global routes.
- The slices' clock branch has one BUFx16f for each pair of slices, since
  the slice's clock pin now takes 23 fF (two root buffers of the slice's own
  tree sit on the port since slice run 18).
- Scan chains are shortened by reversing stretches of each tour (2-opt)
  with the ends held at the scan pins; the 88 um hop that set top run 23's
  hold (+0.3 ps) is gone.
- Global routing repairs hold again while it reads under 12 ps at FF after
  legalisation.
- The swap stage judges the slices' input pins against their views'
  ``max_transition``, and also takes the last setup misses (cells on paths
  under 66 ps at SS to a faster flavour) and hold misses (cells on paths
  under 6 ps at FF to a slower one, where setup through the cell stays
  over 66 ps). The procedures are shared in ``flow/common/swap.tcl``.
- ``5_3_eco``, which never completed, is taken out; fill follows the swaps.

Top run 24 was built with these changes on slice run 19's views. Its swap
stage read on the routed wires::

  swap: 17 pins over their slew limit on the routed wires
  swap: after slew: slow setup +57.5 ps, hold +38.3 ps
  swap: after slew: fast setup +347.3 ps, hold +7.3 ps
  swap setup round 1: 1 endpoints under 66 ps, 8 cells swapped
  swap: after setup and hold: slow setup +82.5 ps, hold +38.3 ps
  swap: 17 pins over their slew limit at the end

No slice input pin is left over its 250 ps budget. The 17 pins over 320 ps
are all on the nets that feed the planned drivers: a few select outputs of
the middle channel (``_08018_``, an AO21x1 already in SLVT, and its like)
drive both drivers of ``rd_select`` bits, 106 um apart, through chains of
repair buffers (``broadcast93_north/A`` 363.1 ps). A trial that put a BUFx8
at each feed's source left 10 such pins, the worst 396.9 ps, since repair at
global routing then buffered the feeds anew; it was not kept. Giving each
feed a planned driver of its own at the middle of the two, sized on the
global routes, was the next step; section 8 gives what was done instead.

6 Release 1.0's findings
========================

The cause of C12, the top's east end coming back in line between top runs
20 and 21, was read on top run 23's database (which has run 21's tree) and
the round-three record; run 20's database is gone, and its slice views
(slice run 15) were not rebuilt. The flow, constraints and hand-off scripts
of the top were the same at both runs, and the slice views' latency moves
the east end and the rest alike, since one balance chain feeds both. The new
views changed the top's synthesis and placement: the centre of the east
end's registers moved to x = 284.0 um, one repeater fewer along the middle
channel (``clock_east0`` to ``clock_east4``), and the router kept that chain
on M4, where run 20 had a 32.5 um M2 detour. The arrivals, on the flow's
extraction at SS, are given in the following table.

=======================  =========================  =========================  =======
run, parasitics          east end, mean (range)     rest, mean (range)         behind
=======================  =========================  =========================  =======
23, tree's estimate      527.6 ps (520.9 to 534.0)  526.9 ps (500.0 to 537.6)  +0.7
23, routed               539.5 ps (534.1 to 546.5)  515.0 ps (490.0 to 528.8)  +24.5
20, routed (record)      up to 616 ps               mean of all 539 ps         up to 77
=======================  =========================  =========================  =======

Re-running the tree stage on top run 23's placement with one more repeater
made the east end 8 ps later at SS on the estimate. The east end is still
balanced on the estimate only, so C12 stays open as a weakness with this
cause.

``repair_design`` at the top's global routing (C18) reported 22 slew
violations on the west column's broadcast nets and changed nothing. All 22
were the drivers' own outputs (``place2786/Y`` 278.3 ps against its 256 ps
target). The old views gave the slice pins no limit, so the loads asked for
nothing, and the driver check judges a lumped load on the Liberty table
(about 250 ps at the net's 42.6 fF), which leaves out the 180 um wire's
resistance. With the views' ``max_transition`` the same command on the same
database inserts 231 buffers in 96 nets.

The slice's 1,638 hold buffers of slice run 16 (0.40 mW) sit on paths from
input ports (908, 0.286 mW, 256 of them on ``wr_data``), on scan hops (632,
0.085 mW), on the paths into the arrays (91, whose Liberty gives a flat
50 ps hold time) and on seven register paths. The ports' buffers follow from
the 0 ps minimum input delay of the port budgets and the 15 ps hold margin;
of the scan hops', 333 exist for the margin alone and 299 because the
capture flop's clock comes at least 15 ps after the launch flop's, where a
chain runs from the free-running tree into a gated branch. A repair with an
8 ps margin and a 20 ps minimum input delay needed 817 buffers in place of
1,529 on the same database (about 0.16 mW less), but sign-off's hold at FF
(+5.2 ps) leaves no room for a smaller margin, and the port budgets give
0 ps, so neither was taken.

7 Sign-off at 0a90578 (slice run 19, top run 25)
=================================================

``make signoff`` ran from a clean checkout of commit ``0a90578`` (with
``SIGNOFF_RECORD=1``) in the build folder that held slice run 19 with the
BUFx6f array clock buffers, which it reused (3 s). The slice's sign-off run
ended::

  PASS  ir           2 of 2 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS rf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with 12.073 mW, setup +52.6 ps at SS, hold +8.1 ps at FF and a static drop of
0.577% (release 1.0: 0.588%). The lock is not applicable in a checkout
outside the project's own folder. ``make checks-slice-inputs`` on the same
run's netlist and parasitics, at the budget::

  pass slice_inputs SS setup: input paths       worst +48.3 ps, 0 failing endpoints
  pass slice_inputs FF hold: all endpoints      worst +8.1 ps, total 0.0 ps, 0 failing endpoints

The slice's power by class before and after is given in the following table
(``scripts/analysis/power_classes.py`` on slice run 16's and slice run 19's
sign-off runs).

=====================================  ===============  ===============
class                                  run 16, mW       run 19, mW
=====================================  ===============  ===============
arrays                                 4.562            4.562
write data's broadcast                 3.949            2.068
read selects and read multiplexers     1.644            1.561
clock tree and gates                   0.929            0.999
checkpoint path                        0.975            0.977
entry storage and its half gates       0.675            0.334
write stage registers                  0.477            0.434
hold buffers                           0.400            0.438
read port registers                    0.312            0.317
write select decode                    0.297            0.296
other                                  0.068            0.086
all                                    14.289           12.073
=====================================  ===============  ===============

The write data's group gating took 2.22 mW: 1.88 mW in the broadcast itself
(369 repair buffers left on the 48 trunks, against 567) and 0.34 mW in the
entry flops. The clock tree rose by 0.07 mW with the second root buffer at
the clock pin and the hold buffers by 0.04 mW with the sharp input edge.

The same ``make signoff`` built top run 25 on slice run 19's views (22
minutes on ten threads) and ran its sign-off run::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 19 pins over; worst broadcast83_south/A 0.3838 ns (at most 0.32), place2615/A 0.3836 ns (at most 0.32)
  FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _00947_ and inst:g_slice[4].u_slice at 23.970 121.914 um
  SIGNOFF FAIL moundel_rf (not signed off): 26 passed; failed: routing, electrical

Everything else passed, the power goal among them: 107.73 mW with the
eight slices (11.15 mW in the top's own cells, 10.78 mW in release 1.0, the
276 planned drivers and the slices' wider clock branch taking the
difference), setup +75.6 ps, hold
+13.8 ps at FF, and a static drop of 1.32% on VDD and 1.46% on VSS (1.603%
in release 1.0). The slew misses are the feeds of section 5. The routing
marker lies among the slices' west pins, where the planned drivers stand
beside the stack, and was not read. Both are listed in ``signoff/pending``.

Of the project's checks in that run, the hand-off views' read-back failed
one item: the top view's clock latency at SS lies 5.6 to 8.5 ps from the
flat arrivals at the slices' registers (rise, minimum 388.9 ps against
382.4 ps flat), since the slice's views take their clock tree paths at a
fixed slew of 84 ps at the clock pin, and top run 25's branch of one
BUFx16f a pair of slices delivers another. The other netlist checks (scan
chains, unknowns after reset, gate activity, the slice's inputs at their
budget) passed.

Flat timing across the levels passed in both modes (func setup +16.3 ps at
SS, hold +9.3 ps at FF), and so did the targets (the slice's utilization
47.06% at the floorplan, SLVT 0% and 13.4%, the slices' registers 8 ps after
the top's, the drop at 1.25 times the peak 0.722% and 1.829%, 2.551% in
all). ``make signoff`` ended::

  signoff: 6 passed, 2 failed

``runs/signoff.csv``, which this run renewed in its own checkout, was not
committed: it keeps release 1.0's figures until a release run renews it.

8 Closing the top (top runs 26 to 28)
=====================================

Top runs 26 to 28 were built by ``make moundel_rf-final`` on slice run 19's
final views, written again with the clock pin slew below. Each change comes
from a reading of the run before it.

Broadcast feeds (top run 26). On top run 25's database the feed of
``broadcast83_south`` and ``broadcast83_north`` (``read_select[13]``) was
driven by ``_08130_``, an AO21x1 in SLVT, over 125 um of wire: from
(44, 114) um west along M4 to the stack, then on M7 to both drivers, with a
BUFx2 that timing-driven placement had put beside the far driver. Sign-off's
extraction gives the net 32.8 fF and 2.34 kOhm; the global routes read
240 ps at ``broadcast83_south/A``, under the 256 ps that ``repair_design``
aims at, and the routed wires 384 ps. So each pair of drivers now has a feed
buffer (``broadcastN_feed``, BUFx4f) that the source drives with its other
loads. Global placement places it between the source and the pair; its
output net is held ``dont_touch`` there, since the buffer removal of
timing-driven placement took the feeds out in the first trial. The repair
and global-route stages size the drivers first and the feeds after them, to
150 and 180 ps at their loads: all 414 stayed BUFx4f, the worst load pin
163.5 ps on the global routes. Top run 26's swap stage read no pin over the
slew limit, and its sign-off run (``signoff run`` on a copy of its database,
all checks) passed routing and electrical, so both rows of
``signoff/pending`` were removed. It read 107.61 mW, setup +75.4 ps at SS,
a static drop of 1.473%, no router marker and no DRC marker, but hold at FF
+4.7 ps, under the release's +5 ps, on ``rs_data[332]`` into
``g_slice[1].u_slice/wr_data[44]``, where the flow's swap stage had read
+11.5 ps.

Clock port rule (top run 27). The router's one marker in top run 26 was
double spacing between ``ring_clk`` and ``ring_update``, whose pins stand
one M6 track apart on the west edge: the tree had given its root rule to
the net from the ``ring_clk`` port to its first buffer. That net now takes
the default rule before global routing; top run 27's router ended with no
marker. (Sign-off holds nets with a non-default rule to the LEF's spacing,
so the marker had not failed it.)

Reference register (top run 28). A timing-only sign-off run of top run 27
read hold +3.7 ps at FF at ``lk_index[15]``, where the flow read +10.6 ps.
The same path timed in ``openroad`` on the same database gave 15.6 ps with
the SDC read before the parasitics, as every stage of the top read it, and
3.7 ps with the SDC read after them, on the flow's extraction and on
sign-off's alike. ``at_mean_arrival`` picks the register nearest the mean
clock arrival on the parasitics loaded when the SDC is read: before them it
named ``u_bist.address[0]`` (273.2 ps at FF), after them
``u_read.stage3_valid[0]`` (261.3 ps), which is sign-off's. The tree repair,
global routing, swap and final stages now read the SDC again once their
parasitics are in (review row C20).

Scan ports (top run 28). Top run 27's swap stage left one pin over the
limit, ``wire1940/A`` at 364.9 ps at SS: ``scan_in[28]`` enters at the
south end of the west edge with the other scan pins, and its port buffer,
taken out by timing-driven placement, had given way to a repair buffer
beside slice 7, 140 um away. The scan ports of slices 4 to 7 reach 90 to
159 um (``scan_out[28]`` read 260.1 ps). Each scan port whose far end lies
over 50 um away now gets a row of BUFx4f, one for each 50 um, the nearest
beside its pin: 83 buffers on 32 ports.

Top run 28 (23 minutes on ten threads from the floorplan) read on the
flow's extraction::

  swap: 0 pins over their slew limit on the routed wires
  swap: after slew: slow setup +43.4 ps, hold +21.5 ps
  swap: after slew: fast setup +345.8 ps, hold +9.8 ps
  swap: 18 cells swapped for setup
  swap: after setup and hold: slow setup +69.7 ps, hold +21.5 ps
  swap: 0 pins over their slew limit at the end

The setup margin before the swaps fell from top run 27's +79.0 ps, since
the input budgets now count from the earlier reference register; the swap
stage took it back to its 66 ps margin. The tree repair inserted 1,134 hold
buffers and global routing 62 more.

The slices' clock pins, read on top run 25's sign-off extraction, take 63.1
to 68.6 ps at SS, 48.9 to 55.6 ps at TT and 42.2 to 49.6 ps at FF from the
branch of one BUFx16f a pair; the slice views now take the worst of each
(69, 56 and 50 ps, in place of top run 17's 84, 75 and 66 ps), which moved
the slow view's clock tree paths by 1.4 ps. The hand-off read-back's miss
(the top view 5.6 to 8.5 ps over flat at SS) had another cause: on the
slices' views the pair's BUFx16f sees each slice's whole clock pin
capacitance at the pin and took 66.5 ps at SS, where with the slices'
netlists and parasitics most of that capacitance lies behind the clock
wire's resistance and the buffer took 58.3 ps. The top's view now takes its
clock tree paths from the flat arrivals of both levels, one session a
corner (``flow/handoff/clock_arrivals.tcl``, review row C19); on top run
25's files it gave 382.397 ps, the read-back's own flat figure.

9 Sign-off of release 1.1 (slice run 19, top run 28)
====================================================

``make signoff`` ran from a clean checkout of commit ``1bd0ae3`` (with
``SIGNOFF_RECORD=1``, ``SIGNOFF_JOBS=8``, ``SIGNOFF_SIDE_JOBS=4``) in the
build folder that held slice run 19 and top run 28, which it reused. It took
43 minutes and ended::

  pass  build_rf_slice  (4 s)
  pass  build_moundel_rf  (3 s)
  pass  signoff_rf_slice  (784 s)
  pass  handoff  (8 s)
  pass  checks_netlists  (447 s)
  pass  checks_flat_timing  (416 s)
  pass  checks_targets  (37 s)
  SIGNOFF PASS rf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS moundel_rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  signoff: 8 passed, 0 failed

The lock and the record are not applicable in a checkout outside the
project's own folder. (A first attempt at ``a2d6ba5`` stopped at the
hand-off step, since ``clock_arrivals.tcl`` named a variable that the shared
setup no longer set; ``1bd0ae3`` fixes that line and nothing else.)

Slice run 19's sign-off run gave the figures of section 7 again: 12.073 mW,
setup +52.6 ps at SS, hold +8.1 ps at FF, a static drop of 0.577%. Top run
28's::

  power_mw=107.65 setup_slack_ns=0.069731 hold_slack_ns=0.011674 cell_area_um2=1601
  ir_drop_pct 1.467 (VDD 1.33%, VSS 1.47%), router_violations 0, drc_violations 0
  clock_slew_ps 28.6 (TT), port_skew_ns 0.0321 (SS)

The top's own cells draw 11.06 mW of the 107.65 mW (11.15 mW in top run 25,
10.78 mW in release 1.0); the classes were not split again for this run.
Its slowest pin is
``place2401/A`` at 301.9 ps at SS, on the repair chain that carries
``t2_index`` bits along the middle channel to the feeds of the east-side
broadcasts; four more pins on such chains lie over 250 ps (``place2421/A``
278.6 ps, ``place2430/A`` 267.7 ps, ``broadcast125_feed/A`` 257.1 ps,
``place2411/A`` 255.6 ps), read in ``openroad`` on top run 28's database
and sign-off's SS parasitics. No pin of the west column's broadcasts, and no
slice input pin, is over 250 ps; the swap stage swapped no cell for slew.

The project's checks:

- Hand-off read-back: the top view's clock latency at SS equals the flat
  arrivals (``clk`` rising 381.1 to 508.1 ps, falling 397.5 to 523.9 ps);
  131 items passed, none failed.
- ``slice_inputs`` at the budget: setup +48.3 ps at SS, hold +8.1 ps at FF.
- Flat timing: func setup +47.5 ps and hold +21.5 ps at SS, setup
  +334.2 ps and hold +4.8 ps at FF; shift hold +26.2 ps (SS) and +4.8 ps
  (FF).
- Targets: SLVT 0% and 13.8%; the slices' registers 6 ps after the top's
  (limit 62.5 ps); the drop at 1.25 times the peak 0.722% and 1.834%,
  2.556% in all (limit 3%); the slice's clock insertion 353 ps on average.
- Scan chains flush (4 slice and 36 top chains), no control output unknown
  after reset, and the gate activity of the workload passed.

``signoff run --release`` in the project's folder on the same build, with
the figures that this run recorded in ``runs/signoff.csv``, ended::

  SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS moundel_rf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

10 Still open
=============

- The top's slowest pin reads 301.9 ps against 320 ps (5.7% under), on the
  repair chain of ``t2_index`` along the middle channel to the east-side
  feeds; the global routes read those chains under ``repair_design``'s
  256 ps. The 10% margin that review row C14 asked of the west column's
  broadcasts holds there, not on these chains. A wire-length bound at the
  top's repair, as the slice has (80 um), was not tried.
- Review row C12: the east end is balanced on the tree's estimate only.
- Review row C19: the hand-off read-back of the top view's clock latency
  now compares the view with the same flat arrivals that wrote it, so it
  checks the writing of the view, not the method.
- The slice's ECO reads its SDC before its extracted wires (review row
  C20); its sign-off hold (+8.1 ps) matched the ECO's own figure, and it was
  not changed.
- ``duplicates`` lists the flat arrivals of ``flow/handoff/clock_arrivals.tcl``
  against those of the read-back's ``handoff_latency.tcl`` (ten lines of
  the same shape), kept apart since the check judges the flow's output; the
  path search that ``swap_setup`` and ``swap_hold`` share in
  ``flow/common/swap.tcl`` (seven lines) is left as it is.
