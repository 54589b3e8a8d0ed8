==================
Closure, round two
==================

Slice runs 13 and 14 and top runs 15 to 17 take the misses that round one
left (*Closure, round one*, section 10). Slice run 14 and top run 17 were
built by one ``make signoff`` from a clean checkout of commit ``00ad778``,
which reused every slice stage that slice run 14 had built in the same build
folder and rebuilt the top from its synthesis.

1 Slice router markers
======================

After the main route of slice run 12, 22 markers were left in the storage
columns at x = 173 to 211 um, most of them around (199.8, 16.0) um, and the
ECO of that run routed the 17 nets that they name again and left 11. Those
nets were boxed in by their neighbours' wires, which stayed where they were::

  violation type: Short
    srcs: net:_22988_ net:_23814_
    bbox = (199.4710, 16.0380) - (199.6070, 16.0560) on Layer M2

The ECO now also routes again every signal net with a pin on a cell within
1 um of a marker (243 nets in all, clock nets left out), and lets the router
run to ten passes, of which the later ones work only where markers remain.
In slice run 14 the router's passes gave::

  [INFO DRT-0199]   Number of violations = 1602.
  [INFO DRT-0199]   Number of violations = 213.
  [INFO DRT-0199]   Number of violations = 173.
  [INFO DRT-0199]   Number of violations = 27.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.

in 45 minutes on seven threads (slice run 13, the same change on eight
threads, reached no marker after seven passes in 32 minutes). The ECO then
runs a second round, which extracts the routed result again and repairs
what the first round left. In slice run 14 it found hold at +5.3 ps at FF,
over the 5 ps margin, and had nothing to do::

  eco round 1: 0 slew and capacitance misses, worst hold -0.4 ps at the fast corner, 17 nets named at router markers, 243 with their neighbours
  eco round 2: 0 slew and capacitance misses, worst hold 5.3 ps at the fast corner, 0 nets named at router markers, 0 with their neighbours

2 Slice clock slew at TT
========================

Seven clock pins read more than 60 ps at TT in slice run 12, the worst
74.6 ps at ``port[0].u_read_port.stage2_valid``. They sit on two leaf nets
of the register tree, ``clknet_4_11__leaf_clk_regs`` (a BUFx8 with 14 loads)
and ``clknet_4_9__leaf_clk_regs`` (a BUFx12f with 21 loads). The tree's
clustering put the three read ports' stage-2 valid registers, at x = 158.5 um,
on leaves whose other loads lie at x = 182 to 207 um, 51 to 59 um from their leaf buffers.
On the extracted wires the slow corner read only 1.11 times the typical one
(82.9 ps against 74.6 ps), so the sizing at the tree, which bounds the slow
corner at 60 ps on estimated wires, passed them.

Slice run 13 tried a repair in the ECO on the extracted wires: clock drivers
sized one step while a load read over 62 ps at SS (four drivers, two of them
to BUFx16f), and a BUFx4f for the loads more than 40 um from their driver.
On the same wires this gave 71.8 ps at SS at the worst pin. Once the router
had drawn the changed nets again, sign-off read worse::

  fail slew/func/TT: 88.654 ps (at most 60), op_data[48]$_SDFF_PN0_/CLK; 12 of 1780 pins over
  fail port_skew/func/SS/clk: 0.068435 ns (at most 0.0625), port[0].u_read_port.stage2_valid$_SDFF_PN0_/CLK at 0.4346, mean 0.3661
  fail hold/func/FF: -0.025075 ns (at least 0), ... to port[0].u_read_port.stage2_valid$_SDFF_PN0_/SI; 6 of 3822 endpoints miss

The new buffer made the far register 68 ps late, the hold repair in the same
round could not time the new clock wires, and the leaf nets' new routes were
slower than the old ones, although their length hardly changed (72.7 um
against 72.0 um for ``clknet_4_11__leaf_clk_regs``). The slice's IR drop
also rose to 0.601% on VDD at a resized clock buffer. The clock repair was
taken out of the ECO again (slice run 14), which now never changes a clock
net.

