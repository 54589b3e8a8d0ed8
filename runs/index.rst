=================
Moundel-RF runs
=================

Every run below is at SS (0.63 V, 100 C) with a 1250 ps clock, 38 ps setup and
8 ps hold uncertainty and 5% derates. WNS and hold are the worst setup and
hold slacks after the last stage reached, with ideal clocks and placement
parasitics up to placement, propagated clocks after the tree, and sign-off's
own extraction for a routed run (hold at FF). Overflow is the global router's
estimate, in global placement up to run 8 and in global routing after. DRC is
the count of detailed-router markers that sign-off's routing check found. A
dash marks a figure that the run did not reach or did not record.

1 rf_slice
==========

The runs of the partition's flow are given in the following table. Runs 1 to 5
used a stand-in netlist of the same ports to develop the scripts, and runs 6 to
8 the RTL. Area is the cell area after placement repair, arrays and taps
included, with the core's utilization.

===  ========  =======  ==================  ======  ======  =======  ======================  ===  ==========  =====  ====================================================
run  netlist   entries  stage reached       WNS ps  TNS ps  hold ps  overflow                DRC  area um2    time   record
===  ========  =======  ==================  ======  ======  =======  ======================  ===  ==========  =====  ====================================================
1    stand-in  96       2_5_pdn, PDN-0195   \-      \-      \-       \-                      \-   \-          \-     *Runs of the rf_slice flow through placement*, run 1
2    stand-in  96       2_6_pins, PPL-0086  \-      \-      \-       \-                      \-   \-          \-     *Runs of the rf_slice flow through placement*, run 2
3    stand-in  96       CI, supply pins     \-      \-      \-       \-                      \-   3651 (49%)  \-     *Runs of the rf_slice flow through placement*, run 3
4    stand-in  96       3_3_detail_place    +204.7  0.0     +10.6    \-                      \-   3655 (49%)  \-     *Runs of the rf_slice flow through placement*
5    stand-in  96       CI, keep-out        \-      \-      \-       \-                      \-   3651 (49%)  4m41s  *Runs of the rf_slice flow through placement*, run 5
6    RTL       96       3_3_detail_place    +160.1  0.0     +10.7    \-                      \-   4268 (51%)  6m59s  *Trial synthesis and entry count*
7    RTL       96       3_3_detail_place    +94.3   0.0     +10.8    341.2, target missed    \-   4271 (51%)  8m43s  *Slice placement at 96 and 80 entries*
8    RTL       80       3_3_detail_place    +214.3  0.0     +10.6    2.86, 83 tiles (0.39%)  \-   3382 (49%)  4m56s  *Slice placement at 96 and 80 entries*
9    RTL       80       5_1_global_route    +31.6   0.0     +15.1    0, 50.3% usage          \-   \-          \-     *Slice clock tree and global route*
10   RTL       80       final, GDS          +48.8   0.0     +7.0     0, 46.9% usage          12   3407 (53%)  155m   *Slice storage columns and detailed routing*
11   RTL       80       final, GDS          +12.2   0.0     +4.8     0, 48.2% usage          10   3399 (52%)  230m   *First full pass from a clean build*
12   RTL       80       final, GDS          +8.2    0.0     +5.4     0, 48.0% usage          11   3544 (52%)  137m   *Closure, round one*
13   RTL       80       final, GDS          \-      0.0     -25.1    0, 48.0% usage          0    3544 (52%)  43m    *Closure, round two*
14   RTL       80       final, GDS          +9.0    0.0     +5.3     0, 48.0% usage          0    3544 (52%)  52m    *Closure, round two*
15   RTL       80       final, GDS          +23.6   0.0     +5.3     0, 48.0% usage          0    3544 (52%)  104m   *Closure, round three*
16   RTL       80       final, GDS          +22.4   0.0     +5.2     0, 47.9% usage          0    3544 (52%)  38m    *Closure, round four*
17   RTL       80       final, GDS          +122.2  0.0     -12.5    \-                      0    3527 (51%)  43m    *Power recovery, release 1.1*
18   RTL       80       final, GDS          -54.0   -54.0   -1.8     \-                      0    \-          40m    *Power recovery, release 1.1*
19   RTL       80       final, GDS          +51.7   0.0     +8.9     \-                      0    \-          52m    *Power recovery, release 1.1*
===  ========  =======  ==================  ======  ======  =======  ======================  ===  ==========  =====  ====================================================

