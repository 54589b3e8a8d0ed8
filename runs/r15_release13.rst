===============================================
Release 1.3, ring capture and slice utilization
===============================================

Release 1.3 mends two faults found in release 1.2 after its sign-off (design
review record, rows F1 and F2) and lays out both levels again in one pass. The
ring's own handshakes after a reset captured status into the shift register
in the middle of a user's shift, and the slice's utilization target had been
moved to the figure that the fixed outline gives. The RTL of release 1.2,
ECO 1's patches included, is now in ``rtl/``, ``model/`` and ``tb/``, and
both levels are a new run of their own flows.

1 Ring status capture
=====================

In release 1.2 every handshake that the ring started set ``waiting``, and the
acknowledge's return then wrote the core's snapshot into bits 52:4. After a
core reset the ring starts a fresh handshake as soon as its synchronized copy
of the core's reset state rises, and after a ring reset it starts the
defaults' handshake at its first edge out of reset. Neither is visible at the
ports, so a user shifting a word in at that time lost it: the capture
replaced the bits already shifted in, and the shifts after it moved snapshot
bits down into bits 3:0.

The new bench run ``ring_word_resets`` shifts a word with bits 3:0 = 1000 in
across a two-cycle ``rst_n`` pulse after the fifth shift, and a word with
0110 in from ring cycle *m* + 2 after ring resets of 2 and 5 cycles, with
ring edges 0.4 and 1.0 ns after ``clk`` edges and in both phases of the
ring's request. It reads each word back through the ring and checks the
core's injection at a completion's error flag. On release 1.2's RTL it
failed as follows (the model had the same fault, so it compared equal):

::

    CHECK FAILED cycle 1669: core reset in the shift, request at 0, ring edges 0.40 ns after clk edges: ring read back 0000 in bits 3:0, 1000 was shifted in
    CHECK FAILED cycle 4254: word from ring cycle m + 2 after a 3-cycle ring reset: shifted out 0ade833fefe540, 0ade833fefe547 was shifted in
    CHECK FAILED cycle 5286: word from ring cycle m + 2 after a 2-cycle ring reset, request at 1, ring edges 0.40 ns after clk edges: ring read back 0000 in bits 3:0, 0110 was shifted in

The mend in ``rf_ring`` adds one register, ``queued_update``, set by an
update that meets an open handshake and cleared by a start or while the ring
sees the core in reset. A start sets ``waiting`` only when an update is
sampled at its edge or ``queued_update`` is set, so only a handshake that an
update started captures status. The model was mended the same way. An update
queued while the core is in reset goes with the fresh request and captures
nothing, as the interface's section 9.1 now says. ``bist_first`` had read the
first status after a core reset without an update, which the fresh handshake
no longer captures, so it polls there now.

With the mend, the bench passed 16 of 16 items on the RTL, lines and branches
were 100% covered, and the mutants 30 of 30 and 20 of 20 (sign-off's lock,
design, bench, mutants and coverage checks on ``b89fcaa``'s sources).

2 Slice utilization
===================

The requirements start partitions at 46% utilization. Since release 1.1's
write-data gating the slice's cells and arrays take 3,226.2 um2, 47.06% of
the fixed 302.292 x 22.68 um core, and a core at 46% is 309.258 um long, a
die of 7,181 um2 against the 7,020 um2 outline goal (slice run 17 grew so and
failed that goal). Release 1.1 had set the floorplan and targets checks to
47.06%. Both hold 46% again, and ``signoff/pending`` lists the miss at
47.06% under the project's own key ``floorplan:rf_slice:utilization``. Each
check prints a listed miss as ``miss`` only at the row's figure. On the
rebuilt slice run 19's floorplan the floorplan check gave:

::

    miss outline: utilization           47.06% of the core at the floorplan, cells and arrays, target 46.00%; listed in signoff/pending as floorplan:rf_slice:utilization
    check_floorplan: PASS, 0 failed, 1 listed miss

With the row at 47.10% it failed (``signoff/pending lists 47.10%``), and with
no row it failed against 46%. The first key tried, ``rf_slice:floorplan:
utilization``, stopped sign-off with ``SIGNOFF ERROR``, since sign-off takes a
key that starts with a configuration's name as its own and wants one of its
checks there.

3 Layout
========

The slice's inputs are release 1.1's: its netlist synthesized from the new
package came out byte for byte equal, and ``make rf_slice-handoff`` rebuilt
slice run 19 from an empty build folder in 39 minutes on eleven threads. Its
sign-off figures equal release 1.1's (setup +52.6 ps, hold +8.1 ps,
12.073 mW).

The top is a new run of its flow on the new RTL (7,845 cells after
synthesis, 7,594 in release 1.1). Top run 29 stopped twice in global routing.
After legalisation the first repair left two slew misses and hold at
+1.7 ps at FF, and the second round stopped:

::

    global route: 2 slew and capacitance misses, hold +1.7 ps at the fast corner after legalisation, round 1
    [ERROR EST-0104] inconsistent parasitics state

The estimator keeps a set of nets whose parasitics are stale, filled by
database callbacks that an estimate registers and a repair's end removes.
The broadcast drivers' sizing estimated the global routes and then swapped
masters, so their nets stayed in that set, which ``estimate_parasitics`` does
not empty, and the next repair refused to start. Opening the incremental
route after the repair, as the first repair does, did not help (second
attempt). The sizing now reads the slews on the parasitics that the first
repair left, with no estimate of its own, and the third attempt's second
round read 0 misses and +15.0 ps. That attempt reached GDS and passed every
sign-off check except slew:

::

    fail slew/func/SS: 1 pins over; worst place2535/A 0.3266 ns (at most 0.32)

``place2536`` drives ``place2535`` 176 um west along the middle channel, a
chain that ``repair_design`` left on the global routes with 204.0 ps at the
load, 80% of the limit. The routed wires read 335.6 ps, and the swap stage
took the driver to SLVT (326.6 ps) and had no faster flavour. This is the
weakness that release 1.1 left open (its slowest pin, ``place2401/A``, lay
on such a chain at 301.9 ps). Top run 30 sizes each repair buffer whose
farthest load lies over 120 um away like a broadcast driver, after the last
repair round: 28 buffers, 19 of them upsized (for example ``place2536`` BUFx5
to BUFx12f, 204.0 to 177.6 ps on the global routes). Its swap stage found no
pin over the limit.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - figure
     - top run 28 (release 1.1)
     - top run 29
     - top run 30
   * - setup at SS
     - +69.7 ps
     - +66.6 ps
     - +66.6 ps
   * - hold at FF
     - +11.7 ps
     - +12.5 ps
     - +12.4 ps
   * - power at the workload
     - 107.65 mW
     - 108.11 mW
     - 108.12 mW
   * - slowest pin at SS
     - 301.9 ps
     - 326.6 ps
     - 303.5 ps
   * - sign-off
     - PASS
     - FAIL, slew only
     - PASS (29 passed)

4 Sign-off
==========

``make signoff`` at ``7cb70af``, with ``SIGNOFF_RECORD=1``, passed all 8
steps in 45 minutes, the slice and the top's stages up to its clock tree
repair reused from the same build folder:

::

    pass  build_rf_slice  (3 s)
    pass  build_moundel_rf  (1057 s)
    pass  signoff_rf_slice  (708 s)
    pass  handoff  (255 s)
    pass  signoff_moundel_rf  (1077 s)
    pass  checks_netlists  (397 s)
    pass  checks_flat_timing  (276 s)
    pass  checks_targets  (28 s)
    SIGNOFF PASS rf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moundel_rf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the top's sign-off run and the project's checks:

::

    slack setup/func/SS | 0.070146 ns, g_slice[7].u_slice/ck_error[0] to u_sequencer.corrected_count[6]
    slack hold/func/FF | 0.012443 ns, u_passthrough.middle_data[77] to u_passthrough.middle_data[58]/SI
    electrical slew/func/SS | 0 pins over; worst place2453/A 0.3035 ns (at most 0.32)
    ir drop/VSS | 1.4503 % (at most 1.8), 10.2 mV at hold3347 (164.511, 214.92)
    equiv registers | 1461 of 1461 registers' next states proved equal to the synthesised netlist
    pass flat func FF: hold                       worst +9.3 ps, total 0.0 ps, 0 failing endpoints, 8 partitions
    pass moundel_rf: clock balance with slices    ... difference +16 ps, limit 62.5 ps
    pass both levels: IR drop at 1.25 x peak      2.535% of 3.0% from 2 of 2 levels
    miss rf_slice: utilization at floorplan       47.06% of the core, target 46.00% (build/rf_slice/2_6_pins.odb); listed in signoff/pending as floorplan:rf_slice:utilization

``signoff run --release`` on the same build, each with its own ``--out`` and
four jobs, with the lock and the renewed record in force:

::

    SIGNOFF PASS rf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS moundel_rf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``.ci/run`` with an empty ``HOME`` on a clean clone of ``7cb70af``) ended
``ci: 9 passed, 0 failed`` in 11 minutes, its floorplan check with the
listed miss and its bad cases failing at 52.34% and 2.68%.

5 Verdict of a listed miss
==========================

After release 1.3, the two checks' last line says OPEN while a listed miss
stands (exit status 0, as sign-off's SIGNOFF OPEN), and the row's key has no
colon (commit ``f0b9265``). On the same build (slice run 19, top run 30):

::

    miss outline: utilization           47.06% of the core at the floorplan, cells and arrays, target 46.00%; listed in signoff/pending as rf_slice_utilization
    check_floorplan: OPEN, 0 failed, 1 listed miss
    miss rf_slice: utilization at floorplan       47.06% of the core, target 46.00% (build/rf_slice/2_6_pins.odb); listed in signoff/pending as rf_slice_utilization
    targets: OPEN, 0 failed, 1 listed miss

With the row at 47.10% both ended FAIL, 1 failed (``signoff/pending lists
47.10% for rf_slice_utilization``), and with no row both failed against 46%.
``signoff run --only lock`` and ``--only structure`` on rf_slice read the new
row without ``SIGNOFF ERROR``. No whole sign-off run was made at this commit.

6 Not run, and open
===================

- No clean checkout of ``7cb70af`` was built from an empty build folder in
  one command; the slice and the top's early stages were reused as above.
- The slice's utilization misses 46% (47.06%), listed in ``signoff/pending``.
- The listed-miss rule was seen failing by hand (a row at 47.10%, and no
  row), and CI's bad floorplan case fails at its own figure; no case in
  ``tests/cases`` holds a row whose item passes.
- Release 1.1's review rows C12, C19 and C20 stay open, and the slice's
  checkpoint path still needs its ECO stage on the routed wires.
