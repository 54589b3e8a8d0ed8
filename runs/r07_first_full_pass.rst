=================================
First full pass from a clean build
=================================

Slice run 11 and top run 12 are the first runs that ``make signoff`` made as
one command, from an empty build folder, at the commit named in the README.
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
