==============================
Moundel-RF integration notes
==============================

1 Design
========

Moundel-RF is the register-pair and quad operand file of one core, on ASAP7 at
800 MHz. It holds 80 entries of an even and an odd 64-bit half, reads four pairs
and writes three pairs every cycle, answers eight pair-ready lookups, keeps an
SEC-DED checkpoint of each SMT thread, and passes the 257-bit load-return bus
from north to south. The top level ``moundel_rf`` contains eight copies of the
hardened partition ``rf_slice``, and both levels are delivered.

The die is 332.316 x 219.24 um as the top's floorplan places it, with its long
edge north. Control enters at the west edge, results and operands at the east
edge, and the load-return bus at the north and south edges. The derivation of
the outline and the pin positions are given in *Moundel-RF specification*,
section 6. The ports and everything seen at them are given in *Moundel-RF
interface and port timing*.

2 Delivered views
=================

``make handoff`` collects the views of each level into
``build/handoff/rf_slice`` and ``build/handoff/moundel_rf``, after bringing both
flows up to date, and ``make checks-handoff`` reads them back. Every view is
built by make from a clean checkout with the installed tools, and none is
committed. The views of each level are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - view
     - level
     - content
   * - GDS
     - both
     - routed layout with the kit's cells, each array as an empty cell
   * - LEF
     - ``rf_slice``
     - abstract with signal pins on M4 and M6 at the west and east edges,
       supply pins on M6, and M1 to M6 blocked over the whole outline
   * - LEF
     - ``moundel_rf``
     - abstract with every layer that the top uses blocked over its outline,
       and its supply pins at the ends of the M9 straps on the die's edges
   * - Liberty
     - both
     - one view per corner, each written in a session of its own: SS
       (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - netlist
     - both
     - final Verilog netlist, with scan flops and stitched chains
   * - SPEF
     - both
     - parasitics of the routed layout under each corner's name, one
       extraction, since the kit has one set of extraction rules
   * - SDC
     - both
     - one per mode (``func`` and ``shift``), by clock and interface

Both levels' Liberty views are written without the input driving cell, which
would otherwise be counted into every arc. The top's clock tree paths are
written by the view's own script and not by ``write_timing_model``, which
gave the top's ``clk`` a maximum without the slices' own trees. Each is the
earliest or latest register of the block in a flat session of that corner,
with both levels' netlists and parasitics. Up to release 1.0 a register
inside a slice counted as the arrival at the slice's clock pin on the
slice's view plus that view's own clock tree path; with one clock buffer
for a pair of slices (top run 25) that put the slices' whole pin
capacitance at the pin and read 5.6 to 8.5 ps over the flat arrivals at SS
(*Moundel-RF design review record*, row C19).

The read-back was last run by ``make signoff`` at commit ``7cb70af`` on
slice run 19 and top run 30 (*Release 1.3, ring capture and slice
utilization*, in the run records), where it passed. At SS the top's view
gives ``clk`` a rising latency of 372.6 to 495.9 ps, as flat timing does. The SDC files source the
sign-off command's ``sdc.tcl`` for the mean clock arrival at the registers,
which chip integration needs as well.

3 Supply
========

The block has one supply pair, VDD and VSS, at 0.7 V nominal. It is fed only
from package bumps on a 50 um checkerboard over the whole outline, at
x = 25 + 50\ *i* and y = 25 + 50\ *j* um from the die's lower-left corner, VDD
where *i* + *j* is even. On this outline that gives 28 bump sites, 14 for each
rail (*i* = 0 to 6, *j* = 0 to 3).

The upper grid is given in the following table. M8 and M9 run out to the die
edges, past the last bump row and column, so a neighbouring block or the
package ring can join them there.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - layer
     - direction
     - straps
   * - M9
     - vertical
     - VDD and VSS pairs of 2 um per rail at 25 um pitch, joined to every bump
   * - M8
     - horizontal
     - VDD and VSS pairs of 2 um per rail, two over each slice and one over
       the middle channel and each strip
   * - M7
     - vertical
     - pairs of 0.544 um per rail at x = 31 + 50\ *i*, two pairs in the west
       column and one in the east strip, internal to the block

The static drop inside the block is limited to 3% per rail at 1.25 times the
peak workload's power, shared as 0.75% for the slice and 2.25% for the top.
The drop in the package and the bumps is outside that limit. Sign-off of
release 1.3 measured 108.12 mW at TT for the peak workload, about 154 mA per
rail at 0.7 V, and a static drop of 1.450% for the top and 0.577% for the slice
at that power, or 1.813% and 0.722% at 1.25 times it, 2.535% in all (the
sign-off runs of ``make signoff`` at commit ``7cb70af``).

4 Clocks
========

The block has two clocks, both entering at the west edge. ``clk`` runs at
1250 ps (800 MHz) in the functional mode and 10 ns in the shift mode, and its
pin lies at the middle row, beside the middle channel. ``ring_clk`` runs at
10 ns (100 MHz) in both modes, is asynchronous to ``clk``, and its pin lies
with the other ring pins in the north part of the west edge. No phase relation
between the two clocks is needed.

The block's budgets hold 38 ps of setup and 8 ps of hold uncertainty on each
clock. The top's tree drives the slices' clock pins and balances them with the
top's own registers, and each slice's spine has a target insertion delay of
about 350 ps (*Moundel-RF specification*, section 4), and 353 ps on average
at SS as built. At sign-off of release 1.3 the registers lie 372.6 to 495.9 ps
behind the ``clk`` pin at SS, rising, as the top's view gives them (section
2), and the slices' registers lie 16 ps after the top's on average. Every clock gate inside is an integrated clock gate whose test
enable is ``scan_en``, so no clock gating is needed outside.

