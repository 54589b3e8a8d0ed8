===================
Closure, round four
===================

Slice run 16 and top runs 21 to 23 take the misses that round three left
(*Closure, round three*, section 6): the slice's clock slew at TT, the top's
port skew at the east end and the top's slew. ``make signoff`` ran three
times in this round, each time on a machine whose build folder was empty or
already held the stages of the same commit:

- at commit ``8e7e283``: slice run 16 and top run 21, every stage built
  from the committed files (sections 1 and 2);
- at commit ``f78a01a``: slice run 16 built again from the same files on a
  new machine, and top run 22 with a second slew repair at global routing
  (section 3);
- at commit ``5f5b974``: top run 23, which is top run 22 with the threshold
  swaps on the routed wires (section 4), and both sign-off runs (section 5).

1 Slice clock slew at TT, fifth attempt
=======================================

In slice run 15 three pins of a leaf behind the checkpoint's thread-1
stage-3 clock gate read up to 72.4 ps at TT, on a leaf whose registers ran
from x = 6 to 102 um. The tree's far-register rule, which gives registers
that no leaf reaches within 30 um a leaf buffer of their own, acted on the
free-running tree's leaves only. It now acts behind each clock gate as well,
among that gate's own leaves. In slice run 16 it moved 20 registers between
their gate's leaves and gave one group its own leaf buffer
(``clock_far3``, thread 0's stage 3).

Slice run 16's sign-off run in ``make signoff`` at ``8e7e283`` passed every
check but one: ``signoff/pending`` still listed the clock slew at TT, which
was now met, and sign-off fails a row under which nothing fails. With the row
removed, the same build's whole sign-off run (commit ``26ac97b``,
``signoff run signoff/rf_slice.toml -j 6``) ended::

  SIGNOFF PASS rf_slice: 29 passed

2 Top run 21
============

Top run 21 was built on slice run 16's views in the same ``make signoff``.
Its sign-off run met port skew at the east end (the row was removed) and
setup (+63.9 ps) and hold (+1.0 ps at FF), and left slew open on 5 pins at
SS, the worst 475.4 ps at ``place2885/A``, and the levels check, which had
read the slice's verdict before its stale row was removed. The project's own
checks of that run (flat timing, targets) ran after the sign-off runs; their
logs were lost with that machine and were not read.

3 Top slew after legalisation (top run 22)
==========================================

The global routing stage repairs slew on the global routes with a 20%
margin, then legalises the new buffers and routes their nets again, and
never judged the result. On top run 22 the stage now reads slew again after
legalisation. Its first reading gave the very pins that top run 21's
sign-off run had failed::

  global route: 5 slew and capacitance misses after legalisation, round 1
  place2885/A                           320.00  439.84 -119.84 (VIOLATED)
  place2943/A                           320.00  367.84  -47.84 (VIOLATED)
  place2897/A                           320.00  362.60  -42.60 (VIOLATED)
  place2870/A                           320.00  357.01  -37.01 (VIOLATED)
  place2888/A                           320.00  340.04  -20.04 (VIOLATED)

The legalisation had moved a repair buffer by up to 24.3 um. A second
repair round inserted 10 buffers in 29 nets, after which the stage read no
miss. Detailed routing took 15 minutes on ten threads and left one marker,
an M6 spacing between the pins of ``ring_clk`` and ``ring_update`` at the
die's west edge, where sign-off's routing check counts none.

Top run 22's sign-off run (``make signoff`` at ``f78a01a``) then failed on
5 other pins::

  slew/func/SS fail 5 pins over; worst place2694/Y 0.3412 ns (at most 0.32), place2772/Y 0.3397 ns (at most 0.32)

and on the levels row, which was now stale. Four of the five are the
outputs of BUFx2 repair buffers in the west column that drive a control
signal to the west pins of all eight slices (``cp_row[1]``, ``cp_valid[0]``,
``cp_valid[1]``, ``bist_pattern[0]``), about 180 um of wire and 50 fF each;
the fifth is the input of a repair buffer at the far end of a 138 um net
along the middle channel (``place2793`` to ``place2792/A``, 330.2 ps).

