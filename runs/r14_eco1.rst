=================================
ECO 1, BIST first-fail capture
=================================

Release 1.1's checkpoint BIST tells only which of the sixteen arrays failed.
ECO 1 adds a capture of the first failing compare of a run (valid, array and
operation index) to the ring's status, in bits 52:37 of a ring that grows
from 37 to 53 bits (interface, section 10.1; specification, sections 2.7
and 12). It is made as a functional ECO on release 1.1's routed top
database: the slices, every port, the frozen RTL, testbench, model,
constraints and both levels' flow scripts stay as release 1.1 has them, and
``make`` still rebuilds release 1.1's databases.

1 Plan and review
=================

The function and the plan (specification, section 12) were written before
the RTL patch and reviewed by working concrete cases through them. The
review found six faults (rows E1 to E6 of the design review record): the
integration notes' 37-bit ring, the capture missing from the mask of the
snapshot that raises ``bist_run``, fill and scan hops in the physical plan,
overloaded clock leaves, the routers' M7 setting, and the operation map's
place. Each was fixed in the documents before the patch, and the flow's
trials below added the leaf buffers of the cones' inputs, the chain choice,
the hold cell on the scan hops and the clock rules during routing.

2 What the ECO changes
======================

The files that the ECO adds beside the frozen design are the patches in
``eco/``, ``designs/moundel_rf_eco1.json``, ``flow/moundel_rf_eco1/``
(make rules, ``cones.py``, ``eco.tcl``, ``eco_route.tcl``, ``image.tcl``),
``signoff/moundel_rf_eco1.toml`` with the settings it shares with the top's
configuration (``signoff/moundel_rf_common.toml``, split out of
``signoff/moundel_rf.toml`` with no change of content), the project's checks
with ``CHECKS_TOP``, and the ECO's steps in ``scripts/signoff.sh`` and
``scripts/ci.sh``. ``git diff c18b40b -- rtl tb model constraints
flow/moundel_rf flow/rf_slice flow/common`` is empty.

The patches' sizes, in lines added and removed, are given in the following
table.

=================  =====  =======  ==================================================
patch              added  removed  files
=================  =====  =======  ==================================================
``rtl.patch``      139    17       moundel_pkg, moundel_rf, rf_bist_capture (new),
                                   rf_ring_control
``model.patch``    195    60       moundel_rf_model
``bench.patch``    493    72       moundel_rf_tb, tb_fault_pkg, fakeram7_64x28
=================  =====  =======  ==================================================

The bench patch removes and weakens no check. The lines of existing tests
that it changes are these:

- the watchdog compares with a variable that every existing run leaves at
  40,000 cycles and only ``bist_first`` raises;
- every status word, shift loop and control word is sized from
  ``RING_BITS`` (53) instead of 37 bits, in ``ring_shift_word``,
  ``check_counts``, ``ring_write``, ``ring_read``, ``ring_poll``,
  ``poll_status``, ``read_status``, ``test_random``,
  ``recovery_meets_bist``, ``test_recovery``, ``bist_run_and_wait``,
  ``test_bist``, ``set_request_phase``, ``reset_during_bist``,
  ``reset_with_update``, ``ring_reset_in_handshake``, ``test_reset_ring``
  and ``test_ring`` (whose random read-back pattern now spans 53 bits);
- the three polls right after a BIST start, and the clean-run checks of
  ``reset_during_bist``, also require bits 52:37 to read zero;
- ``test_bist`` gives the model the found array's number, so that the model
  predicts the fail bits and the capture (operation 138 for its stuck bits
  in row 37), and its clean runs require a zero capture;
- ``bist_first`` joins the list of runs.

The new run ``bist_first`` covers a clean run, stuck bits found at
64 + 2\ *r* and 192 + 2\ *r*, faults armed in the descending elements, the
last read element and the checkerboard alone (operations up to 1,279),
several arrays at one compare, both orders of failing arrays, polls at the
capture edge and one edge before, a run after a failing run, aborts one
edge before, at and after the first failing compare, a core reset with and
without ``bist_run``, and a ring reset in mid-run. Its captures set every bit
of ``bist_first_array`` and ``bist_first_operation`` both ways.

The resynthesized patched RTL (the top's own synthesis rule and settings)
holds 78 registers that release 1.1's netlist lacks (16 copies of
``bist_fail``, 3 delay stages, an 11-bit count and the 16-bit capture in
``u_bist_capture``, 16 snapshot bits in ``u_ring_control`` and ring bits 52
to 37 in ``u_ring``) and one changed register, ``u_ring.shift_register[36]``,
which takes bit 37 where it took ``ring_in``. ``cones.py`` copies their cones:
298 gates and 112 leaves (register outputs, ports and slice pins). The first
synthesis of the patch recoded the capture's array field as a 16-state
machine (16 registers, 4 of them unnamed); the lowest risen bit is now
encoded from a one-hot mask, which synthesis keeps as four registers.

