=====================================
Moundel-RF interface and port timing
=====================================

This document gives everything that is seen at the ports and in the control
ring of ``moundel_rf``: each port, each register that the ring reaches, the
cycle in which every result appears, and the outcome wherever two requests
meet on one entry, half, row or resource. The testbench and the reference
model are written from it.

1 Conventions
=============

Cycle numbers count rising edges of ``clk``. Cycle *n* is the interval that
starts at rising edge *n*. A request presented in cycle *n* is sampled by edge
*n* + 1. An output given for cycle *n* changes just after edge *n* and holds
for the whole cycle. Ring cycles count rising edges of ``ring_clk`` in the
same way.

A bus of several requests is packed, request *p* in bits
``[p*w+w-1 : p*w]``. A pair is 128 bits, with the even half in bits
``[63:0]`` and the odd half in bits ``[127:64]``. In every half mask, bit 0
names the even half and bit 1 the odd half. Entry indices are 7 bits wide, and
the file holds ``ENTRIES`` entries (80, set in the package ``moundel_pkg``).
An index of ``ENTRIES`` or above names no entry. A result with such an index
writes no entry, and the outcome of a read, lookup, allocation or completion of
one is not specified.

2 Ports
=======

The ports are listed in the following table by interface and die edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - west
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - west
     - core reset, active low, asynchronous at the pin (section 9)
   * - ``rd_valid[3:0]``, ``rd_index[27:0]``, ``rd_half[7:0]``
     - in
     - west
     - four read requests
   * - ``lk_valid[7:0]``, ``lk_index[55:0]``, ``lk_half[15:0]``
     - in
     - west
     - eight source lookups
   * - ``al_valid[3:0]``, ``al_index[27:0]``, ``al_half[7:0]``
     - in
     - west
     - four allocations, which clear ready bits
   * - ``cp_valid[1:0]``, ``cp_index[13:0]``, ``cp_row[11:0]``
     - in
     - west
     - one completion per thread (request *p* is thread *p*)
   * - ``cp_recover``, ``cp_recover_thread``
     - in
     - west
     - recovery request and its thread
   * - ``pr_valid[7:0]``, ``pr_ready[7:0]``
     - out
     - west
     - pair-ready answer per lookup
   * - ``rs_tag_valid[2:0]``, ``rs_tag_index[20:0]``, ``rs_tag_half[5:0]``
     - in
     - east
     - three result tags
   * - ``rs_data[383:0]``
     - in
     - east
     - three result pairs, two cycles after their tags
   * - ``op_valid[3:0]``, ``op_data[511:0]``
     - out
     - east
     - four operand pairs
   * - ``op_ckpt_valid``, ``op_ckpt_row[5:0]``, ``op_ckpt_error[1:0]``
     - out
     - east
     - checkpoint row on operand port 3 during a recovery
   * - ``pt_in_valid``, ``pt_in_data[255:0]``
     - in
     - north
     - load-return bus in
   * - ``pt_out_valid``, ``pt_out_data[255:0]``
     - out
     - south
     - load-return bus out
   * - ``ring_clk``
     - in
     - west
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - west
     - ring reset, active low, asynchronous at the pin
   * - ``ring_shift``, ``ring_update``, ``ring_in``
     - in
     - west
     - ring shift enable, update pulse, serial data in
   * - ``ring_out``
     - out
     - west
     - serial data out
   * - ``scan_en``, ``scan_in[35:0]``
     - in
     - west
     - scan enable and chain inputs (section 11)
   * - ``scan_out[35:0]``
     - out
     - west
     - chain outputs

Every data output is zero in a cycle in which its valid is low. The one
exception is ``op_data`` of port 3, which carries a checkpoint row while
``op_ckpt_valid`` is high. ``pr_ready[i]`` is low while ``pr_valid[i]`` is
low.

3 Read ports
============