This is the third attempt on the clock slew that missed, after sizing at the
tree on estimated wires (slice runs 11 and 12) and the tree's double-spacing
rule on every clock net (slice run 11, 70.8 ps). The miss stays in
``signoff/pending``. The cause lies in the tree's clusters, so the next
attempt bounds their diameter when the tree is built, which needs a rebuild
of the slice from its clock tree.

3 Top slew
==========

In top run 14, 135 of the 142 nets over the 320 ps slew limit at SS were the
load-return bus's wires across the slices, each driven by a pass-through
register's QN (SDFHx1, one drive strength) and kept from placement on. Each
north and middle register now drives its wire through a BUFx12f placed beside
it in its fence (514 buffers), and scan hops longer than 40 um get a BUFx4f
beside their driving flop (10 hops). A trial of the same change with BUFx6f
on slice run 11's views gave 240 ps at worst on those wires after routing and
extraction, against 535 ps.

4 Top IR drop
=============

In top run 14 the worst drop, 13.5 mV (1.93%) on VSS against 12.6 mV (1.8%),
lay at the pass-through's north registers under the lane, which had no M7
pair. Along the north strip, sign-off's drop at the registers' row fell from
13.5 mV at x = 155 um to 7.9 mV and 9.5 mV under the pairs at x = 131 and
175.1 um, and to 5.3 mV at x = 100 um, so the strip's M6 carried the
registers' current up to 25 um from the pairs. An M7 pair now runs down the
lane's centre (x = 156 um). Its straps would cover the bus's pin slots, so the
pins of each edge form two ordered groups, one in each half of the lane
(a single group of 257 stopped pin placement with PPL-0093: at most 142
contiguous slots). The grid takes 252 of the top's 5,192 M7 tracks (4.85%,
4.47% before), and 642 free tracks remain between the pairs at x = 131 and
175.1 um for the 514 bus wires across the slices.

Top run 15, a trial of sections 3 and 4 on slice run 12's views in a scratch
checkout, routed globally without overflow (M7 at 13.8% of its tracks). The
project's own solve of its global-route database, with the cells' power from
top run 14's sign-off and sign-off's layer resistances, gave 9.3 mV (1.32%)
on VDD and 10.3 mV (1.48%) on VSS, the worst at slice 7's model node and the
north registers at x = 164 to 167 um. The trial was stopped in detailed
routing once slice run 13 was ready.

5 Sign-off
==========

Top run 16, the same flows on slice run 13's views, was stopped in detailed
routing once slice run 13's sign-off had shown its clock and hold misses.
``make signoff`` then ran from a clean checkout of ``00ad778`` in the shared
build folder. It reused slice run 14 in 14 s, built top run 17 from synthesis
in 68 minutes on ten threads, built the hand-off views, and ran both sign-off
runs (the slice's in 25 minutes beside the top's flow, the top's in
53 minutes) and the project's own checks. The verdicts were::

  SIGNOFF OPEN rf_slice (not signed off): 27 passed; open: clocks
  SIGNOFF FAIL moundel_rf (not signed off): 24 passed; failed: routing, slack, clocks; open: electrical, levels

The figures before and after the round are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - slice run 12, top run 14
     - slice run 14, top run 17
   * - slice setup at SS, hold at FF
     - +8.2 ps, +5.4 ps
     - +9.0 ps, +5.3 ps
   * - slice router markers, shorts, DRC, LVS shorts
     - 11, 6, 4 (M4.S.1), 5
     - none
   * - slice clock slew at TT
     - 74.6 ps, 7 pins
     - 74.7 ps, 7 pins
   * - slice IR drop, power
     - 0.592% VDD, 14.3 mW
     - 0.592% VDD, 14.3 mW
   * - top setup at SS, hold at FF
     - +69.5 ps, +12.1 ps
     - +44.0 ps, -27.2 ps (37 endpoints)
   * - top slew at SS
     - 377 pins, worst 535 ps
     - 6 pins, worst 398 ps
   * - top IR drop at the workload
     - 1.80% VDD, 1.93% VSS
     - 1.46% VDD, 1.61% VSS
   * - top DRC, router markers, LVS
     - 16 judged markers, none, clean
     - none, 1, clean
   * - top port skew at FF
     - met
     - 64.2 ps against 62.5 ps, 45 of 785 registers
   * - top power at the workload
     - 124.1 mW
     - 125.3 mW

