====================
Closure, round three
====================

Slice run 15 and top runs 18 to 20 take the misses that round two left
(*Closure, round two*, section 5). Slice run 15 was built in a scratch
checkout from the slice's placement of slice run 14, top run 20 in the
shared build folder on slice run 15's views, and ``make signoff`` then ran
from a clean checkout of commit ``48db2f9`` in the same build folder,
reusing both.

1 Slice clock slew at TT, fourth attempt
========================================

Slice run 14 left 7 clock pins over 60 ps at TT, the worst 74.7 ps at
``port[0].u_read_port.stage2_valid``. Its tree's log shows the cause: the
step that moves a register lying more than 30 um from its leaf buffer onto
the nearest leaf had put the read ports' stage-2 valid registers on leaves
59 um away, since no leaf stood nearer::

  cts: port\[0\].u_read_port.stage2_valid$_SDFF_PN0_ moved to clknet_4_11__leaf_clk_regs, 59.1 um away
  cts: port\[1\].u_read_port.stage2_valid$_SDFF_PN0_ moved to clknet_4_9__leaf_clk_regs, 59.0 um away

A register that no leaf buffer reaches within 30 um now gets a BUFx4 leaf of
its own, placed at the centre of the stranded registers within 15 um of each
other and fed from the net ahead of the nearest leaf. In slice run 15 three
such buffers serve 12 registers::

  cts: ... 7 registers, nearest leaf clknet_4_14__leaf_clk_regs 30.2 um away
  cts: port\[0\].u_read_port.stage2_valid$_SDFF_PN0_, port\[1\]..., port\[2\]... on clknet_3_5_0_clk_regs through clock_far1, 3 registers, nearest leaf clknet_4_11__leaf_clk_regs 59.1 um away
  cts: port\[3\].u_read_port.operand_valid$_SDFF_PN0_, port\[3\].u_read_port.stage2_valid$_SDFF_PN0_ on clknet_3_1_0_clk_regs through clock_far2, 2 registers, nearest leaf clknet_4_3__leaf_clk_regs 46.0 um away

The stage-2 valid registers left the slow leaves. Three other pins then
came out over the limit, on a leaf behind the checkpoint's thread-1 stage-3
clock gate whose registers run from x = 6 to 102 um, as in slice run 14. A
project script on slice run 15's final database and parasitics (TT, the
sign-off constraints) read::

  CS 72.447708 {u_checkpoint.thread[1].stage3_data[13]$_DFF_P_/CLK}
  CS 72.310852 {u_checkpoint.thread[1].stage3_data[8]$_DFF_P_/CLK}
  CS 67.110855 {u_checkpoint.thread[1].stage3_data[14]$_DFF_P_/CLK}

where slice run 14 read 52.8 ps on the same pin, with the same tree. The
router drew the leaf differently: 53.2 um on M2, 21.9 on M3 and 42.7 on M4
in slice run 15, against 2.5 um on M2 and 93.1 um on M4 in slice run 14,
although global routing gives clock nets M4 to M6 only. This is the fourth
attempt at the slice's clock slew, and the miss stays in
``signoff/pending``. Two causes remain: a gated leaf whose registers span
96 um, which the far-register rule does not yet treat (it acts on the
free-running tree's leaves only), and clock wires that the detailed router
draws on M2.

2 The top's late leaf
=====================

The top's hold miss at FF (-27.2 ps) and port-skew miss (64.2 ps) in top run
17 lay behind twelve leaf buffers of the west column that a BUFx16f from the
tree's net repair, ``max_length3179``, drove from the middle channel at
x = 59.7 um, 35 to 56 um away. Sign-off's extracted net has 40.8 fF and
2.7 kOhm from the buffer to its far loads (205 um of wire on M4 to M7 for
loads inside a 22 x 21 um box), so each of those leaves came about 100 ps
after the tree's estimate, which takes the wire at M5's resistance on a
Steiner tree. The net repair places its buffer beside the driver of the net
that it splits, so the long wire stays behind it.

Two changes were tried on slice run 14's views, from top run 17's
placement, and judged after global routing's repair:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at global routing, before repair
     - setup at SS
     - hold at FF
   * - top run 17
     - +45.8 ps
     - -1.3 ps
   * - top run 18: clock wires at the platform's estimate (51 ohm/um)
     - -4.4 ps
     - +9.3 ps
   * - top run 19: repair buffers moved to their loads' centre
     - +40.3 ps
     - +13.6 ps

With the platform's estimate the tree grew (179 trims, toward 422 ps against
372 ps) and setup was lost, so top run 19's change was kept: a repair buffer
that drives a cluster of loads (each within 30 um of their centre) whose
centre lies more than 20 um from it, outside the slices, moves to that
centre before the tree's buffers are legalised::

  cts: max_length3179 moved from (58.9, 89.0) to (10.2, 98.7) um, 12 loads 59.2 um away

Top run 20 is the top on slice run 15's views with this change. Its tree
had no such buffer to move (the tree differs with the new views), and the
west column's leaves came out on time. Its flow's own final report, with
its own extraction, found a new hold miss at FF instead::

  u_tags.t1_half[2]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)  350.9  347.1   -3.8 (VIOLATED)