3 Runs of the ECO stage
=======================

Every run started from release 1.1's ``build/moundel_rf/final.odb`` (top run
28) with the same resynthesized netlist, on eight threads. The ECO's own
runs are numbered E1 to E12 in *Moundel-RF runs*. What each stopped on, and
the fix that followed, is given below in order.

- E1: the database keeps the brackets of instance names escaped::

    Error: eco.tcl, 96 eco1: no register u_ring_control.snapshot[32]$_DFFE_PP_ in the database

  ``cones.py`` writes names as the database keeps them.
- E2: the dead-gate sweep ran before the new loads moved onto the leaf
  signals' trees and removed ``ring_in``'s input buffer (``input448``),
  which the new cone of ring bit 52 reads. The sweep now runs last.
- E3: the global router's incremental pin access crashed after an explicit
  ``pin_access`` at the start (``Signal 11 received`` in
  ``drt::FlexGCWorker::Impl::initDesign``), and repair ran with no wire
  RC (EST-0018). The explicit pin access was taken out and the RC set.
- E4 and E5: ``repair_design`` put 17, then 15, buffers on long nets whose
  buffers found no free site outside the window (DPL-0036). The nets were
  the root of ``scan_en`` (the new flops' 78 scan enables), a scan hop to
  chain 32's nearest flop 171 um away in the middle channel
  (``u_passthrough.middle_data[55]``), and a broadcast net to the slices
  that a new load had joined. The chains that pass more than 25 um from the
  new flops take none, and a broadcast is no longer taken as a copy of a
  leaf signal.
- E6 and E7: repair grew a start buffer of ``scan_en`` until it overlapped
  its neighbour (DPL-0033, ``place2761``), and once start cells were held
  it stopped on RSZ-3006 (a buffer before dont-touch loads). Every leaf
  signal's new loads now hang on a BUFx4f of their own, so no start net
  takes more than one pin, and repair works on new nets only.
- E8 and E9: the detailed router read 1,950 and 2,105 markers after its
  first pass and stopped in its third on the error that ended the top's
  rerouting ECO in release 1.0::

    [ERROR DRT-1231] Pin u_passthrough.out_data\[133\]$_DFF_P_/D does not have access point

  Its report held 806 of 850 markers inside the window and 27 outside, on
  the start clock nets' own wires under their double-spacing rule
  (``clknet_0_clock_east`` against VSS on M2, for one), which the
  technology rules pass. In E9 the start nets that only gain a pin kept
  their wires. A first pass with the clock nets' rule set aside read 4
  markers outside the window, and with all fill taken out 27, so the rule
  is set aside while the router works and put back after.
- E10: routed to no marker in ten passes (710, 331, 143, 113, 41, 4, 3, 3
  and 0 markers). Sign-off on it found five combinational loops: a cone's own
  buffer had been taken as a copy of its leaf signal, so the leaf buffer fed
  it and it fed the leaf buffer, and 79 registers differed from the
  resynthesized netlist. Hold at FF read -2.5 ps on the scan hop into the
  first new flop of chains 33 and 34, whose leaves run 50 ps later than the
  start flops beside them. Only start cells are now copies, and each hop
  into a group passes an HB2xp67 hold cell.
- E11: the router ended its ten passes with 7 markers, all within 1 um of
  (14.8, 152) um, where the new cells stood packed around the capture's
  centre. Each new cell now keeps a free site on either side.
- E12: routed to no marker in nine passes (2,156 after the first, then
  891, 792, 235, 104, 36, 12, 12 and 0). The stage's own extraction read
  setup +68.8 ps at SS and hold +9.4 ps at FF.

4 Sign-off
==========

``signoff run signoff/moundel_rf_eco1.toml -j 8 --record`` on run E12
ended::

  PASS  frozen       6 of 6 items passed, 68 s
          note: placement: frozen.except allows 4 changes
  PASS  equiv        6 of 6 items passed, 48 s
  PASS  slack        30 of 30 items passed, 50 s
  PASS  gatesim      22 of 22 items passed, 270 s
  PASS  mutants      2 of 2 items passed, 946 s
  PASS  drc          3 of 3 items passed, 1328 s
  SIGNOFF PASS moundel_rf_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-off run on E10 had failed gatesim, equiv, rtl, structure,
constrained (the five loops), slack (hold -2.5 ps at FF on the two scan
hops) and frozen (the four removed gates, now listed with their reason).
Its bench, coverage and mutant checks on the patched RTL passed, as they do
on E12. The figures before and after the ECO are given in the following
table, release 1.1's from its sign-off run of top run 28.

============================  ==================  ==================
figure                        release 1.1 (28)    ECO 1 (E12)
============================  ==================  ==================
setup at SS                   +69.7 ps            +68.8 ps
hold at FF                    +11.7 ps            +9.4 ps
power at the workload (TT)    107.65 mW           107.75 mW
static IR drop                1.467%              1.467%
slowest pin (SS)              301.9 ps            301.9 ps
top's own cell area           \-                  1,661.5 um2
cells added, removed          \-                  419, 4
cells resized, moved          \-                  0, 0
nets rerouted                 \-                  782
scan chains 33, 34, 35        442, 442, 54        474, 472, 70
============================  ==================  ==================

The project's own checks on the ECO'd top (``make checks-eco1-netlists``)
passed: the scan flush through all 36 chains, the four-state reset check on
the patched RTL and both netlists (the check's copy of the fault package
now drops every default pattern that Icarus rejects, all of them fault
settings that it never arms), and the gate activity check with its two
forced faults.

Flat timing across the levels on the ECO's sign-off run (``make
checks-eco1-flat-timing``) gave::

  pass flat func SS: setup                      worst +48.1 ps, total 0.0 ps, 0 failing endpoints, 8 partitions
  pass flat func FF: hold                       worst +9.3 ps, total 0.0 ps, 0 failing endpoints, 8 partitions
  flat_timing: pass, 0 failed