5 Resets
========

Both resets are active low and asynchronous at the pin. Each passes through a
two-flop synchronizer on its own clock and then resets its domain
synchronously, so the clock must run while its reset is asserted. The sequence
at power-up is as follows.

#. Assert ``rst_n`` and ``ring_rst_n`` and start both clocks.
#. Hold ``rst_n`` low for at least 24 ``clk`` cycles and ``ring_rst_n`` low
   for at least three ``ring_clk`` cycles.
#. Release the resets in either order.

When ``rst_n`` rises in cycle *m*, requests presented in cycle *m* + 2 or later
are accepted, and earlier ones are ignored. When ``ring_rst_n`` rises in ring
cycle *m*, shifts and updates from ring cycle *m* + 2 on are taken. The core's
controls are all zero until the ring's first handshake, which the ring starts
on its own after each reset. The handshakes that the ring starts on its own
capture no status, so they never disturb a shift. After power-up every half of the file and every
checkpoint row is unknown until it is written, and every ready bit is clear.

Either reset can be applied alone in mid-traffic, and the other domain goes on.
A core reset of any length is followed by exactly one load of the ring's
controls, since the core reports its reset to the ring for 31 cycles after it
ends. What completes and what
is lost in each reset is given in *Moundel-RF interface and port timing*,
section 9.

6 Port timing
=============

Every budget counts from the mean clock arrival at the block's port
registers, every input is assumed driven by ``BUFx2_ASAP7_75t_R``, and every
output drives 5 fF. An input's delay is its latest arrival after the clock
edge, and an output's delay is the time that the receiver needs before the
next edge. Every minimum delay is 0 ps, so an input may change as early as the
clock edge. The budgets of the functional mode are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - ports
     - edge
     - direction
     - external delay
   * - ``rd_*``, ``lk_*``, ``al_*``, ``cp_*``
     - west
     - in
     - 625 ps
   * - ``pr_*``
     - west
     - out
     - 560 ps
   * - ``rs_*``
     - east
     - in
     - 680 ps
   * - ``op_*``
     - east
     - out
     - 500 ps
   * - ``pt_in_*``
     - north
     - in
     - 500 ps
   * - ``pt_out_*``
     - south
     - out
     - 500 ps
   * - ``ring_shift``, ``ring_update``, ``ring_in``, ``ring_out``
     - west
     - both
     - 45% of the ring period (4500 ps), on ``ring_clk``

