=================
Power grid note
=================

The block has one supply pair, VDD and VSS at 0.7 V (typical corner). Package
bumps lie on a 50 um checkerboard over the whole outline, at x = 25 + 50\ *i*
and y = 25 + 50\ *j* um from the die's lower-left corner, VDD where *i* + *j*
is even. The static drop is limited to 3% per rail at 1.25 times the peak
workload's power, shared as 0.75% for the slice and 2.25% for the top. Sign-off
measures the drop at the workload's power, so its limits are 0.6% (4.2 mV) for
the slice and 1.8% (12.6 mV) for the top.

1 Grid by layer
===============

The planned straps are given in the following table. Tracks are counted over
the region that the layer serves, with one track of spacing on each side of a
strap.

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 18 38

   * - layer
     - direction
     - strap width and pitch
     - tracks taken
     - purpose
   * - M9
     - vertical
     - 2 um per rail, pairs at 25 um
     - 52 of 312 per pitch (17%)
     - joins every bump site and feeds M8
   * - M8
     - horizontal
     - 2 um per rail, pairs at 11.84 um
     - 52 of 148 per pitch (35%)
     - two pairs over each slice, each centred on one half's M6 straps
   * - M7
     - vertical
     - 0.544 um per rail, pairs at x = 31 + 50\ *i* and 5 um inside the
       slices' east end
     - 20 of 781 per 50 um (2.6%)
     - the only path from M8 to the slices; a 48 um gap holds the bus lane
   * - M6
     - horizontal
     - slice: 6 x 0.544 um per rail, a rail's straps 3.78 um apart; top
       regions: 0.544 um per rail, pairs at 2.16 um
     - 108 of 354 in the slice (31%)
     - the slice's supply pins, the slice's length; the top's rows
   * - M5
     - vertical
     - slice: 0.408 um at 1.2 um over the arrays, 0.12 um at 5.4 um over
       the core; top regions: 0.12 um at 2.16 um
     -
     - the arrays' M4 pins, the cell rails
   * - M1
     - rails
     - the cell rows' own
     -
     - cells

2 Hand calculation
==================

The plan's peak workload is about 73 mW at the typical corner, or 104 mA per
rail, and 130 mA at 1.25 times. Each slice takes about 7.9 mW (4.9 mW of logic
and 3 mW in its two arrays), or 14.1 mA per rail at 1.25 times, and 5.4 mA of
that is drawn at the slice's west end by the arrays. The sheet resistances are
the kit's: 0.38 ohm for M6 and 0.40 ohm for M7 to M9, with 8.2 ohm for a V6 or
V7 cut.

The slice is fed at its M6 straps below each M7 tap. The pairs stand at
x = 31 + 50\ *i* over the slices and one more 5 um inside the slices' east end,
since the slice came out 302.3 um long and would otherwise run 45 um past its
last tap. The slice starts 24 um east of the die's edge, so its taps lie at
slice-local x = 7, 57, 107, 157, 207, 257 and 297.3 um. Its M6 rail of 2.18 um
has 0.174 ohm/um. A tap feeds 25 um of slice on each side, which carries
0.75 mA of logic current, for 1.6 mV. The arrays lie under the first tap, so
their 5.4 mA crosses only the via stack. With the cell rails and M5 about
0.5 mV more, the slice's worst drop is about 2.1 mV at 1.25 times, or 1.7 mV at
the workload's power, against its limit of 4.2 mV.

In the top, each bump feeds about 5,740 um2, or 10.8 mA at 1.25 times. Taken
as one sheet, M8 and M9 give about 1.2 ohm a square, and a point source of
8 um radius that feeds a circle of the same area (42.7 um radius) drops about
2.5 mV, which the estimate doubles to 5 mV for the anisotropic mesh and the
die's edges. Each M8 pair is centred on one half of the slice, so the M7
pairs run at most 2.8 um from an M8 pair to each of the slice's M6 straps. The
west tap of each slice carries the arrays' current and 1 mA of logic, 6.4 mA in
all, split over the four M6 straps of its rail: 1.6 mA over 2.8 um of M7 at
0.74 ohm/um gives 3.3 mV, and the V7 and V6 arrays at the crossings about
1 mV more. The top's worst drop is about 9.3 mV at 1.25 times, or 7.4 mV at
the workload's power, against its limit of 12.6 mV.