A project script on top run 22's global-route database read these nets at
274 to 314 ps at their loads on the global routes, and 278 ps at
``place2786/Y``, above the repair's 256 ps target. ``repair_design`` with
the same margin reported 22 slew violations and changed no cell and added no
buffer. A trial that sized up by one step each buffer driving a pin over 220 ps
on the global routes, in three rounds, sized 39 drivers in its second round
and 28 in its third; most of the slow pins then left were the scan enable's loads and the slices' pins, whose slew the wire
sets and a stronger driver does not change, so sizing at global routing was
not kept.

The flow's own extraction of the routed wires gives the same figures as
sign-off's (``place2694/Y`` 341.2 ps in both, the same five pins), so the
routed database is the place to repair them.

4 Threshold swaps on the routed wires (top run 23)
==================================================

A new stage, ``5_3_swap``, between detailed routing and fill, reads the
routed wires' extraction and gives each cell that drives a pin within 3% of
the 320 ps limit or over it the next faster threshold flavour of the same
cell (R to L, L to SL). The flavours share one footprint and one set of pin
shapes, so no cell moves and no wire changes, and the stage needs no
placement and no routing; the ECO that rebuffers and routes again stopped on
DRT-1231 in each of its runs and stays out. On top run 22's routed
database::

  swap: 5 pins over their slew limit on the routed wires
  swap round 1: 9 pins within 3% of their slew limit or over
  swap: place2694 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, for place2694/Y
  swap: place2793 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, for place2792/A
  ...
  swap: 0 pins over their slew limit after the swaps
  swap: slow setup +64.5 ps, hold +6.1 ps
  swap: fast setup +331.9 ps, hold +0.3 ps

Eight cells were swapped (seven to SLVT, one INVx3 from RVT to LVT). The
slowest pin left is ``place2792/A`` at 318.9 ps, whose slew the 138 um wire
sets; a project probe with the five drivers swapped read the same figure.
The top's SLVT share stays at 13.6%.

5 Sign-off
==========

``make signoff`` ran from a clean checkout of commit ``5f5b974`` with
``SIGNOFF_SIDE_JOBS=5 SIGNOFF_JOBS=12 SIGNOFF_RECORD=1``, in the build
folder that held slice run 16 and top run 23 built from the same files. It
reused both (4 s and 2 s), ran the slice's sign-off run (611 s), built the
hand-off views (53 s), ran the top's sign-off run (1,043 s) beside the
project's checks on the final netlists (614 s), then flat timing (387 s) and
the targets (40 s), and ended::

  SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS moundel_rf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: 8 passed, 0 failed

``signoff/pending`` was empty. Both levels are signed off at this commit.
Excerpts of the two reports::

  slice  setup/func/SS 0.022423 ns (at least 0), cg_override to u_storage.group[0].u_group_gate.u_icg/ENA
  slice  hold/func/FF 0.005158 ns (at least 0), op_data[60]$_SDFF_PN0_/QN to u_storage.entry[48].half[1].stored[6]$_DFF_P_/SI
  slice  slew/func/TT 46.603 ps (at most 60), u_checkpoint.thread[1].stage3_data[9]$_DFF_P_/CLK; 0 of 1780 pins over
  slice  drop/VDD 0.58771 % (at most 0.6), 4.11 mV at clock_array1 (17.226, 6.48)
  top    setup/func/SS 0.074911 ns (at least 0), u_tags.t1_index[13]$_DFF_P_/QN to g_slice[1].u_slice/rd_select[5]
  top    hold/func/FF 0.000284 ns (at least 0), u_passthrough.middle_data[105]$_DFF_P_/QN to u_read.op_valid[1]$_SDFF_PN0_/SI
  top    slew/func/SS 0 pins over; worst place2792/A 0.3189 ns (at most 0.32)
  top    port_skew/func/SS/clk 0.031297 ns (at most 0.0625), u_tags.t1_index[16]$_DFF_P_/CLK at 0.5109, mean 0.4796; 0 of 785 port registers over
  top    drop/VSS 1.603 % (at most 1.8), 11.2 mV at clkbuf_leaf_9_u_passthrough.north_clock (163.998, 214.92)
  top    routing: 0 of 13130 signal nets open, 0 violations, 0 shorts; drc: ran 258 rules, passed

