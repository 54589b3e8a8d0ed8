=================
Power grid note
=================

The block has one supply pair, VDD and VSS at 0.7 V (typical corner). Package
bumps lie on a 50 um checkerboard over the whole outline, at x = 25 + 50\ *i*
and y = 25 + 50\ *j* um from the die's lower-left corner, VDD where *i* + *j*
is even, each with a 16 um pad. The static drop is limited to 3% per rail at
1.25 times the peak workload's power, shared as 0.75% for the slice and 2.25%
for the top. Sign-off measures the drop at the workload's power, so its limits
are 0.6% (4.2 mV) for the slice and 1.8% (12.6 mV) for the top.

1 Grid by layer
===============

The straps of both levels are given in the following table. Tracks taken count
every routing track under a strap and one beside it on each side, over the
slice's own outline for the slice and over the die for the top. They were
measured on the databases of slice run 12 and top run 14, whose grids
slice run 14 and top run 17 keep, except for the M7 pair down the lane's
centre, measured on top run 15.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 16 24

   * - layer
     - level
     - straps (width, pitch, spacing)
     - tracks taken
     - purpose
   * - M9
     - top
     - 2 um, vertical; four straps every 25 um, the nets alternating 1 um
       apart, so two of each net lie under each bump column's pads
     - 1,404 of 4,153 (33.8%)
     - joins every bump site and feeds M8
   * - M8
     - top
     - 2 um, horizontal; pairs 1 um apart, two over each slice (each centred
       on one half's M6 straps) and one over each strip and the channel
     - 1,024 of 2,739 (37.4%)
     - carries the bumps' current along the slices' length
   * - M7
     - top
     - 0.544 um, vertical; pairs 0.544 um apart at x = 31 + 50\ *i*, two in
       the west column (x = 8 and 16 um), one over the slices' middle
       (x = 175.1 um), one 5 um inside their east end and one down the
       lane's centre (x = 156 um)
     - 252 of 5,192 (4.85%)
     - the only path from M8 to the slices and the strips; the bus keeps
       642 free tracks between the pairs at x = 131 and 175.1 um, and its
       pins the two halves of the lane
   * - M6
     - slice
     - 0.544 um, horizontal; six straps per rail, the rails alternating,
       a rail's straps 3.78 um apart
     - 125 of 363 (34.4%)
     - the slice's supply pins
   * - M6
     - top
     - 0.544 um at 2.16 um, 0.096 um apart, in the strips and the channel
     - 2,061 of 3,426 (60.2%)
     - the top's rows
   * - M5
     - slice
     - 0.408 um at 1.2 um over the arrays; 0.12 um pairs, 0.072 um apart,
       every 5.4 um over the core
     - 703 of 6,298 (11.2%)
     - the arrays' M4 pins, the cell rails
   * - M5
     - top
     - 0.12 um pairs, 0.072 um apart, every 2.16 um, in the strips and the
       channel
     - 1,224 of 6,923 (17.7%)
     - the cell rails
   * - M4
     - slice
     - via landings only, 72 nm tall on the arrays' 96 nm pins
     -
     - the arrays' supply pins
   * - M1, M2
     - both
     - 0.018 um rails on every row
     -
     - cells

The M7 share is 4.85%, where the plan's estimate was 2.6%. The pairs at the
bump pitch take 2.6%. The west column's two pairs feed its own rows, which
lie under no slice. The pair 5 um inside the slices' east end keeps the
slices' M6 run past the last pair at the pitch (45.3 um) within their share
of the drop. The pair over the slices' middle is where sign-off's grid model
feeds each slice, and the pair down the lane's centre feeds the pass-through
registers under the lane, which were the top's worst place in top run 14
(1.93% on VSS against 1.8%).

2 Drop at 1.25 times the peak
=============================

Each level's sign-off run measured its static drop at the workload's power.
The results, scaled to 1.25 times that power, are given in the following
table; *Moundel-RF runs* keeps the records.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 18 24

   * - level
     - power at the workload
     - drop, workload
     - drop, 1.25 x
     - worst place
   * - slice (run 16)
     - 14.29 mW
     - 0.588% (4.11 mV) VDD, 0.587% VSS
     - 0.735%, share 0.75%
     - the arrays' clock buffers, (17.2, 6.5) um on VDD and (17.2, 17.0) um
       on VSS
   * - top (run 23)
     - 125.1 mW, the slices' 14.29 mW each included
     - 1.43% (10.0 mV) VDD, 1.60% (11.2 mV) VSS
     - 2.004%, share 2.25%
     - the pass-through's north clock leaf buffers under the lane,
       (147.7, 214.7) um on VDD and (164.0, 214.9) um on VSS
   * - block
     -
     -
     - 2.738%, limit 3%
     -
   * - slice (run 19)
     - 12.07 mW
     - 0.577% VDD
     - 0.722%, share 0.75%
     - the arrays' clock buffers, now BUFx6f
   * - top (run 28)
     - 107.65 mW, the slices' 12.07 mW each included
     - 1.33% VDD, 1.47% VSS
     - 1.834%, share 2.25%
     - not read
   * - block (release 1.1)
     -
     -
     - 2.556%, limit 3%
     -

Slice run 19 and top run 28 are release 1.1's, from ``make signoff`` at
commit ``1bd0ae3``, where both levels' sign-off runs passed; their 1.25
times figures are the workload's scaled (``make checks-targets`` in the same
run). Top run 25, at ``0a90578``, had read 1.32% VDD and 1.46% VSS at
107.7 mW. Release 1.0's figures come from ``make signoff`` at commit
``5f5b974``, where both levels' sign-off runs passed. Earlier rounds, on the same grids, gave 0.592% for slice run 14 and
1.61% for top run 17 (2.75% in all), and 0.591% for slice run 15 and 1.63%
for top run 20 (2.779% in all).

The slice is fed at its M6 straps under each of the top's M7 pairs (nine
taps). Its worst drop lies at the arrays under the first tap, where the via
stack from M6 down to the arrays' pins binds.

The diagnosis of each change to the grid is kept in *Moundel-RF runs*
(*Closure, round one*, section 3, and *Closure, round two*, section 4).