The top's hold and port skew misses lie on the scoreboard's registers behind
one leaf of the tree. In sign-off's worst path the capture clock passes a
BUFx16f that the tree's net repair had put on a long branch (``max_length3179``,
twelve loads), whose wire to ``clkbuf_leaf_14_clock_registers_regs`` takes
127 ps, so the capturing registers lie 127 ps behind the launching ones::

  0.2625 ^ max_length3179/Y (BUFx16f_ASAP7_75t_SL)
  0.3890 ^ clkbuf_leaf_14_clock_registers_regs/Y (BUFx12f_ASAP7_75t_L)
  -0.0272   slack (VIOLATED)

The flow's hold repair after global routing found 50 endpoints and left
-15.8 ps on its own estimate once the repaired nets were routed again; in
top run 15 the same stage left +12.6 ps. The top's ECO stage now repairs
hold on the routed wires and routes the nets at the router's markers again,
as the slice's does. Its first run on top run 17 found 8 slew misses, hold at
-27.2 ps and 3 nets at markers, inserted 9 slew and 58 hold buffers, and its
route fell from 966 markers to 39 in two passes before it stopped::

  [ERROR DRT-1231] Pin u_passthrough.middle_data\[106\]$_DFF_P_/SI does not have access point

A second run routed again once the router stopped, after destroying the
wires of the net at the pin named. It stopped in the same way, and the stage
could not find the pin's name in its own log, which the tool writes in
blocks, so it failed with ``eco: DRT-1231 without a pin``. The retry was
taken out again. The next attempt destroys every signal wire and keeps the
global routes, or routes again the nets of every cell beside the new
buffers before the first route. The stage stays out of ``make signoff``.

The project's own checks on the same run gave::

  scan_shift: pass, 0 failed
  xprop: pass, 0 failed
  pass gates force_half_gate: GATES FAIL on the forced fault (slice 3 entry 17 half 0 u_half_gate open with no write), bench BENCH FAIL
  FAIL moundel_rf slow: clock latency against flat arrivals clk rise min 374.9 ps against 385.5 ps flat at g_slice[6].u_slice/op_data[59]$_SDFF_PN0_/CLK
  FAIL flat func SS: setup                      worst -9.1 ps, total -19.4 ps, 3 failing endpoints, 8 partitions
  FAIL flat func FF: hold                       worst -35.2 ps, total -1357.0 ps, 86 failing endpoints, 8 partitions
  FAIL flat shift FF: hold                      worst -27.2 ps, total -679.1 ps, 59 failing endpoints, 8 partitions
  targets: pass, 0 failed

Flat timing's setup miss runs from ``u_tags.t1_index[15]`` to the slices'
``port[3].u_read_port.stage2_select[4]``, where the top's own run, on the
slice's views, read +44.0 ps; the views take the slice's tree at an ideal
slew (section 6). Its hold misses are the top's own, at the scoreboard's
registers, from its ports as well as from its registers. The targets check
passed every target, the IR drop at 1.25 times the peak among them (2.75% of
3%), with the grid's M7 share at 4.85% against the specification's 4.9%.

Checkpoint BIST passed on both levels' final netlists in sign-off's gate-level
runs, each with a fault planted in one array and reported, for example::

  BENCH planted fault in array 2: slice 1, thread 0
  BENCH run bist seed 1: 8093 cycles, 0 mismatches, 0 failed checks

6 Still open
============

- The slice's clock slew at TT (74.7 ps on 7 pins, section 2): the next
  attempt bounds the tree's cluster diameter, which rebuilds the slice from
  its tree.
- The top's hold at FF and port skew at FF (section 5): the ECO stage must
  get past DRT-1231 and be judged, and the long branch behind
  ``max_length3179`` should not arise in the tree.
- The top's router marker, M4 spacing between ``net2584`` and slice 4's west
  edge at (23.97, 123.93) um.
- The top's slew on 6 pins at SS (398 ps at worst), on repair buffers of long
  nets in the middle channel and the west column.
- The top's levels check, which waits on the slice.
- The hand-off view's clock latency, 10.6 ps under the flat arrivals at SS,
  since the slice's views take its tree at an ideal slew on its clock pin.
- Release 1.0 waits on all of these.