against +47.5 ps and +4.8 ps on release 1.1.

5 Targets and release checks
============================

``make moundel_rf_eco1-handoff`` built the ECO'd top's hand-off views into
``build/handoff_eco1/`` and read them back (``handoff: pass, 0 failed``).

The targets check on the ECO'd top (``make checks-eco1-targets``, commit
``5c5a797``, on run E12 and its sign-off run) reads the ECO's own database
and its sign-off extraction::

  pass moundel_rf_eco1: SLVT share              1739 of 12218 placed cells, 14.2%, limit 35% (build/moundel_rf_eco1/final.odb)
  pass moundel_rf_eco1: channels between partitions 8 partitions, 7 channels of 1.164, 10.188 um, limit 12 um
  pass moundel_rf_eco1: aspect ratio            332.316 x 219.240 um, 1.516:1, target about 1.5:1 (within 5%)
  pass moundel_rf_eco1: M7 tracks under the grid 252 of 5192 tracks, 4.85%, 26 straps, planned 4.9%
  pass moundel_rf_eco1: clock balance with slices slice flops at 552 ps (pins 192 to 209 ps plus 353), top's 1390 flops at 547 ps (skew 49 ps), difference +5 ps, limit 62.5 ps (build/moundel_rf_eco1/final.odb, build/signoff/moundel_rf_eco1/parasitics/SS.spef, SS)
  pass moundel_rf_eco1: IR drop at 1.25 x peak  1.834% (1.4672857142857145% at the workload), share 2.25% (build/signoff/moundel_rf_eco1)
  pass both levels: IR drop at 1.25 x peak      2.556% of 3.0% from 2 of 2 levels
  targets: pass, 0 failed

Release 1.1's top reads 1,630 SLVT cells of 11,803 (13.8%) and a clock
balance of +6 ps in the same check (``make checks-targets``, same commit);
the ECO's 415 more cells hold 109 SLVT cells. Before commit ``5c5a797`` the clock balance of an ECO'd top read the
parasitics of release 1.1's sign-off run (the block keeps the top's name),
found them older than the ECO's database and fell back to a placement
estimate (+3 ps); it now reads the run named by ``CHECKS_TOP``.

``signoff run --release -j 4`` ran in the project's folder on this
machine's build folder at commit ``5c5a797`` (slice run 19, top run 28, ECO
run E12), each with its own ``--out``, one after the other::

  SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS moundel_rf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS moundel_rf_eco1: 31 passed; not applicable: antenna, rebuilt, faults

in 13, 43 and 42 minutes. The ECO's run passed ``record`` (23 of 23 items
within 2% of ``runs/signoff.csv``) with setup +68.8 ps, hold +9.4 ps and
107.75 mW, as run E12's own sign-off.

The new flops' clock leaves run about 50 ps later than the start flops
beside them at FF; the leaf is chosen by distance, not by arrival, and the
two scan hops carry hold cells for it. This stays open in release 1.2.

6 The slice's checkpoint path on the routed wires
=================================================