In the shift mode every port has 40% of the 10 ns period (4000 ps).
``scan_en`` is held low in the functional mode, where ``scan_in`` has an input
delay of 500 ps on ``clk`` and ``scan_out`` is bounded to 750 ps inside the
block. ``rst_n`` and
``ring_rst_n`` are asynchronous, and the paths from them are bounded to one
period of the receiving clock, with no hold check.

The read latency is four cycles, the wakeup answer two, and the load-return bus
three (interface, sections 3, 5 and 7).

Inside the block, each slice's inputs have a transition budget of 250 ps on
data and control pins and 100 ps at the clock pin, at every corner
(*Moundel-RF specification*, section 8.2). The slice's Liberty views carry
these figures as ``max_transition`` on every input pin, so that a user who
places the slice elsewhere, or reads the top flat, holds the pins to them.
The slice's own sign-off run times its inputs behind ``BUFx2_ASAP7_75t_L``,
since sign-off needs a driving cell, and ``make checks-slice-inputs`` times
the slice's final netlist at the budget.

7 Control ring
==============

The ring is a 53-bit shift register on ``ring_clk``, with the controls in bits
3:0 and the status in bits 52:4 (interface, section 8.1). A shift moves the
register one place toward bit 0, takes ``ring_in`` into bit 52 and shows bit 0
on ``ring_out``, so a word is shifted in with its bit 0 first and read out in
the same order. Release 1.1 has a 37-bit ring with the same fields in bits
36:0, and ECO 1 (release 1.2) adds the BIST first-fail capture in bits 52:37.
A driver written for 37 bits loads the wrong controls into the 53-bit ring,
since bits 3:0 then take bits 40:37 of the last status.

7.1 Writing controls and reading status
---------------------------------------

A control word is written and the status read back as follows.

#. Shift 53 bits in with ``ring_shift`` high, the controls in bits 3:0.
#. Hold ``ring_update`` high for one ring cycle, *u*. The ring loads its
   controls at edge *U* = *u* + 1, and the core takes them a few ``clk``
   cycles later.
#. Wait until ring cycle *U* + 4, by which the status has been captured into
   bits 52:4.
#. Shift 53 bits out, and shift the next word in at the same time.

An update captures the status unless the ring sees the core in reset before
its acknowledge returns (interface, section 9.1), and bits 52:4 then keep
what was shifted in. A poll is an update whose bits 3:0 repeat the current
controls. The handshakes that the ring starts on its own after a reset
capture none, so after either reset the status is read with a
poll. A poll takes 58 ring cycles (0.58 us) when each
readout also shifts in the next word. An update in ring cycle *U* or *U* + 1,
while the previous handshake is still pending, is held and loaded by a second
handshake whose status is captured at *U* + 6, so the readout must then wait
until ring cycle *U* + 7.

7.2 BIST
--------

BIST of the 16 checkpoint arrays is started and polled as follows.

#. Write the controls with ``bist_run`` (bit 0) set. That update clears
   ``bist_done`` in the ring, and its status shows ``bist_done``,
   ``bist_fail`` and the first-fail capture as zero.
#. Poll with updates that keep bit 0 set. An update with bit 0 clear aborts the
   run.
#. When ``bist_done`` (bit 4) reads 1, read ``bist_fail`` (bits 20:5). Bit
   2\ *k* + *h* of the field belongs to slice *k*, thread *h*. When
   ``bist_first_valid`` (bit 37) is 1, bits 41:38 give the array of the first
   failing compare and bits 52:42 the operation, from which the background,
   March element and row follow (interface, section 10.1).
#. Write the controls with ``bist_run`` clear.

The run ends 1,285 ``clk`` cycles after the core loads ``bist_run``, about
1.6 us at 800 MHz, or about three polls. While ``bist_run`` is high, completions
and recovery requests are ignored, and the other ports work as usual. After any
run, every checkpoint row is unknown until it is written again.