A read presented on port *p* in cycle *t* returns in cycle *t* + 4 with
``op_valid[p]`` high. For each half whose mask bit is set, the operand holds
the data of the newest result to that entry and half whose tag was presented
in cycle *t* or earlier. A result is newer than another when its tag was
presented in a later cycle, and among tags of one cycle the higher port is the
newer. A half whose mask bit is clear reads as zero. A half that no result has
written since power-up is unknown.

Port 3 reads are ignored during a recovery window (section 6).

4 Result ports
==============

The tag presented on result port *q* in cycle *w* (``rs_tag_valid[q]``,
``rs_tag_index``, ``rs_tag_half``) names the entry and halves that the data
presented on ``rs_data`` of the same port in cycle *w* + 2 will write. Data of
a half whose mask bit is clear is not written. ``rs_data`` is read only in the
cycle two after a valid tag, and is ignored otherwise.

Results to one half are ordered everywhere by the same rule: the newest tag
cycle wins, and among tags of one cycle the highest port wins. This holds for
the file, for the bypass network and for completions.

5 Source lookups and allocations
================================

The block keeps one ready bit for each half of every entry. Reset clears every
bit. At the end of each cycle *x* the bit of each half is updated as follows:
it is set when a tag of cycle *x* names it, and it is cleared when an
allocation of cycle *x* names it, the clear winning over the set.

A lookup presented on lookup port *i* in cycle *l* answers in cycle *l* + 2
with ``pr_valid[i]`` high. ``pr_ready[i]`` is high when every half that
``lk_half`` names is ready, where a half is ready if its bit after cycle
*l* − 1 is set or a tag of cycle *l* names it. A lookup therefore sees every
tag presented in cycle *l* or earlier and every allocation presented in cycle
*l* − 1 or earlier. A lookup with no half named answers ready.

6 Checkpoint and recovery
=========================

Each thread has a checkpoint of 64 rows, each holding one pair protected by
SEC-DED. A completion presented for thread *h* in cycle *c* writes row
``cp_row[h]`` of that thread with the pair of entry ``cp_index[h]`` that
holds every result whose tag was presented in cycle *c* − 2 or earlier. A
later completion to the same row overwrites it. Completions of both threads
may be presented in one cycle.

A completion is ignored when it is presented while the core is in reset, while
the core's copy of ``bist_run`` is high, or inside its thread's recovery
window. A completion takes the core's copy of ``ecc_inject`` as it stands in
its own cycle *c*, the value loaded at edge *c* or earlier, which is the same
copy whose ``bist_run`` decides whether it is ignored.

A recovery request presented in cycle *r* is accepted unless the core is in
reset, the core's copy of ``bist_run`` is high, or an earlier accepted
recovery request *r'* has *r'* < *r* ≤ *r'* + 70. The accepted request reads
the 64 rows of thread ``cp_recover_thread`` in order and returns row *i* in
cycle *r* + 7 + *i* (recovery latency *L* = 7) with ``op_ckpt_valid`` high,
``op_ckpt_row`` = *i*, the corrected pair on ``op_data[511:384]`` and
``op_valid[3]`` low. ``op_ckpt_error`` bit 0 is set when any of the row's 16
codes had a single-bit error, which was corrected, and bit 1 when any code had
an uncorrectable error, in which case the data bits are returned as read. A row
that was not written since power-up or since the last BIST run has unknown
data and error bits. A row written from halves that no result has written has
unknown data, but its check bits are computed from that data, so its error
bits are those of the injection alone: none with ``ecc_inject`` = 00,
corrected with 01 or 10, and uncorrectable with 11.

An accepted recovery in cycle *r* opens these windows:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - requests that are ignored
     - first cycle
     - last cycle
   * - port 3 reads
     - *r*
     - *r* + 66
   * - completions of the recovering thread
     - *r*
     - *r* + 70
   * - recovery requests of either thread
     - *r* + 1
     - *r* + 70

Completions of the other thread are written as usual. Every completion
accepted in cycle *r* − 1 or earlier is in the array before row 0 is read.

