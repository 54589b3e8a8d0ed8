=================================
First full pass from a clean build
=================================

Slice run 11 and top run 12 are the first runs that ``make signoff`` made
from an empty build folder, at the commit named in the README (section 5
gives how its steps ran).
The slice ran on eleven threads and the top on ten, with the slice's
sign-off run beside the top's flow, as ``scripts/signoff.sh`` orders them.

1 What changed since slice run 10 and top run 11
================================================

- The slice's west and east pins stand on every other M4 and M6 track of
  their windows, and no M6 pin comes within 0.3 um of an M6 supply strap
  (run 10 placed them 0.1 um from the strap, which left its 12 router markers
  and 3 shorts at the west edge). The floorplan check reports both rules, and
  its bad case shows them failing.
- The slice's grid has six M6 straps of 0.544 um per rail (four in run 10),
  and the arrays' M5 straps are 0.408 um at a 1.2 um pitch.
- Global routing repairs slew and capacitance to 80% of each limit, and a
  sizing pass brings the clock nets under 60 ps at SS before the tree's
  timing repair, at both levels.
- The top's scan inputs are timed against ``clk`` in func mode with the shift
  mode's 40% outside, its M6 straps are 0.544 um at a 2.16 um pitch, its
  hold margin is 15 ps, and its clock tree stretches buffers 30 um apart.
- A slew-repair ECO stage on the routed database (``5_3_eco``) is written at
  both levels but left out of the default flow, since it has not completed a
  run (section 4).

2 Slice run 11
==============

The slice was synthesized to 26,085 cells. Global routing after repair had
no overflow, with M2 at 68.2%, M4 at 65.0% and M6 at 64.7% of their tracks,
and the flow's own timing at that stage was +58.4 ps of setup at SS and
+12.3 ps of hold at FF. The same figures came from an earlier attempt at the
same commit whose build was lost with its machine, so the stages up to
global routing repeat exactly on eleven threads.

Detailed routing took 3 h 35 min. Its passes are given in the following
table. The last two are the router's guide-tile passes, which ran on about
one thread (cpu time close to wall time) and took 66 minutes to remove 38 of
57 violations.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - pass
     - violations after
     - minutes
   * - 0
     - 10,871
     - 25.1
   * - 1
     - 3,297
     - 47.8
   * - 2
     - 2,777
     - 40.5
   * - 3
     - 249
     - 28.5
   * - 4
     - 57
     - 6.8
   * - 5, 6 (guide tiles)
     - 24, 19
     - 45.1, 21.0

None of the 19 markers lies at the pins. They stand in the core at
x = 172 to 217 um, most of them around the clock wires of the storage's
entry 49 and 50 half gates, whose root nets carry the tree's double-spacing
rule::

  Viol/Layer      M2   M3   M4   M5   V4
  Short            3    0    2    0    0
  Metal Spacing    0    7    5    1    0
  CutSpcTbl        0    0    0    0    1

The flow's final report (its own extraction, SS) gives +12.2 ps of setup,
and +4.8 ps of hold at FF; 46 pins still exceed the 320 ps slew limit, the
worst 458 ps on the inputs of one row of read-mux cells, which placement
buffered and no later stage repairs while the ECO stage is left out.

3 Top run 12
============

The top was built on slice run 11's hand-off views, on ten threads, in
58 minutes from synthesis to GDS. Its tree put the top's 1,328 registers at
488.8 to 520.7 ps (mean 511.2 ps) at SS, against the slices' pins at 183.6 ps
plus 321.3 ps inside, 6.2 ps after the slices' registers::

  clk registers  1328, arrival 488.8 to 520.7 ps, mean 511.2 ps
  slice pins        8, arrival 178.7 to 188.5 ps, mean 183.6 ps, plus 321.3 ps inside
  balance        slices' registers -6.2 ps against the top's

Global routing had no overflow, with M7 at 19.5% and M2 at 15.3%, and the
flow's timing after its repair was +24.6 ps of setup at SS and +9.9 ps of
hold at FF. Detailed routing took 37 minutes and left one marker, an M6
spacing between the ``ring_clk`` and ``ring_update`` pins at the die's west
edge, the same as in top runs 10 and 11. The spacing markers at the slices'
west pins are gone with the slices' new pin placement. The flow's final
report gives +86.4 ps of setup at SS and +9.9 ps of hold at FF.

A trial of the top's flow on the placed slice's views, on four threads,
stopped in global routing with GRT-0232, in the incremental routing after
repair, with 24 tiles of overflow. The placed view carries every register's
clock pin on the slice's clock port (953 fF at the root buffer, 819 ps of
slew), so the trial's hold repair chased 810 endpoints at -510 ps and
crowded the top's rows. Its figures say nothing of the real top, but the
incremental routing now allows congestion as the first routing does.

4 The slew-repair ECO stage
===========================

