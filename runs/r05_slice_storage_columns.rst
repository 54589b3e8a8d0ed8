==========================================
Slice storage columns and detailed routing
==========================================

Slice run 9 reached global routing without overflow, but its first detailed
routing pass left 12,444 violations after 45 minutes on six threads, and the
second pass was on course for 85 minutes (*Slice clock tree and global
route*). Before routing again, the placement of run 9 was read for the cause.

Each net's extent along the slice was taken from its pins. About 860 nets
crossed the middle of the slice, against 1,290 horizontal signal tracks on M2,
M4 and M6 (504, 472 and 314 after rails and straps). The storage flops showed
why. Each entry's 16 flops were spread over up to 56 um, and the groups of
eight entries were placed out of index order (entries 0 to 7 near x = 50 um,
8 to 15 near 137 um, 16 to 23 near 218 um, 32 to 39 back near 40 um). Every
entry's select lines, its clock gates and its part of each read tree therefore
ran along the slice.

Run 10 places the 1,280 storage flops before global placement, one column per
entry in index order from x = 18 um to 298 um, with each entry's bits spread
from south to north over the rows. The columns are fixed during global
placement and then released, so that legalization and repair can still move
them. The read trees then run along the rows of their bit, and an entry's
selects run up its column on M3 and M5. The results are compared in the
following table. Run 9's placement was routed globally again with run 10's adjustments (M2
0.30, M3 0.25, M4 0.05, M5 0.25, M6 0.05), and every figure comes from the
global route after repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 9's placement
     - run 10, storage columns
   * - nets across x = 75, 150, 225 um
     - 661, 860, 676
     - 615, 742, 699
   * - M2, M4, M6 usage
     - 73.6%, 67.4%, 63.5%
     - 66.4%, 61.3%, 63.0%
   * - global route wire length
     - 320.8 mm
     - 296.0 mm
   * - setup at SS, hold at FF
     - +56.1 ps, +15.0 ps
     - +49.2 ps, +15.0 ps

The gain is smaller than the crossing count suggested, because most of the
horizontal demand is local wiring within a few microns, which the columns do
not change. The slice stays wire-bound on its horizontal layers, with M5 at
7%.

Detailed routing of run 10 ran on eleven threads, with the router stopped
after its seventh pass. Its passes are given in the following table (run 9's
first pass left 12,444 violations after 45 minutes on six threads).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - pass
     - violations
     - minutes
   * - 1
     - 10,458
     - 23.9
   * - 2
     - 2,113
     - 44.2
   * - 3
     - 1,865
     - 36.5
   * - 4
     - 108
     - 22.6
   * - 5
     - 18
     - 5.9
   * - 6, 7
     - 12, 12
     - 1.2, 0.5

The 12 markers that remain all lie at the slice's west edge, between
y = 12.1 and 13.4 um, where the west pins crowd the VSS strap of M6 at
y = 12.756 um and the cell rails' M3 and M4 stubs::

  Viol/Layer          M3     V3     M4     M6
  CutSpcTbl            0      1      0      0
  Metal Spacing        2      0      1      2
  Short                1      0      2      0
  eolKeepOut           0      0      3      0

The pins are placed by the slice's own script, 0.1 um clear of supply shapes.
That clearance is too small where four layers of pin wiring meet a strap, and
the top's router met the same fault from outside (*Top level routing*). The
next run must keep the west pins clear of the M6 straps by more than a wire's
spacing and spread them over the free height between the arrays.

Sign-off
========

The whole sign-off run of slice run 10 met setup and hold in both modes at
every corner. The DRC deck ran on 36 of the GDS's 93 windows, as sign-off drew
them, and found no marker in the rules that it judges (14,354 markers lie in
12 rules that stock blocks break too). Its worst setup path is the
gate override into the first group's clock gate::

  Startpoint: cg_override (input port clocked by clk)
  Endpoint: u_storage.group[0].u_group_gate.u_icg
                                          1.3090   data arrival time
                                          1.3578   data required time
                                          0.0488   slack (MET)

The run failed routing and LVS on the west-pin markers and shorts above, slew
on 59 pins at SS that no repair after routing has reached (worst 409 ps
against 320 ps), clock slew at TT on 6 of 1,780 clock pins (64.8 ps against
60 ps), and IR drop (0.870% against 0.6%, at the thread 0 array), as
``signoff/pending`` lists. Its figures are recorded in ``runs/signoff.csv``,
which ``signoff run signoff/rf_slice.toml --record`` writes.