Run 7 differs from run 6 in the placement density only (0.60 in place of 0.55).
Run 8 synthesized to 26,085 cells, and its core is 302.292 x 22.68 um at 46%
utilization. Its time is the wall clock of make from synthesis through detailed
placement. Run 9 took run 8 through the clock tree and global route, and its
hold figure is the fast corner's, the worst of the two. Run 10 places the
storage in one column per entry and is the first to reach GDS, on eleven
threads. Its figures are those of its whole sign-off run, which passed timing
in both modes at every corner and the DRC deck on the windows it drew, and failed routing, LVS, slew,
clock slew and IR drop (``signoff/pending``). Its time is the wall clock of
detailed routing, 145 minutes, and ten more for the stages after it.
Run 11 is the first that ``make signoff`` built from an empty build folder:
its pins stand on every other track and 0.3 um clear of the M6 straps, its
grid has six M6 straps a rail, and global routing repairs slew with a margin.
Its figures are those of its whole sign-off run, and its time is the wall
clock of make from synthesis through the hand-off views (restarted once at
its floorplan, with synthesis kept), 215 minutes of it in detailed routing.
Run 12 keeps the tree's double-spacing rule on the trunk alone, buffers nets
longer than 80 um, and runs the ECO stage, which repaired hold and routed the
nets at 22 of the router's markers again (11 left). Its figures are those of
its whole sign-off run after the ECO, and its time is the wall clock of make
from the floorplan through the hand-off views without the ECO (88 minutes,
65 of them in detailed routing, on eleven threads) plus the ECO stage
(49 minutes on five threads).
Runs 13 and 14 are run 12 again from its ECO stage. Run 13's ECO also
routed the nets of every cell within 1 um of a marker, let the router run to
ten passes and sized clock drivers and split a far clock load on the
extracted wires; its sign-off run met setup and failed hold, clock slew and
IR drop, and its setup figure was not kept. Run 14 keeps the marker repair,
leaves the clock alone and adds a second round of extraction and repair. Its
figures are those of its whole sign-off run in ``make signoff``, and the
times are the wall clock of the ECO stage through the hand-off views, on
eight threads (run 13) and seven (run 14).
Run 15 is run 14 again from its clock tree, in a scratch checkout on
eleven threads, with a leaf buffer of its own for each register that no leaf
reaches within 30 um. Its figures are those of its whole sign-off run in
``make signoff``, and its time is the wall clock of make from the tree
through the hand-off views.
Run 16 adds the far-register rule behind each clock gate. It was built by
``make signoff`` at ``8e7e283`` and again, from the same files on a new
machine, at ``f78a01a``, with the same figures; they are those of its whole
sign-off run, and its time is the second build's wall clock of make from
synthesis through the hand-off views on eleven threads, 21 minutes of it in
detailed routing.
Runs 17 to 19 carry release 1.1's RTL, with the write data held per group,
and the input transition budget. Run 17's core grew to 309.258 um at 46%
utilization; from run 18 on the core keeps 302.292 um (47.06% at the
floorplan). Run 18 repairs hold at a sharp input edge, and run 19 keeps the
clock pin behind BUFx2 in the flow and repairs setup in the ECO stage. Run
19's ECO stage ran three times on the same routed database (the arrays'
clock buffers in place, moved, then as BUFx6f); its figures are those of
the sign-off run of the second, and of ``make signoff`` for the third
(*Power recovery, release 1.1*, section 7). Their figures are those of
their whole sign-off runs (run 18's area was not read), and their times the
wall clock of make from synthesis through the hand-off views on eleven
threads, about 22 minutes of it in detailed routing.
Run 19 was built again for release 1.3 by ``make rf_slice-handoff`` from an
empty build folder on 2026-12-24, in 39 minutes, with every sign-off figure
equal.

2 moundel_rf
============

The runs of the top's flow are given in the following table. Area is the top's
own standard-cell area, slices and taps left out.

===  ========  ==============  ================  ======  ======  =======  =======================  ===  ========  =============  =====  ==========================================================
run  top RTL   slice (um)      stage reached     WNS ps  TNS ps  hold ps  overflow                 DRC  area um2  die (um)       time   record
===  ========  ==============  ================  ======  ======  =======  =======================  ===  ========  =============  =====  ==========================================================
1    stand-in  289.98 x 22.68  3_3_detail_place  +153.3  0.0     \-       \-                       \-   1223.2    320.0 x 214.9  4m53s  *Runs of the moundel_rf flow through placement*
2    RTL       289.98 x 22.68  3_3_detail_place  +236.7  0.0     \-       \-                       \-   1290.7    320.0 x 214.9  6m36s  *Runs of the moundel_rf flow through placement*
3    RTL       289.98 x 22.68  3_1, GPL-0304     \-      \-      \-       \-                       \-   \-        320.0 x 214.9  \-     *Runs of the moundel_rf flow through placement*, decisions
4    RTL       289.98 x 22.68  3_3_detail_place  +257.2  0.0     \-       \-                       \-   1312.2    320.0 x 214.9  7m36s  *Runs of the moundel_rf flow through placement*, decisions
5    RTL       365.96 x 23.22  3_3_detail_place  +146.1  0.0     \-       \-                       \-   1356.5    396.0 x 219.2  6m16s  *Runs of the moundel_rf flow through placement*
6    RTL       365.96 x 23.22  3_3_detail_place  +60.6   0.0     \-       53.9, 581 tiles (0.22%)  \-   1243.8    396.0 x 219.2  6m13s  *Runs of the moundel_rf flow through placement*, run 6
7    RTL       365.96 x 23.22  3_3_detail_place  +82.3   0.0     \-       \-                       \-   1176.7    396.0 x 219.2  7m27s  *Runs of the moundel_rf flow through placement*
8    RTL       302.29 x 23.22  3_3_detail_place  +174.2  0.0     \-       \-                       \-   1143.0    332.3 x 219.2  6m30s  *Runs of the moundel_rf flow through placement*
9    RTL       302.29 x 23.22  3_3_detail_place  +182.2  0.0     \-       \-                       \-   1307.8    332.3 x 219.2  7m03s  *Top placement on the slice's own view*
10   RTL       302.29 x 23.22  final, GDS        +34.8   0.0     -76.7    0, 19.6% M7 usage        16   1339.9    332.3 x 219.2  \-     *Top level routing*
11   RTL       302.29 x 23.22  final, GDS        +50.8   0.0     -0.6     0, 19.8% M7 usage        17   \-        332.3 x 219.2  77m    *Top level routing*
12   RTL       302.29 x 23.22  final, GDS        +86.4   0.0     +9.9     0, 19.5% M7 usage        0    1451.0    332.3 x 219.2  58m    *First full pass from a clean build*
14   RTL       302.29 x 23.22  final, GDS        +69.5   0.0     +12.1    0, 13.5% M7 usage        0    1481.2    332.3 x 219.2  85m    *Closure, round one*
15   RTL       302.29 x 23.22  5_1_global_route  +0.2    0.0     +12.6    0, 13.8% M7 usage        \-   \-        332.3 x 219.2  \-     *Closure, round two*
16   RTL       302.29 x 23.22  5_2, stopped      \-      \-      \-       \-                       \-   \-        332.3 x 219.2  \-     *Closure, round two*
17   RTL       302.29 x 23.22  final, GDS        +44.0   0.0     -27.2    0, 13.9% M7 usage        1    1568.5    332.3 x 219.2  68m    *Closure, round two*
18   RTL       302.29 x 23.22  5_1_global_route  +34.9   0.0     +13.3    0, 14.0% M7 usage        \-   \-        332.3 x 219.2  \-     *Closure, round three*
19   RTL       302.29 x 23.22  5_1_global_route  +35.5   0.0     +14.4    0, 13.9% M7 usage        \-   \-        332.3 x 219.2  \-     *Closure, round three*
20   RTL       302.29 x 23.22  final, GDS        +32.9   0.0     +11.8    0, 13.9% M7 usage        0    1572.0    332.3 x 219.2  65m    *Closure, round three*
21   RTL       302.29 x 23.22  final, GDS        +63.9   0.0     +1.0     \-                       0    1583.1    332.3 x 219.2  42m    *Closure, round four*
22   RTL       302.29 x 23.22  final, GDS        +64.5   0.0     +0.3     0, 13.9% M7 usage        0    1586.1    332.3 x 219.2  23m    *Closure, round four*
23   RTL       302.29 x 23.22  final, GDS        +64.5   0.0     +0.3     0, 13.9% M7 usage        0    1586.1    332.3 x 219.2  2m     *Closure, round four*
24   RTL       302.29 x 23.22  final, GDS        +82.5   0.0     +7.3     \-                       \-   \-        332.3 x 219.2  23m    *Power recovery, release 1.1*
25   RTL       302.29 x 23.22  final, GDS        +75.6   0.0     +13.8    \-                       1    1624.8    332.3 x 219.2  22m    *Power recovery, release 1.1*
26   RTL       302.29 x 23.22  final, GDS        +75.4   0.0     +4.7     \-                       0    1582.8    332.3 x 219.2  25m    *Power recovery, release 1.1*
27   RTL       302.29 x 23.22  final, GDS        +79.0   0.0     +3.7     \-                       \-   \-        332.3 x 219.2  19m    *Power recovery, release 1.1*
28   RTL       302.29 x 23.22  final, GDS        +69.7   0.0     +11.7    \-                       0    1601.0    332.3 x 219.2  23m    *Power recovery, release 1.1*
29   RTL       302.29 x 23.22  final, GDS        +66.6   0.0     +12.5    \-                       0    1681.7    332.3 x 219.2  24m    *Release 1.3, ring capture and slice utilization*
30   RTL       302.29 x 23.22  final, GDS        +66.6   0.0     +12.4    \-                       0    1683.7    332.3 x 219.2  18m    *Release 1.3, ring capture and slice utilization*
===  ========  ==============  ================  ======  ======  =======  =======================  ===  ========  =============  =====  ==========================================================

Runs 1 to 7 placed a stand-in abstract and Liberty of the slice of the size
given, so their timing figures are estimates. Run 8 placed the slice's own
abstract with the stand-in Liberty. Run 9 placed the slice's own abstract and
its timing view written from the placed slice (ideal clocks), with one more M7
pair at the slices' east end; its SLVT share is 15.2%. Run 10 is the first to
reach GDS. It was built on the slice's views from its clock-tree stage and
judged by sign-off with the routed slice's views, so its hold figure (the
shift mode's, at SS) and its LEF check speak for that mismatch as well. Its
figures are those of its whole sign-off run, and its wall clock is left out,
since its stages ran in three attempts. Run 11 is the top built by the flow on
the routed slice's views, on six threads, as ``make signoff`` builds it. Its
figures are the flow's own final report (SS setup, FF hold, with the slice's
views), and its DRC figure is the detailed router's count, since it has no
sign-off run yet.
Run 12 is the top that ``make signoff`` built on slice run 11's views, on
ten threads; its figures are those of its whole sign-off run (the detailed
router left one marker, between two pins at the die's west edge, where
sign-off's routing check counted none), and its time is the wall clock of
make from synthesis to GDS.
Run 13 was a trial of the top's flow on slice run 11's views, with a
wire-length bound at every repair, stopped in its global routing stage, whose
incremental routing after repair did not end. Run 14 is the top on slice run
12's views with the M7 pair over the slices' middle, two M9 straps of each
net under each pad and M7 over the slices open in three gaps; its first
attempt stopped the same way and was restarted from global routing. Its
figures are those of its whole sign-off run, and its time is the wall clock
of make from synthesis to GDS, the stopped global route left out.

Run 15 is a trial of the buffer beside each pass-through register, the scan
hop buffers and the M7 pair down the lane's centre on slice run 12's views,
in a scratch checkout; its figures are the flow's estimates after global
routing's repair (setup at SS, hold at FF), and it was stopped in detailed
routing. Run 16 is the same flow on slice run 13's views, stopped in
detailed routing. Run 17 is the top that ``make signoff`` built from a clean
checkout of ``00ad778`` on slice run 14's views, on ten threads; its figures
are those of its whole sign-off run, and its time is the wall clock of make
from synthesis to GDS.

Runs 18 and 19 are trials of the top's tree on slice run 14's views, from
top run 17's placement, in scratch checkouts on three threads each, stopped
after global routing; their figures are the flow's estimates after global
routing's repair. Run 18 takes the clock wires at the platform's estimate,
run 19 moves the tree's repair buffers to their loads' centre. Run 20 is the
top on slice run 15's views with run 19's change, built by ``make
moundel_rf-final`` in the shared build folder on ten threads and reused by
``make signoff``; its figures are those of its whole sign-off run, and its
time is the wall clock of make from synthesis to GDS. The ECO stage's third
run, on top run 17's routed database on four threads, is in *Closure, round
three*, section 4.

Run 21 is the top that ``make signoff`` built at ``8e7e283`` on slice run
16's views; its global-route overflow was not recorded. Run 22 is the top
that ``make signoff`` built at ``f78a01a``, with a second slew repair after
legalisation at global routing. Run 23 is run 22 with the threshold swaps on
the routed wires (stage ``5_3_swap``), built by ``make moundel_rf-final``
from run 22's routed database and reused by ``make signoff`` at
``5f5b974``. The figures of runs 21 to 23 are those of their whole sign-off
runs, and their times the wall clock of make on ten threads, from synthesis
to GDS (runs 21 and 22) and from the swaps to GDS (run 23).
Runs 24 and 25 carry release 1.1's top flow (planned broadcast drivers,
setup and hold swaps, no ``5_3_eco``). Run 24 was built by ``make
moundel_rf-final`` on slice run 19's first views, and its figures are the
swap stage's own on the routed wires (its sign-off run was not run). Run 25
is the top that ``make signoff`` built at ``0a90578`` on slice run 19's
final views; its figures are those of its whole sign-off run. Runs 26 to 28
add the broadcast feeds, the clock port's default rule, the scan ports'
buffer rows and the SDC read again on the parasitics; each was built by
``make moundel_rf-final`` on slice run 19's final views (run 27 from global
routing, runs 26 and 28 from the floorplan). Run 26's figures are those of
a whole sign-off run on a copy of its database, run 27's those of a timing
run (its routing was not judged). Run 28 is release 1.1's top, reused by
``make signoff`` at ``1bd0ae3``, and its figures are those of that sign-off
run.
Runs 29 and 30 carry release 1.3's RTL (ECO 1's patches and the ring's
capture mend) on slice run 19's final views. Run 29 stopped twice in global
routing (EST-0104) and was built to GDS by ``make signoff`` at ``303d488``;
its figures are those of its whole sign-off run, which failed slew only.
Run 30 sizes the long repair chains at global routing and was built by
``make signoff`` at ``7cb70af`` from run 29's clock tree repair; its figures
are those of that sign-off run. Their times are the wall clock of make on
ten threads, from synthesis to GDS (run 29, its stopped attempts left out)
and from global routing to GDS (run 30).