Release 1.1's slice flow reads setup at -68.8 ps at SS at
``u_checkpoint.thread[0].stage3_data[0]`` on the routed wires, before its
ECO stage resizes 28 cells. The base stays frozen in release 1.2, but the
cause was read on slice run 19's databases in this machine's build folder
with the scripts in ``scripts/analysis/slice_path`` (each set up as the
flow's own stage, the routed wires with the ECO stage's extraction
``5_3_eco_1.spef``). The path starts at
``u_checkpoint.thread[0].stage2_index[3]`` at both stages::

  5_1_global_route   +23.1 ps   slack (MET)        global route estimate
  5_2_detail_route   -68.8 ps   slack (VIOLATED)   RCX of the routed wires
  final              +52.6 ps   slack (MET)        from stage2_index[6], after the ECO stage

Of the 91.9 ps, 85.8 ps is in the data path, 5.1 ps is clock skew and
1.2 ps is setup time. The detailed routes follow the guides to within about
5% in length and layer, so the loss is no detour. It lies in six nets of 56
to 79 um driven by x1 to x3 cells, which gain 17 to 46% of capacitance
(mostly coupling, counted as grounded) and up to 40% of resistance. The
resistance comes from jogs: each M5 strap pair lands a via stack on the
rails, whose M4 pad blocks the signal's M4 track every 5.4 um, so the
router drops to M3 and back up (26 V3 cuts on ``_14137_``, 920 ohm of its
2,122). The global route estimate counts neither. The first five stages
lose 63.9 ps, as the extra load slows drivers whose slews are already 175
to 210 ps.

=============  ===================  ==================  ==================  ===========
net            driver               routed length       C estimate to RCX   jog resistance
=============  ===================  ==================  ==================  ===========
``_00128_``    SDFHx1 QN            64 um (M3, M4)      11.4 to 13.5 fF     949 ohm
``_14136_``    NOR2x1               60 um (M3, M4)      10.6 to 11.9 fF     958 ohm
``_14137_``    NAND2x1              58 um (M3, M4)      10.3 to 12.1 fF     920 ohm
``net4314``    BUFx3                70 um (M4, M6)      12.6 to 16.6 fF     557 ohm
``net5898``    BUFx6f               56 um (M6)          10.0 to 14.6 fF     304 ohm
``net8044``    BUFx12               79 um (M2 to M4)    14.2 to 17.8 fF     1,064 ohm
=============  ===================  ==================  ==================  ===========

The ECO stage upsized the path's first three drivers (SDFHx1 to SDFHx2,
NOR2x1 and NAND2x1 to x2) and left the wires, so the old path meets at
+77.7 ps on the final database. The later nets keep their jogs. No run
separated the share of the jogs from that of the coupling in picoseconds,
and whether a wider strap pitch or a free M4 track over the rails would
remove the jogs is untried, since the slice's flow is frozen in this
release.

7 Release 1.2 from an empty build folder
========================================

A clean checkout of commit ``5c5a797``, beside the lock and with an empty
build folder, ran ``make signoff`` with ``SIGNOFF_RECORD=1``,
``SIGNOFF_JOBS=8`` and ``SIGNOFF_SIDE_JOBS=4``. Its 14 steps passed in 180
minutes, and the step times are given in the following table.

=========================  =======  =========================  =======
step                       seconds  step                       seconds
=========================  =======  =========================  =======
build_rf_slice             3213     checks_targets             37
build_moundel_rf           1781     build_moundel_rf_eco1      1563
signoff_rf_slice           990      handoff_moundel_rf_eco1    630
handoff                    326      signoff_moundel_rf_eco1    1332
signoff_moundel_rf         1195     checks_eco1_netlists       366
checks_netlists            577      checks_eco1_flat_timing    348
checks_flat_timing         348      checks_eco1_targets        42
=========================  =======  =========================  =======

The run ended::

  SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS moundel_rf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS moundel_rf_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
  signoff: 14 passed, 0 failed

Every figure of the three runs equalled those of the runs in the project's
own build folder (slice run 19, top run 28, ECO run E12), and the recorded
``runs/signoff.csv`` equalled the committed one. The ECO'd top read setup
+68.754 ps, hold +9.38 ps, 107.75 mW, 419 cells added, 4 removed, 0 resized,
0 moved and 782 nets rerouted; its flat timing, targets, scan, reset and
gate checks gave the figures of sections 4 and 5. ``signoff run --release``
then ran on the same build, each configuration with its own ``--out``::

  SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS moundel_rf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS moundel_rf_eco1: 31 passed; not applicable: antenna, rebuilt, faults

in 12, 41 and 31 minutes, with the lock and the record (22, 23 and 23
figures within 2% of ``runs/signoff.csv``) in force.