at the east end, whose registers the tree reaches through the repeaters
along the middle channel (``clock_east0`` to ``clock_east5``, 60 um apart).
A project script read the arrivals at FF at the tree's estimate (the stage
``4_1_cts``) and on the flow's extraction of the routed top:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - arrival at FF
     - tree's estimate
     - routed, extracted
   * - ``clock_east0/Y``, the first repeater
     - 145.9 ps
     - 164.2 ps
   * - ``clock_east/Y``, the last
     - 270.8 ps
     - 301.9 ps
   * - ``u_tags.t1_half[2]``, east end
     - 322.6 ps
     - 351.6 ps
   * - ``u_bist.address[2]``, west column
     - 301.0 ps
     - 282.3 ps (the earliest of the top's registers)

The tree balances the east end against the rest at SS only, which left it
about 20 ps late at FF at the estimate, and the routed repeater chain added
31 ps, 18 of them on the first repeater's net, which the router drew 32.5 um
on M2. On the same extraction the east end's registers reach 616 ps at SS
against a mean of 539 ps over the top's registers, so the port-skew check
is expected to miss there too. The next change balances the east end at
both corners and keeps the repeaters' nets off M2.

3 The slice views' clock pin
============================

The slice's Liberty views took its tree at an ideal edge on the clock pin.
On top run 17's extracted wires the slices' clock pins read 73 to 84 ps at
SS and 52 to 66 ps at FF, so the top's view came 10.6 ps under the flat
arrivals (review C9). The view script now sets the worst of them as the
clock pin's transition (84 ps at SS, 66 ps at FF, and their mean, 75 ps, at
TT, which top run 17 did not extract apart). On slice run 14's database the
slow view's clock tree paths grew from 290.2 and 369.1 ps (min, max) to 303.9
and 382.2 ps.

4 The top's ECO, third run
==========================

The top's ECO stage stopped twice on top run 17 with DRT-1231, a pin without
an access point (``u_passthrough.middle_data[106]/SI``). A third run on the
same database routed again, besides the 148 nets that the repair touched and
the 3 at markers, the 772 nets of every cell beside the 74 new or resized
cells (1 um along the row, 0.3 um across it), and caught the router's error
to route again the net at the pin named. On four threads the router's first
two passes took 38 and 39 minutes and left 4,383 and then 200 markers (966
and 39 in the first run, which routed only the touched nets); it stopped on
the same pin in its third pass, and the error that the stage caught held
only the message's code::

  [ERROR DRT-1231] Pin u_passthrough.middle_data\[106\]$_DFF_P_/SI does not have access point
  Error: eco.tcl, 160 eco: detailed route failed: DRT-1231

So neither the neighbours' nets nor the caught error serve, and the change
was not kept. The next attempt is the one that the tool's notes give for
this error: destroy every signal wire, keep the global routes, and route
the whole top again (about 45 minutes on ten threads), or a retry in the
make rule that reads the pin from the log once the tool has exited. The
stage stays out of ``make signoff``.

5 Sign-off
==========

``make signoff`` ran from a clean checkout of commit ``48db2f9`` with
``SIGNOFF_SIDE_JOBS=10 SIGNOFF_JOBS=12 SIGNOFF_RECORD=1`` and reused slice
run 15 and top run 20 from the build folder. The slice's run ended SIGNOFF
OPEN, with 27 checks passed and only its clock slew at TT open; the top's
ended SIGNOFF FAIL.

The top failed on one row only: ``signoff/pending`` still listed hold at FF,
which top run 20 meets, and sign-off fails a pending row under which nothing
fails. The row was removed afterwards. A ``signoff run --only slack,design``
on the same build folder was started to confirm the top's slack rows with
the row gone; the machine that ran it was replaced before its result was
read, so its outcome is unknown and the top's whole run was not repeated.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item (limit)
     - slice run 15
     - top run 20
   * - setup, worst of both modes and all corners
     - +23.6 ps (SS)
     - +32.9 ps (SS)
   * - hold
     - +5.3 ps (FF)
     - +11.8 ps (FF)
   * - slew (320 ps at SS)
     - met
     - 8 pins over, worst 368 ps at ``place2719/Y`` (open)
   * - clock slew (60 ps at TT)
     - 3 pins over, worst 72.4 ps (open)
     - 49.0 ps, met
   * - port skew (62.5 ps)
     - 29.2 ps
     - 75.7 ps at SS, 37 of 784 port registers over, all at the east end (open)
   * - IR drop
     - 0.591 %
     - 1.63 % (2.04 % at 1.25 x peak)
   * - power at the workload
     - 14.31 mW
     - 125.2 mW
   * - routing, DRC, LVS
     - no router marker, DRC and LVS clean
     - no router marker, DRC 0, LVS clean
   * - cell area
     - \-
     - 1,572.0 um2
   * - wall clock
     - 104 min tree to views, 11 threads
     - 65 min synthesis to GDS, 10 threads

The project's own checks in the same run all passed: flat timing (func
setup +22.7 ps at SS, hold +5.5 ps at FF in func and +11.8 ps in shift), the
targets (IR 2.779 % of the 3 % budget, slice insertion 349 ps, balance -2 ps,
SLVT at the top 13.8 %, M7 share 4.85 %), scan, the reset check, the gate
check and the hand-off views' read-back (the top's view gives 392.8 ps of
latency where flat timing gives 390.7 ps, which closes review C9).

Open after this round: the slice's clock slew at TT (section 1), the top's
port skew at the east end (section 2), the top's slew on 8 pins (its ECO,
section 4) and the top's levels check, which follows the slice's verdict.