3 moundel_rf_eco1
=================

The runs of ECO 1's stage on release 1.1's routed top (top run 28) are given
in the following table. Each started from the same database and the same
resynthesized netlist on eight threads; *ECO 1, BIST first-fail capture*
gives what each stopped on and the fix that followed. Markers are the
detailed router's own count after its last pass.

===  ============================  ==============================================================
run  stage reached                 stopped on
===  ============================  ==============================================================
E1   cone copy                     a register name without the database's escapes
E2   placement                     the dead-gate sweep removed ``ring_in``'s input buffer
E3   global routing                a crash in the router's pin access (Signal 11)
E4   repair                        DPL-0036, 17 repair buffers outside the window
E5   repair                        DPL-0036, 15 repair buffers on 3 long nets
E6   repair                        DPL-0033, a start buffer grown over its neighbour
E7   repair                        RSZ-3006, a buffer before dont-touch loads
E8   detailed routing, pass 3      DRT-1231 at ``u_passthrough.out_data[133]/D``
E9   detailed routing, pass 3      DRT-1231 at the same pin
E10  final, sign-off               0 markers; five loops through leaf buffers, hold -2.5 ps at FF
E11  detailed routing, pass 10     7 markers at (14.8, 152) um
E12  final, sign-off               0 markers after 9 passes; SIGNOFF PASS moundel_rf_eco1 (30)
===  ============================  ==============================================================

4 Not run
=========

The top's ECO stage that rebuffers and routes again (``5_3_eco``) never
completed a run; all three of its runs on top run 17 stopped in detailed
routing on DRT-1231. From top run 23 on, the threshold swaps (``5_3_swap``)
repair the top's slew on the routed wires in its place, and from top run 24
on the stage is no longer in the flow. The bench's ten runs pass on the RTL and on both netlists and
are not counted in these tables.