7.3 Other controls
------------------

``cg_override`` (bit 1) opens the group and pipeline clock gates for debug and
changes no output. In ``ecc_inject`` (bits 3:2), bit 2 flips bit 0 and bit 3
flips bit 1 of the even half's code on every completion write, which tests the
error path of a recovery and the counts in bits 36:21. Only a ring reset clears
the ring's controls. After a core reset the ring loads its controls into the
core again on its own (section 5).

8 Scan
======

The block has 36 scan chains, with ``scan_in[35:0]`` and ``scan_out[35:0]``
and ``scan_en`` in the south part of the west edge. Chain 4\ *k* + *j*
(*j* = 0 to 3) runs through slice *k*, chains 32 to 34 hold the top's flops on
``clk``, and chain 35 the ring's flops on ``ring_clk``. Each chain holds flops
of one clock, so each shifts on its own clock, at 10 ns in the shift mode.
With ``scan_en`` high every flop is in a chain and every clock gate is open.
No functional behaviour is given while ``scan_en`` is high, and it must be low
in the functional mode.

The scan flops have an inverting output, so every flop inverts the bit it
passes on, and a chain of even length returns its input uninverted. The slice
chains hold about 445 flops each. The chains are stitched in the layout flow,
so they exist in the final netlist only. ``make checks-scan`` flushes every
chain of both final netlists and gives their lengths.

9 Known limits of the views
===========================

The delivered views have the following limits.

- ``fakeram7_64x28`` has a single Liberty view, typical at 0.7 V and 25 C,
  with constant timing tables. The array paths are timed with that view at
  every corner, with a derate of 10% in place of 5%, and each array's power is
  its Liberty figure (about 2.28 mW at the workload). Every timing, power and IR figure that involves the arrays
  is therefore an estimate.
- The top is timed with the slice's Liberty as a black box. Flat timing across
  the two levels is the project's own check (``make checks-flat-timing``).
- In the shift mode every clock gate has ``SE`` held at 1. OpenSTA then
  passes no rising edge through the gate, so the registers behind the held
  gates launch nothing in ``sta`` and their paths are left untimed, 1,851
  endpoints in the slice and 1,280 in the top (slice run 19, top run 30,
  ``make signoff`` at commit ``7cb70af``; the same counts in releases 1.0
  and 1.1).
  Sign-off times them, and the functional mode times the same endpoints.
  The read-back counts them apart and fails on any other unconstrained
  endpoint.
- The slice's Liberty views take its clock tree paths at a fixed slew on
  its clock pin, the worst that top run 25's extracted wires gave (69 ps at
  SS, 56 ps at TT, 50 ps at FF). A top that drives the slices' clock pins
  with a slower edge gets clock tree paths that are short by the
  difference (about 0.1 ps for each ps of slew at SS).
- On the slice's views, the driver of a slice's clock pin sees the pin's
  whole capacitance (22.8 fF) at the pin, while most of it lies behind the
  slice's clock wire. The top's BUFx16f for a pair of slices then read
  8.2 ps slower at SS than with the slices' netlists and parasitics (top
  run 25), so paths into a slice read their capture clock that much late:
  hold there is judged pessimistically and setup optimistically by the
  same amount. Flat timing (``make checks-flat-timing``) gives the
  difference for the whole block.
- Each level has 25 dummy loads of the clock tree whose outputs have no net,
  so they have no parasitics in the SPEF.
- Both levels' power, IR drop, timing after routing and DRC and LVS results
  are signed off on slice run 19 and top run 28 (release 1.1; slice run 16
  and top run 23 in release 1.0) with the arrays' Liberty
  views as they are, so the array estimates above carry into them.
- The slice's abstract blocks M1 to M6 over its whole outline. Above the slices
  the top uses M7 for the load-return lane and the supply straps only.
- The kit has no layout of ``fakeram7_64x28``, so each array is an empty cell
  in the GDS, and DRC and LVS check nothing inside its outline.