The top's figure of 64.5 ps for setup (``setup_slack_ns``) is the worst of
its setup items, output budgets included; the register-to-register item
above reads 74.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item (limit)
     - slice run 16
     - top run 23
   * - setup, worst of both modes and all corners
     - +22.4 ps (SS)
     - +64.5 ps (SS)
   * - hold
     - +5.2 ps (FF)
     - +0.3 ps (FF, a scan hop into ``u_read.op_valid[1]``)
   * - slew (320 ps at SS)
     - met, worst 271.4 ps
     - met, worst 318.9 ps at ``place2792/A``
   * - clock slew (60 ps at TT)
     - 46.6 ps
     - 41.2 ps
   * - port skew (62.5 ps)
     - 29.7 ps (SS)
     - 31.3 ps (SS)
   * - IR drop
     - 0.588 % (0.735 % at 1.25 x peak)
     - 1.603 % (2.004 % at 1.25 x peak)
   * - power at the workload
     - 14.29 mW
     - 125.10 mW
   * - routing, DRC, LVS
     - no router marker, DRC and LVS clean
     - no router marker judged, DRC and LVS clean
   * - cell area
     - 3,544.8 um2
     - 1,586.1 um2
   * - wall clock
     - 38 min synthesis to views, 11 threads
     - 23 min synthesis to GDS and 2 min for the swaps, 10 threads

The project's own checks in the same run all passed: flat timing (func
setup +11.1 ps at SS, hold +0.3 ps at FF in func and +12.3 ps in shift), the
targets (IR 2.738 % of the 3 % budget, slice insertion 351 ps, balance
+4 ps, SLVT at the top 13.7 %, M7 share 4.85 %), scan, the reset check, the
gate check and the hand-off views' read-back.

The pictures in ``runs/`` (``moundel_rf_routed.png``,
``moundel_rf_placed.png``, ``rf_slice_routed.png``,
``rf_slice_routed_west.png``) were drawn by the flows of slice run 16 and
top runs 22 and 23 in this build; the placed picture of the slice's west
end is still slice run 15's.

6 Release runs
==============

``signoff run --release`` then ran at both levels on the same build, each
with an output folder of its own (``-j 5`` and ``-j 9`` side by side), and
compared the figures with ``runs/signoff.csv`` as the ``make signoff`` run
had recorded them::

  SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS moundel_rf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Checkpoint BIST on the final netlists, from sign-off's gate-level runs in
the ``make signoff`` run at ``5f5b974`` (netlists of slice run 16 and top run
23)::

  BENCH planted fault in array 2: slice 1, thread 0
  BENCH run bist seed 1: 8093 cycles, 0 mismatches, 0 failed checks
  BENCH PASS

and the project's scan and four-state checks on the same netlists::

  scan_shift: pass, 0 failed      (4 slice chains, 36 top chains)
  xprop: pass, 0 failed

7 Still open
============

- Hold at FF has 0.3 ps of slack at the top, after the 8 ps hold
  uncertainty, on one scan hop; the flow's extraction and sign-off's agree
  on it to 0.01 ps, and flat timing gives the same figure. It passes, with
  no margin beyond the uncertainty.
- The slowest pin at the top, ``place2792/A``, reads 318.9 ps against
  320 ps; its slew is set by its 138 um wire, and the swaps cannot lower it
  further.
- The top's ECO stage that rebuffers, repairs hold and routes again
  (``5_3_eco``) has still not finished a run (DRT-1231) and stays out of
  ``make signoff``. At the top, slew on the routed wires is repaired by
  the threshold swaps, which do not route, so no ECO that routes again has
  completed a run there.
- ``repair_design`` at global routing reported slew violations on the
  west column's broadcast nets and changed nothing (section 3); that was not
  analysed further.
- The swap stage and the top's ECO stage share the same eleven lines that
  extract the routed wires and read them back (``duplicates``); they were
  left as they are, since a change to the flow after the release would move
  the released design.