The ECO stage extracts the routed wires in a session of its own, runs
repair_design on those parasitics with 15% margins, legalizes only the new
and resized cells, destroys the wires of every net they touch and routes
those nets again. It was tried on slice run 10 before this pass: its 59 slew
misses gave 63 buffers in 52 nets and 115 nets to route again, but the
incremental detailed route's first pass cost about as much as a full one,
and that try was lost with its machine before it ended. A try on the top
repaired 40 of its slew misses (11 resized cells, 9 buffers) and was lost
the same way. Since the stage has not completed a run, ``make signoff``
leaves it out (``RF_SLICE_ECO`` and ``MOUNDEL_RF_ECO`` put it in), and the
slew misses of both levels stay open. Slice run 11 shows that the router's
guide-tile passes run on about one thread, so the stage's detailed route
should stop before them.

5 Sign-off runs
===============

The slice was built by ``make rf_slice-handoff``, the first step of ``make
signoff``, started on its own at 09:37 and ended at 13:26. ``make signoff``
then found the slice up to date and ran the rest in 1 h 49 min. The slice's sign-off run
beside the top's flow ended SIGNOFF FAIL on one miss that no pending row
named yet (two M4.S.1 markers of the DRC deck at the slice's router marker
at x = 216.3 um). With that row added, the slice's run was repeated alone
and ended SIGNOFF OPEN, with every miss listed. The top's run ended SIGNOFF
FAIL on seven pending rows of top run 10 that nothing failed under any more
(hold, crossings, clock slew, router markers, the slice's LEF, LVS shorts,
record), beside its open misses. Those rows are removed; the top's run has
not been repeated since. The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - slice run 11
     - top run 12
   * - slack
     - met in both modes at every corner: setup +12.2 ps (SS), hold +4.8 ps
       (FF)
     - met in both modes at every corner: setup +86.4 ps (SS), hold +9.9 ps
       (FF)
   * - electrical
     - 38 pins over the 320 ps slew limit at SS, the worst 458 ps
     - 278 pins over at SS, the worst 465 ps at ``_07124_/A``
   * - clocks
     - 7 of 1,780 clock pins over 60 ps at TT, the worst 70.8 ps
     - met (55.8 ps at TT)
   * - routing
     - 10 markers and 5 shorts in the core, at x = 172 to 217 um
     - met
   * - drc
     - 2 of M4.S.1 at (216.30, 7.84) um, in 36 of the 93 windows
     - 2,206 of M4.W.3, 8 of M4.S.1 and 2 of M4.AUX.3, in 150 of the 748
       windows; their shapes have not yet been read
   * - lvs
     - 4 shorts, the router's
     - met (metal and vias traced to the cells' pins; the slice's inside
       not traced)
   * - ir
     - 0.621% on VSS, 0.617% on VDD, against 0.6%
     - 3.07% on VDD, 2.61% on VSS, against 1.8%, under the bus lane
   * - levels
     - not applicable
     - open, since the slice's run is open
   * - passed
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, placement, grid, power, corners, parasitics, sdc,
       constrained, exceptions, crossings, macros
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, placement, grid, power, corners, parasitics, sdc,
       constrained, exceptions, goals, and, with their stale rows removed,
       crossings, macros, routing, lvs, slack, clocks

The top's power at the workload is 143.3 mW, of which the eight slices'
runs give 133.7 mW.

6 The project's own checks
==========================

``make checks-targets`` read both runs and failed on four targets, each in
``signoff/pending``: the M7 tracks under the grid (210 of 5,192, 4.04%,
against 2.6%), the slice's clock insertion (388 ps on average, 361 to
419 ps, against about 250 ps), the clock balance across the levels (the
slices' registers 68 ps after the top's, against 62.5 ps) and the IR drop
at 1.25 times the peak (slice 0.78%, top 3.84%, 4.61% in all, against 3%).
It passed the slice's utilization (45.99% at the floorplan), the SLVT share
(slice 0%, top 14.4%), the channels (1.164 and 10.188 um), the outline
(332.316 x 219.240 um, 1.516:1, long edge north) and the bus lane's M7
tracks.

The clock balance miss comes from the slice's timing view. The top's tree
balanced its registers against the 321 ps inside that the slice's slow view
gives, and reached 6.2 ps by its own count, while the extracted slice puts
its registers 388 ps behind the pin on average. The view's clock latency
has not yet been compared with the extracted arrival, register by register.

``make checks-scan`` flushed the four slice chains and the top's 36 chains on
the final netlists, and ``make checks-xprop`` found no control output unknown
after reset on the RTL or on the final netlist.

In ``make signoff``, flat timing ran beside the top's sign-off run, before
that run had written the top's final netlist and parasitics, so it fell back
to the top's database without parasitics and failed for want of them; its
hold figures from that fallback say nothing. ``scripts/signoff.sh`` now runs
flat timing after the top's sign-off run. It was run again by hand once the
top's run had ended, on both final netlists with each slice's copy of its
own parasitics, and passed in both modes at both corners. Its results are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode and corner
     - setup, worst
     - hold, worst
     - failing endpoints
   * - func, SS
     - +46.9 ps
     - +22.5 ps
     - 0
   * - shift, SS
     - +943.1 ps
     - +26.1 ps
     - 0
   * - func, FF
     - +312.8 ps
     - +4.9 ps
     - 0
   * - shift, FF
     - +1,096.6 ps
     - +9.9 ps
     - 0

Top run 10's shift-mode hold misses on the scan inputs (-50.8 ps at SS) are
gone, since the top now times those inputs in func mode as well and repairs
their hold.