3 Measured drop
===============

Each level's whole sign-off run measured its static drop at the workload's
power, with the slice fed at its 42 M6 points per rail (seven taps, six
straps) and the top at its 70 bump sites per rail. The results are given in
the following table, scaled to 1.25 times the workload's power for the
comparison with the shares. Slice run 10 and top run 10 had the earlier grid
(four M6 straps a rail in the slice, the arrays' M5 at 0.504 um every 2.4 um,
the top's M6 at 0.288 um every 4.32 um).

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 16 36

   * - level
     - power at the workload
     - drop, workload
     - drop, 1.25 x
     - worst place
   * - slice (run 10)
     - 16.7 mW
     - 0.870% (6.09 mV)
     - 1.09%, share 0.75%
     - VSS at the thread 0 array, 7.3 um from the slice's west end
   * - slice (run 11)
     - 16.7 mW
     - 0.621% (4.35 mV)
     - 0.78%, share 0.75%
     - VSS at the thread 0 array's clock buffer, (17.2, 17.0) um
   * - top (run 10)
     - 9.1 mW of the top's own cells, slices as their own runs
     - 2.37% (16.6 mV)
     - 2.97%, share 2.25%
     - both rails at the pass-through's north registers under the lane
   * - top (run 12)
     - 143.3 mW, the slices' included
     - 3.07% (21.5 mV)
     - 3.84%, share 2.25%
     - VDD at slice 7's supply pins under the lane, (175.1, 200.1) um; VSS
       2.61% at slice 0's, (175.1, 18.5) um

Both levels miss their shares, and the block's 3% at 1.25 times the peak is
missed (``make checks-targets`` gives the sum).

The slice draws 16.7 mW at the workload, where section 2 assumed 7.9 mW. Of
that, the two arrays count 3.78 mW each: sign-off adds the specification's
1.5 mW an array to the array's own Liberty power of 2.28 mW, where section 2
and the requirements take 1.5 mW in all. With 1.5 mW an array the slice
would draw 12.1 mW. The denser M5 over the arrays and six M6 straps took the
slice's drop from 0.870% to 0.621%, and the worst place is still at the
arrays, under the first M7 tap, so the via stack from M6 down to the arrays'
pins binds, not the M6 run between taps.

In the top, the worst drop lies under the bus lane, where the 48 um gap
between the M7 pairs at x = 131 and 181 um leaves the slices' M6 straps in
the gap fed from the pairs at its edges only. Run 12 moved the worst place
from the top's own rows (run 10) to the slices' supply pins in the gap,
with the slices' whole current now counted in the top's run. The lane needs
a supply path that does not cross its M7 tracks, such as M7 straps inside
the gap between the bus wires, or M8 straps fed down through the lane's
edges.

4 Review findings
=================

R7 (M7 straps at the bump pitch could not carry the top's current) is met
outside the lane in top run 10, where the worst drop away from x = 131 to
181 um was 5.11 mV (0.73%), and stays open under the lane, as section 3
gives; top run 12 has not been read outside the lane. R8 (the slice's M6 run
between M7 taps) is closed: the slice's worst drop in runs 10 and 11 lies at
the arrays' via stack under the first tap, not along the M6 straps, though
the slice's drop stays 0.02 points over its limit at the workload's power, for the reason given in
section 3.

The grid takes 208 of the top's 5,192 M7 tracks (4.0%), more than the 2.6% of
section 1, because the west column and the slices' east end have M7 pairs of
their own (``make checks-targets``).