When the core loads ``bist_run`` = 1 at edge *e* (section 8) during a
recovery, rows due in cycle *e* + 5 or earlier are returned and later rows are
not. The windows above stay as they are.

The error counts in the ring's status (section 8.1) count the rows of the last
accepted recovery. Both counts are cleared at edge *r* + 1 of a recovery
accepted in cycle *r*, and row *i* is counted at edge *r* + 7 + *i*, the edge
at which it appears on the port. A status snapshot that the core takes at edge
*S* (section 8.2) therefore holds the previous recovery's counts when
*S* ≤ *r* + 1, and otherwise the rows returned at edges up to *S* − 1. After a
recovery cut short by a BIST start, the counts hold only the rows that were
returned.

7 Pass-through bus
==================

``pt_in_valid`` and ``pt_in_data`` presented in cycle *t* leave on
``pt_out_valid`` and ``pt_out_data`` in cycle *t* + 3.

8 Control ring
==============

8.1 Shift register
------------------

The ring is a 53-bit shift register on ``ring_clk``. With ``ring_shift`` high
in a ring cycle, the register moves one place toward bit 0 at the next edge,
bit 52 takes ``ring_in``, and ``ring_out`` shows bit 0 (a register output).
The fields are given in the following table. Bits 52:37 are ECO 1's change.
Release 1.1 has a 37-bit ring, in which bit 36 takes ``ring_in`` and bits 36:0
are as given here.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 54

   * - bits
     - field
     - kind
     - meaning
   * - 0
     - ``bist_run``
     - control
     - BIST runs while high (section 10)
   * - 1
     - ``cg_override``
     - control
     - opens the group clock gates and the valid-qualified pipeline gates
   * - 3:2
     - ``ecc_inject``
     - control
     - bit 2 flips code bit 0 and bit 3 flips code bit 1 of the even half's
       code in every slice, on every completion write
   * - 4
     - ``bist_done``
     - status
     - the last BIST run has finished
   * - 20:5
     - ``bist_fail[15:0]``
     - status
     - sticky fail per array (array 2\ *k* + *h* is slice *k*, thread *h*)
   * - 28:21
     - ``corrected_count``
     - status
     - rows with a corrected error in the last recovery, saturating at 255
   * - 36:29
     - ``uncorrectable_count``
     - status
     - rows with an uncorrectable error in the last recovery, saturating at 255
   * - 37
     - ``bist_first_valid``
     - status
     - a failing compare has been captured since the last BIST start (ECO 1)
   * - 41:38
     - ``bist_first_array[3:0]``
     - status
     - the array of the first failing compare, numbered as ``bist_fail``;
       the lowest one when several failed at that compare (ECO 1)
   * - 52:42
     - ``bist_first_operation[10:0]``
     - status
     - the index, 0 to 1,279, of the operation whose read failed first
       (section 10) (ECO 1)

The controls take no effect at the ports beyond the ones stated: the clock-gate
override changes no output.

8.2 Update and status capture
-----------------------------

``ring_update`` high in ring cycle *u* loads the control register from bits
3:0 at ring edge *U* = *u* + 1. An update and a shift in the same cycle do the
update and no shift. An update raises ``bist_run`` when bit 0 is 1 and bit 0 of
the ring's latest controls is 0. The latest controls are those of an update
held behind a handshake when there is one, and the loaded ones otherwise. An
update that raises ``bist_run`` clears bit 4 of the shift register at its own
edge, whether it is loaded or held.

The controls cross to ``clk`` together through a request and acknowledge
handshake. The ring toggles its request at edge *U*. With *C*\ :sub:`1` the
first ``clk`` edge after *U*, the core loads its copy of every control at edge
*C*\ :sub:`1` + 2, takes a snapshot of the status at the same edge, and toggles
its acknowledge. The ring captures the snapshot into bits 52:4 at the third
``ring_clk`` edge after the acknowledge toggles, which is edge *U* + 3 with the
clocks at their nominal rates. A shift must not be started before ring cycle
*U* + 4, since the capture overwrites bits 52:4. Only a handshake that an
update starts, at its own edge or held as below, captures status. The
handshakes that the ring starts on its own after a ring reset (section 9.2) and
after a core reset (section 9.1) write nothing into the shift register, so a
shift may run across them.

An update that arrives while a handshake is in progress does not disturb it.
Its controls are held, and its handshake toggles the request at the ring edge
at which the pending handshake ends, where its status is captured when an
update started it, edge *U* + 3 with the clocks at their nominal rates. With
*C*\ :sub:`2` the first ``clk`` edge after that ring edge, the core loads the
held controls at edge *C*\ :sub:`2` + 2, and the ring captures that
handshake's status three ring edges later (*U* + 6). A shift must then not be
started before ring cycle *U* + 7, since bits 52:4 hold the first handshake's status until the second
capture. When several updates arrive during one handshake, only the last is
held, and it takes effect unless an update is sampled at the edge at which its
handshake starts.

A shift between two updates inside one handshake is allowed. The capture writes
bits 52:4 only, so the second update loads bits 3:0 as they stand at its own
edge, and those controls reach the core.

A shift or an update that is sampled at the capture edge is resolved as
follows. With a shift, bits 3:0 take bits 4:1 of the register as before, bits
52:4 take the snapshot, and the bit on ``ring_in`` is lost. With an update, no
handshake is pending at that edge, so the update is loaded at once and starts
its own handshake, the capture writes bits 52:4, and an update that raises
``bist_run`` clears bit 4 after the capture. An update sampled at an edge at
which the ring starts a handshake of its own (a held update's at the capture
edge, the defaults' at the first ring edge out of a ring reset, the fresh
request's at *R* + 2) is loaded by that handshake, and the controls that were
queued are dropped.

When a request changes the core's ``bist_run`` from 0 to 1 at edge *e*, the
snapshot taken at that edge reports ``bist_done``, ``bist_fail`` and the
first-fail capture (bits 52:37) as zero. The controller clears ``bist_done``
at edge *e* + 1, the capture is cleared at edge *e* + 2, and the slices clear
``bist_fail`` at edge *e* + 3, before any later snapshot can be taken, so no
snapshot shows an earlier run's result as the new run's.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` is synchronized by two flops. When ``rst_n`` falls in cycle *k*,
clear of the synchronizer's aperture, the core is in reset at edges *k* + 3
onward, and when it rises in cycle *m*, the last edge in reset is *m* + 2. The
following table gives what completes and what is lost.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - function
     - completes when presented in cycle
     - lost when presented in cycle
   * - read
     - *k* − 2 or earlier
     - *k* − 1 to *m* + 1
   * - lookup
     - *k* or earlier
     - *k* + 1 to *m* + 1
   * - result (tag cycle)
     - *k* − 1 or earlier: written to the file
     - *k* to *m* + 1
   * - completion
     - *k* − 1 or earlier: written to the array
     - *k* to *m* + 1
   * - recovery rows
     - rows due in cycle *k* + 2 or earlier
     - later rows
   * - pass-through
     - *k* − 1 or earlier
     - *k* to *m* + 1
   * - allocation
     - no effect, since reset clears every ready bit
     -

A lost result leaves both halves of its entry as they were, and a lost
completion leaves its row as it was.

Every valid output is low, and every data output zero, from cycle *k* + 3
until a request presented in cycle *m* + 2 or later reaches it. Requests
presented in cycle *m* + 2 or later are accepted. The file's contents of results
that were written, the checkpoint arrays and the ring's registers keep their
contents. The ready bits, the recovery windows, the BIST controller and its
status (``bist_done``, ``bist_fail``, the first-fail capture, both counts) are
cleared.

While the core is in reset its controls are at their defaults (all zero). The
core reports its reset state to the ring through a register that stays low from
the edge at which reset takes hold to edge *m* + 34, 31 cycles after the last
edge in reset, so that the ring samples it however short the reset was. While
the ring's synchronizer shows the core in reset, the ring starts no handshake
and captures no status, and its request keeps its phase, so the core sees no
request until the fresh one. With *R* the first ring edge after ``clk`` edge
*m* + 34, the ring's synchronized copy shows the core out of reset from edge
*R* + 1, and the ring toggles its request at edge *R* + 2 with its latest
controls. This fresh handshake captures no status, so a shift in progress goes
on undisturbed, and the status after a core reset is read with a poll. With *C* the first ``clk`` edge after ring edge *R* + 2, the core
loads them at edge *C* + 2 and takes the snapshot, and a BIST run restarts at
that edge when ``bist_run`` is still high. Each synchronizer can add one edge
when its input changes inside the aperture of its first flop. When the ring
still waits for an acknowledge as the core leaves reset, the fresh request can
come up to two ring edges later. Unless a ring reset intervenes (section 9.2), the core loads the ring's
controls exactly once after a core reset, at edge *C* + 2. While its reset report is low, the
core acknowledges a request without loading it or taking a snapshot, which
covers a request that the ring started before it saw the core in reset. The
ring sends its latest controls, that update's included, with the fresh
request. Bits 52:4 then take the snapshot that the core took before its reset
when the acknowledge returns before the ring sees the core in reset, and keep
their contents when the ring sees the reset first.

9.2 Ring reset
--------------

``ring_rst_n`` is synchronized by two flops on ``ring_clk`` in the same way.
The ring's shift register is cleared at the third ring edge after it falls and
stays clear to the third ring edge after it rises. ``ring_shift``
and ``ring_update`` are ignored in those cycles and ``ring_out`` is low. At the
first ring edge out of reset the ring issues a request that carries the default
controls, so the core loads them as in section 8.2. That handshake captures no
status, so a control word may be shifted in from ring cycle *m* + 2 when
``ring_rst_n`` rises in ring cycle *m*. A BIST run then aborts.
Traffic on the core ports is not affected. The core's status, ``bist_done``,
``bist_fail`` and the first-fail capture included, is not cleared.

A ring reset never changes the control register while a handshake is open.
It queues the defaults, and they replace the control register, and reach the
core, in a handshake of their own. That handshake starts at the first ring edge
out of reset, or at the ring edge after the pending handshake's acknowledge has
returned when that is later, and never while the ring sees the core in reset.
The ring takes the acknowledge as returned when its synchronized copy equals
the request, which the reset has returned to 0.
A handshake that was open when the ring's reset took hold ends at the core as
usual, but the ring captures no status for it. The ring's reset also returns
its request toggle to 0. When the toggle was 1, the core sees one more request
and loads the control register, which the reset left unchanged, once more
before the defaults arrive.

10 BIST
=======

BIST runs March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0) once with a solid
background and once with a checkerboard, in which bit *j* of row *a* is
*j*\ [0] xor *a*\ [0], on all 16 arrays in parallel, 1,280 array operations in
all. An operation registered at edge *X* acts on the arrays at edge *X* + 2.

The controller starts when the core's ``bist_run`` rises at edge *e*. Its first
array access follows the array writes of every completion accepted before *e*
and the array reads of every recovery row issued before *e*. The 1,280
operations are registered one a cycle at edges *e* + 2 to *e* + 1281. The fail
bit of the last compare is registered at edge *e* + 1284, and ``bist_done`` is
set at edge *e* + 1285, so a snapshot taken at edge *e* + 1286 or later shows
it. ``bist_fail`` bit *a* is set when any read of array *a* differed from the
pattern.

A fall of the core's ``bist_run`` at edge *e* + 1284 or earlier aborts the run
at once. No operation is registered after that edge, completions and recovery
requests presented in that edge's cycle or later are accepted again and find
the arrays free, and ``bist_done`` stays low. After a finished run,
``bist_done`` stays high when ``bist_run`` falls, until the next rise of the
core's ``bist_run`` or a core reset. The rise clears it at edge *e* + 1, and
the rising request's own snapshot already reports it as zero (section 8.2).

While the core's ``bist_run`` is high, BIST owns the arrays, and completions and
recovery requests are ignored. After a run, complete or aborted, every row of
the checkpoint is unknown until it is written again.

10.1 First-fail capture
-----------------------

ECO 1 adds a capture of the first failing compare of a run to the status
(bits 52:37 of the ring). The operations of a run are numbered 0 to 1,279 in
the order in which the controller registers them, operation *i* of an
uninterrupted run at edge *e* + 2 + *i*. Its background, March element, row
and whether it reads follow from *i* as given below. The fail bit of a read
registered at edge *X* is set at edge *X* + 3, so a snapshot taken at edge
*X* + 4 or later shows it.

The operations of a background are numbered *j* = 0 to 639, and operation *i*
of the run is operation *j* = *i* mod 640 of background *i* div 640 (0 is the
solid background, 1 the checkerboard). The following table gives each
element's operations. A read expects the element's read value *v* in every
bit with the solid background, and *v* xor *b*\ [0] xor *r*\ [0] in bit *b*
of row *r* with the checkerboard.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 44

   * - *j*
     - element
     - row *r*
     - operation
   * - 0 to 63
     - ⇕w0
     - *j*
     - write 0
   * - 64 to 191
     - ⇑r0w1
     - (*j* − 64) div 2
     - read 0 at even *j*, write 1 at odd *j*
   * - 192 to 319
     - ⇑r1w0
     - (*j* − 192) div 2
     - read 1 at even *j*, write 0 at odd *j*
   * - 320 to 447
     - ⇓r0w1
     - 63 − (*j* − 320) div 2
     - read 0 at even *j*, write 1 at odd *j*
   * - 448 to 575
     - ⇓r1w0
     - 63 − (*j* − 448) div 2
     - read 1 at even *j*, write 0 at odd *j*
   * - 576 to 639
     - ⇕r0
     - *j* − 576
     - read 0

A bit of row *r* that always reads 1 first fails at the read of ⇑r0w1 in the
solid background, operation 64 + 2\ *r*. One that always reads 0 first fails
at the read of ⇑r1w0, operation 192 + 2\ *r*.

The capture holds ``bist_first_valid``, ``bist_first_array`` and
``bist_first_operation``. When the first failing compare of the current run
sets one or more ``bist_fail`` bits at edge *X* + 3, the capture takes
valid = 1, the lowest array number among those bits, and the index of the
operation registered at edge *X*, at edge *X* + 4. A snapshot taken at edge
*X* + 4 takes the capture as it is registered at that edge, so every snapshot
that shows a fail bit of the run also shows the capture. Later failing
compares, of the same or other arrays, change ``bist_fail`` only. Without a
failing compare the capture reads zero, valid included.

The capture is cleared by the rise of the core's ``bist_run`` (the rising
request's own snapshot reports it as zero, and it is cleared at edge
*e* + 2) and by a core reset. It holds its value through the end of a run,
through an abort and through a ring reset. When the core's ``bist_run``
falls at edge *f*, the operations registered at edge *f* and earlier are
still compared, and a failing compare of one of them is captured when no
earlier one was. The count of
operations stops with the controller, so after an abort the indices of the
operations that were registered are as in an uninterrupted run.

11 Scan
=======

With ``scan_en`` high every flop of both levels is in a chain. Chain 4\ *k* +
*j* (*j* = 0 to 3) runs through slice *k*. Chains 32 to 34 hold the top's
flops on ``clk`` and chain 35 the top's flops on ``ring_clk``. ``scan_en`` also
opens every clock gate. Scan is for test only, and no functional behaviour is
specified while ``scan_en`` is high.
