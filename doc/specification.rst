==========================
Moundel-RF specification
==========================

1 Design
========

Moundel-RF is the register-pair and quad operand file of one mainframe core.
It holds ``ENTRIES`` = 80 physical entries, each an even and an odd half of
64 bits, and serves general-register pairs, 128-bit vector operands and
extended decimal operands. Every cycle at 800 MHz it reads four pairs, writes
three pairs with per-half enables, answers eight pair-ready lookups, and copies
up to two completed pairs, one per SMT thread, into a checkpoint protected by
SEC-DED. A 257-bit load-return bus crosses the block from north to south in
three register stages.

The plan called for 96 entries and accepted 80 to 112 after trial synthesis.
The first synthesis of the slice gave 32,361 cells at 96 entries and 26,085 at
80, against a planned 25,000, so the file holds 80 entries (run record *Trial
synthesis and entry count*). ``ENTRIES`` is set in the package ``moundel_pkg``
and the index stays 7 bits wide.

The block is built at two levels. The top level ``moundel_rf`` contains eight
copies of the hardened partition ``rf_slice``. Slice *k* holds bits 8\ *k* + 7
to 8\ *k* of both halves of every entry, its byte of the four read ports, the
three write ports and the bypass network, and its byte of both threads'
checkpoints in two 64 x 28 single-port arrays (``fakeram7_64x28``). The top
holds the ready scoreboard, read and bypass select generation, the checkpoint
sequencer, the BIST controller, the control ring on its own clock, the reset
synchronizers and the pass-through bus.

The ports, their timing and every outcome that can be seen at them are given
in *Moundel-RF interface and port timing*. This document gives the structure
that produces them, the floorplan, the clocks and the budgets.

The names in the following table are fixed, because the sign-off limits use
them.

.. list-table:: Fixed names
   :header-rows: 1

   * - item
     - name
   * - top level, partition
     - ``moundel_rf``, ``rf_slice``
   * - core clock, ring clock
     - ``clk``, ``ring_clk``
   * - resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring), active low
   * - modes
     - ``func``, ``shift``
   * - sign-off configurations
     - ``moundel_rf``, ``rf_slice``, one per level

The RTL is frozen at commit ``71b4444``. The first full pass (slice run 10
and top run 10) took both levels to GDS and a whole sign-off run, and none of
its misses called for an RTL change. A later change to the RTL needs a reason
from a report, a review or a failing test. At the freeze, the slice's
utilization of 46% gives a slice of 302.292 x 23.22 um, and with the top's
regions (section 6.2) the die is 332.316 um wide and 219.240 um high, an area
of 72,857 um2.

2 Pipeline
==========

2.1 Read
--------

The read pipeline has four register stages. The following table gives the
edge at which each stage registers a read presented in cycle *t*.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - edge
     - stage
     - contents and the logic of the following cycle
   * - *t* + 1
     - 1, top west column
     - valid, index and half mask. During cycle *t* + 1 the select generation
       compares the index with the tags registered at edges *t* + 1 (newer,
       tags of cycle *t*) and *t* (older, tags of cycle *t* − 1), and makes a
       3-bit select per half.
   * - *t* + 2
     - 2, slice west edge
     - valid, index and selects. During cycle *t* + 2 the slice decodes the
       index and reads its 80:1 multiplexer, whose select lines run east and
       whose data tree converges at the east end.
   * - *t* + 3
     - 3, slice east end
     - file data and selects. During cycle *t* + 3 the bypass multiplexer takes
       each half from the file or from one of the six results in flight.
   * - *t* + 4
     - 4, slice east edge
     - operand register, and the top's ``op_valid`` register in the east strip

The select codes are given in the following table. The priority is the newer
tag cycle port 2, 1, 0, then the older tag cycle port 2, 1, 0, then the file,
which is the write order of the interface document. A tag matches a half when
its valid and that half's mask bit are set and its index equals the read's.

.. list-table::
   :header-rows: 1

   * - code
     - source of the half
   * - 0
     - file (stage 3 data)
   * - 1, 2, 3
     - older results (``W2``), port 0, 1, 2
   * - 4, 5, 6
     - newer results (``W1``), port 0, 1, 2
   * - 7
     - zero, for a half that the read does not name

2.2 Write
---------

A result's tag presented in cycle *w* moves through the stages of the
following table. Storage flops have no reset and no hold multiplexer. Each
entry half is clocked through its own clock gate, whose enable is the write
decode alone, with ``scan_en`` as its test enable. The gates of each group of
eight entries sit behind a group clock gate, enabled from the group bits of
the index that the slice decodes one cycle early, at the register ``W1``, after
the early group decode of *Power-Aware Register Assignment for Multi-Banked
Register Files*, section 4.2. The supply scaling of that document does not
apply, since the block has one supply. The same group bits also hold each
group's copy of the write data at zero while no port writes the group, so
that at the workload only the written groups' loads switch, and the data's
trunk along the slice drives ten group gates instead of 80 entries. A hit in
a group implies its group bit, because both come from ``W1``, so the stored
values are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - edge
     - register
     - contents
   * - *w* + 1
     - ``T1``, top, east end of the middle channel
     - tag valid, index and halves. Feeds the scoreboard, the wakeup compare
       and the select generation (as the newer cycle).
   * - *w* + 2
     - ``T2``, top
     - copy of ``T1``. Feeds the select generation (as the older cycle) and
       drives every slice's ``wr_valid``, ``wr_index`` and ``wr_half`` during
       cycle *w* + 2.
   * - *w* + 3
     - ``W1``, slice east end
     - ``rs_data`` of cycle *w* + 2, the tag and its group decode. During cycle
       *w* + 3 the data and the decoded index run west along the slice.
   * - *w* + 4
     - entry flops and ``W2``
     - the entries capture, and ``W2`` takes a copy of the ``W1`` data

Among ports writing one entry half at one edge, port 2 wins over 1 and 1 over 0.

2.3 Wakeup
----------

A lookup presented in cycle *l* is registered in the west column at edge
*l* + 1. During cycle *l* + 1 it reads its two ready bits from the scoreboard
and compares its index with the three tags in ``T1``, and the answer is
registered at edge *l* + 2. The scoreboard applies the tags and allocations of
cycle *x* at edge *x* + 2, the tags from ``T1`` and the allocations from their
own stage 1 register, with the clear winning.

2.4 Checkpoint
--------------

The following table gives the stages of a completion presented in cycle *c*
and of recovery row *i* of a request accepted in cycle *r*.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - edge
     - completion
     - recovery row *i*
   * - *c* + 1
     - top stage 1: valid after the reset, BIST and window checks, index, row,
       injection
     -
   * - *c* + 2
     - slice stage 2. The completion multiplexer reads the file in cycle
       *c* + 2, without bypass.
     -
   * - *c* + 3
     - slice completion data register, SEC-DED encode in cycle *c* + 3
     -
   * - *c* + 4
     - array write
     -
   * - *r* + 1
     -
     - top stage 1 of the request
   * - *r* + 2 + *i*
     -
     - top sequencer issues the row (``ck_read``, ``ck_thread``, ``ck_row``)
   * - *r* + 3 + *i*
     -
     - slice registers the request and drives the array
   * - *r* + 4 + *i*
     -
     - array read
   * - *r* + 5 + *i*
     -
     - slice raw word register at the arrays, decode in the next cycle
   * - *r* + 6 + *i*
     -
     - slice east register with the corrected byte pair and ``ck_error``
   * - *r* + 7 + *i*
     -
     - slice operand register of port 3 and the top's ``op_ckpt_*``
       registers. The error counts take the row at this edge.

A completion accepted in cycle *r* − 1 writes its array at edge *r* + 3, and
row 0 is read at edge *r* + 4, so the recovery latency *L* = 7 is the least that
the pipeline gives.

2.5 SEC-DED code
----------------

Each half byte is stored as a (13,8) code. Bits 7:0 hold the data, bits 11:8
the check bits *c*\ :sub:`0` to *c*\ :sub:`3`, and bit 12 the parity of bits
11:0. Check bit *c*\ :sub:`j` is the parity of the data bits whose column has
bit *j* set. The columns, written *c*\ :sub:`3` to *c*\ :sub:`0`, are given in
the following table.

.. list-table::
   :header-rows: 1

   * - data bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - column
     - 0011
     - 0101
     - 0110
     - 0111
     - 1001
     - 1010
     - 1011
     - 1100

A row holds the even half's code in bits 12:0, the odd half's in bits 25:13,
and zero in bits 27:26. On a read, the syndrome is the recomputed check bits
xor the stored ones. With odd overall parity, a syndrome equal to a data column
corrects that bit, and a zero or single-bit syndrome marks an error in a check
or parity bit, whose data is already right. Both report a corrected error. Any
other syndrome with odd parity, and any nonzero syndrome with even parity, is
uncorrectable, and the data bits are returned as read. ``ecc_inject`` flips
bits 0 and 1 of the even half's code as it is written.

2.6 BIST
--------

The controller in the top issues one array operation per cycle to all
16 arrays (``bist_enable``, ``bist_write``, ``bist_addr``, ``bist_pattern``,
registered at edge *X*). Each slice registers it at edge *X* + 1 and the array
acts at *X* + 2. A slice compares read data with the pattern word at edge
*X* + 3 and keeps a sticky fail bit per array (``bist_fail``), cleared by
``bist_clear`` at the start of a run. ``bist_pattern`` bit 0 is the solid
value and bit 1 selects the checkerboard, in which word bit *j* is the solid
value xor *j*\ [0] xor the row's bit 0.

The controller's first operation is registered at edge *e* + 2, where *e* is
the edge at which the core's ``bist_run`` rose, so the first array access is at
*e* + 4. The 1,280 operations follow one a cycle, the last at edge
*e* + 1281, and its compare is registered at *e* + 1284. ``bist_done`` is set
one edge later, at *e* + 1285.

2.7 BIST first-fail capture (ECO 1)
-----------------------------------

ECO 1 adds a capture of the first failing compare to the top, with no change
to the slices or the ports. Its registers sit in ``rf_bist_capture`` beside the
controller. A copy of the 16 ``bist_fail`` bits, taken every edge, marks the
bits that rose at the last edge. An 11-bit count of operations follows the
controller's ``bist_active`` three edges late, so that when a fail bit rises
the count holds the index of the operation whose compare set it. At the first
rise of a run the capture takes valid, the lowest risen array and the count.
``bist_clear`` clears the count and the capture at edge *e* + 2, and the core
reset clears them too. The ring's snapshot takes the capture's next value, so
a snapshot shows it together with the fail bits that it describes. The core's
status snapshot grows from 33 to 49 bits, and the ring from 37 to 53 bits. The
load that raises ``bist_run`` masks the capture to zero in its snapshot, as it
masks ``bist_done`` and ``bist_fail``, since the capture is cleared only at
edge *e* + 2.

The operation map, which gives each operation's background, March element,
row and expected value, is in section 10.1 of the interface document.

3 Control ring and clock-domain crossings
=========================================

The ring's shift register, control register and status capture run on
``ring_clk``. The controls cross to ``clk`` together, and the status crosses
back, by a two-phase request and acknowledge handshake, so no multi-bit value
is sampled while it changes. The crossings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - signal
     - scheme
     - structure
   * - ``rst_n``
     - reset
     - two flops on ``clk``, whose output is the core's synchronous reset
   * - ``ring_rst_n``
     - reset
     - two flops on ``ring_clk``, the ring's synchronous reset
   * - request toggle, ring to core
     - synchronizer
     - two flops on ``clk``
   * - acknowledge toggle, core to ring
     - synchronizer
     - two flops on ``ring_clk``
   * - core reset state, core to ring
     - synchronizer
     - two flops on ``ring_clk``
   * - controls, ring to core
     - qualified
     - loaded into the core's copy when the synchronized request differs from
       the acknowledge. The ring changes them only when it starts a
       handshake, and never while one is open.
   * - status snapshot, core to ring
     - qualified
     - the core's holding register changes only when it toggles the
       acknowledge, and the ring captures it when the synchronized acknowledge
       ends a handshake that an update started

The ring keeps its request toggle and the synchronized acknowledge equal when
no handshake is pending. An update loads the control register and toggles the
request when none is pending. An update while one is pending is kept in a
second register, and its handshake starts at the ring edge at which the
pending one ends, where its status is captured when an update started it.
The ring also starts a handshake at the first ring edge after its own reset and when its synchronized copy of the
core's reset state shows that the core left reset. These two capture no
status, because they can start in the middle of a user's shift. While the core is in reset,
its acknowledge follows its synchronized request, so a request is absorbed,
and the ring starts no handshake and captures no status. The request keeps its
phase through a core reset and returns to 0 only at a ring reset. Until its
reset report rises, the core acknowledges a request without loading it.

A ring reset queues the default controls and leaves the control register as
it is, so the core never loads a value that changes under it. The core's
reset state reaches the ring through a register held low for 31 cycles after
reset, four ring periods, so that a short core reset is never missed and is
always followed by a fresh handshake.

4 Clocks and clock gating
=========================

The block has two clocks, given in the following table. Both enter at the west
edge.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - clock
     - functional mode
     - shift mode
     - reaches
   * - ``clk``
     - 1250 ps (800 MHz)
     - 10 ns
     - every register of the eight slices and of the top, except the ring
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the ring's shift, control and handshake registers, its three
       synchronizers and scan chain 35, all in the west column

``ring_clk`` is asynchronous to ``clk``. ``clk`` enters the die at the middle
row, beside the middle channel. The top's tree drives the eight slice clock
pins at the slices' west edges and the top's own registers. Each slice's tree
is a spine along its length on M4 to M6, with a target insertion delay of
about 350 ps, and the top's tree balances its own registers to the slices'
mean arrival, because the slice port budgets count from that arrival
(section 8.2). Insertion counts from the slice's clock pin with an ideal
edge, as the top's tree drives it. The first plan asked for about 250 ps;
every storage flop sits behind a group gate and an entry-half gate, and the
built tree gives 318 to 376 ps (345 ps on average, 58 ps of skew) at SS in
slice run 11 (``make checks-targets``), so the target is re-derived from the
tree as built. The cost is OCV: a path that leaves or enters a slice carries
5% of the launch and the capture clock paths outside their common part, both
of which hold the slice's insertion once the top balances to it, so each
such path loses about 0.1 x (345 - 250) = 9.5 ps more than at 250 ps. The
port budgets of section 8.2 keep that margin: the top's sign-off setup slack
in top run 12 was +86.4 ps at SS, and the slice's own +12.2 ps lies on paths
inside it. In top run 10 the top's registers lie 486 ps behind the ``clk``
pin, with 44 ps of skew (``make checks-targets``).

Clock gates are ``ICGx*`` cells behind the wrapper ``rf_clock_gate``, with the
test enable tied to ``scan_en``. The gates are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - gates
     - count
     - enable
   * - entry half, per slice
     - 160
     - write decode of that half at ``W1``, never the override. The gate is
       clocked by its group's gate.
   * - entry group of eight, per slice
     - 10
     - group decode registered at ``W1``, or the override
   * - slice pipeline, per slice
     - 20
     - the stage's valid bit, or the override. There are three at ``W1``,
       three at ``W2``, four each at read stages 2 and 3, two each at
       completion stages 2 and 3, one at the recovery raw word and one at the
       east row register.
   * - pass-through, top
     - 3
     - the stage's valid bit, or the override. The south gate also opens in
       the cycle after a transfer and in reset, so that the output loads
       zero.

The override control (``cg_override``) opens the group gates and the gates of
pipeline registers that an ungated valid bit qualifies. It never reaches the
entry-half gates, which are the only hold of the storage flops.

5 Scan
======

Flops are mapped to plain flops and replaced by ``SDFH*`` scan flops after
floorplanning, so every flop with a reset uses a synchronous reset behind a
reset synchronizer. Each chain holds flops of one clock. The chains are given
in the following table, in the numbering of the ``scan_in`` and ``scan_out``
ports.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - flops
   * - 4\ *k* to 4\ *k* + 3
     - ``clk``
     - slice *k*, about 445 flops each (1,780 in all at ``ENTRIES`` = 80)
   * - 32 to 34
     - ``clk``
     - the top's flops on ``clk``
   * - 35
     - ``ring_clk``
     - the ring's flops

The slice's chains are stitched by location after global placement. Each chain
takes a horizontal band of the slice, runs east along the band's upper half and
back west along its lower half, so both of its ends lie at the west edge beside
the scan pins. ``SDFH*`` has only an inverted output, so every flop inverts the
bit it passes on. The chains are kept to an even length where the flop count
allows, so that a chain returns its input uninverted. The top's chains are
stitched after its placement; on top run 23's final netlist the scan check
flushes 36 chains in all, the slices' included (``make checks-scan``).

``scan_en`` opens every clock gate through its test enable and is held low in
the functional mode. Shift runs at 10 ns on both clocks. No chain ends on a
synchronizer's first stage.

6 Floorplan
===========

6.1 Slice outline
-----------------

The slice's outline was set at RTL freeze from its synthesized area at 46%
utilization, and it stays fixed since, so that the top's floorplan holds.
The floorplan counts every flop at the size of its scan twin and removes the
buffers that synthesis added for an ideal load. The derivation is given in the
following table. The write data's group gating of release 1.1 adds 72.8 um2,
so the same core starts at 47.06%, over the 46% that the requirements set. A
core at 46% would be 309.258 um long, a die of 7,181 um2 over the 7,020 um2
goal, so the miss stays open in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - quantity
     - value
     - derivation
   * - cell and array area at scan size
     - 3,153.4 um2
     - ``ENTRIES`` = 80, two arrays of 14.63 x 6.0 um included
   * - core height
     - 22.68 um
     - 84 rows of 0.27 um, the plan's slice height of about 22.7 um
   * - core length
     - 302.292 um
     - 3,153.4 / (0.46 x 22.68) = 302.25 um, rounded up to 5,598 sites of
       0.054 um
   * - die
     - 302.292 x 23.22 um
     - one row of margin above and below the core
   * - utilization
     - 45.99% at the floorplan, 49% after placement repair (release 1.0);
       47.06% at the floorplan (release 1.1, 3,226.2 um2)
     -

The margin rows keep pdngen from dropping the vias of a rail that lies on the
die's lower edge.

6.2 Die outline
---------------

The slices are stacked from south (slice 0) to north (slice 7), each in R0, so
that every slice spans the die from the west column to the east strip. The die
is derived from the slice's measured size in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - derivation
   * - width
     - 24 (west column) + 302.292 (slice) + 6 (east strip) = 332.292 um
   * - height
     - 8 (south strip) + 8 x 23.22 (slices) + 6 x 1 (gaps) + 10 (middle
       channel) + 8 (north strip) = 217.76 um
   * - area
     - 332.292 x 217.76 = 72,360 um2 (0.0724 mm2)
   * - aspect ratio
     - 332.292 / 217.76 = 1.526

The outline target is a rectangle of about 1.5 to 1 with its long edge north.
An exact 1.5 to 1 at this height would be 326.64 um wide, so the outline misses
it by 5.65 um of width, or 1.7%. The outline is therefore within "about 1.5 to
1" but not exactly 1.5 to 1.

The top's floorplan puts each slice origin on the 0.192 um common pitch of the
M4 and M6 tracks, so that the slice pins meet the top's tracks, and rounds the
die to whole pairs of rows. The gaps between slices then become 1.164 um, the
middle channel 10.188 um, and the die 332.316 x 219.24 um (72,857 um2), with an
aspect ratio of 1.516, 1.1% above 1.5 to 1. The channels stay under the
12 um limit on channels between partitions.

The regions are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - region
     - size (um)
     - contents
   * - west column
     - 24 wide, full height
     - scoreboard and select generation near the middle row, checkpoint
       sequencer, BIST controller, ring, reset synchronizers, west port
       buffers
   * - slices
     - 8 of 302.292 x 23.22
     - slices 0 to 3 south of the middle channel, 4 to 7 north of it
   * - middle channel
     - 10 high, full width
     - result tag registers (``T1``, ``T2``) at the east end, the
       pass-through middle stage, tag wires to the west column
   * - north and south strips
     - 8 high, full width
     - pass-through input and output registers under the lane
   * - east strip
     - 6 wide, between the strips
     - port buffers for ``rs_`` and ``op_``, checkpoint error flags

6.3 Pins
--------

The top's pins are placed by interface, as given in the following table.
Pins on the west and east edges use M4 and M6, and pins on the north and south
edges use M7.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - edge
     - ports
     - position
   * - west
     - ``clk``, ``rst_n``
     - at the middle channel
   * - west
     - ``rd_``, ``lk_``, ``al_``, ``cp_``, ``pr_``
     - from the south edge of slice 2 to the north edge of slice 5
   * - west
     - ``scan_``
     - south of slice 2
   * - west
     - ``ring_``
     - from the south edge of slice 6 to the die's north edge
   * - east
     - ``rs_data`` and ``op_data`` bits of slice *k*
     - in slice *k*'s band
   * - east
     - ``rs_tag_``, ``op_valid``, ``op_ckpt_``
     - at the middle channel
   * - north
     - ``pt_in_valid``, ``pt_in_data``
     - in the lane, in bit order
   * - south
     - ``pt_out_valid``, ``pt_out_data``
     - in the lane, in bit order

The slice has its signal pins on the west and east edges only, on M4 and M6,
and its supply pins on M6. The 120 west pins lie between the two arrays, from
6.37 to 16.85 um above the slice's lower edge. The 144 east pins (``wr_``,
``op_data``, ``ck_error``) use the whole edge. Each bus stays together and in
bit order along its edge. Pins on one layer stand at least two tracks apart,
and no M6 pin comes within 0.3 um of an M6 supply strap.

6.4 Checkpoint arrays
---------------------

Each slice holds its two arrays in its west corners, flush with the core's
west edge and its upper or lower edge, as given in the following table. Both
are mirrored so that their pins face east toward the ECC logic, and the slice's
west pins lie between them.

.. list-table::
   :header-rows: 1

   * - array
     - corner
     - orientation
     - outline in the slice (um)
   * - thread 0
     - north-west
     - R180
     - (0.000, 16.950) to (14.630, 22.950)
   * - thread 1
     - south-west
     - MY
     - (0.000, 0.270) to (14.630, 6.270)

Each array has a halo of 2.0 um in x and 1.08 um in y, with no rows and a
placement blockage inside. The M4 tracks are laid through the arrays' pins,
which both orientations then meet.

6.5 Pass-through lane
---------------------

The 257 bits of the load-return bus run north to south on M7 over the slices,
in a lane of 20 um centred in the 48 um gap between the M7 supply pairs at
x = 131 and 181 um. The lane therefore runs from x = 146 to 166 um, about 10 um
west of the die's centre line. The partitions route M1 to M6 and the top M1 to M7, so M7
over a slice carries only the lane and the supply straps. The three register
stages of the bus lie under the lane, in the north strip, the middle channel
and the south strip. An M7 supply pair runs down the lane's centre
(x = 156 um), so the bus's pins at each edge form two ordered groups, one in
each half of the lane, and about 285 of the lane's 312 tracks of M7 at
0.064 um stay free for its 257 wires.

7 Power grid
============

The block has one supply pair. Package bumps lie on a 50 um checkerboard over
the whole outline, at x = 25 + 50\ *i* and y = 25 + 50\ *j* um from the die's
lower-left corner, VDD where *i* + *j* is even, which gives 28 bump sites
(14 per rail) on the outline of section 6.2. M9 straps of 2 um, two of each
net under each bump column every 25 um, and M8 pairs of 2 um, two over each
slice and one over each strip and the channel, run out to the die edges. M7
pairs at x = 31 + 50\ *i* are the only vertical path to the slices, whose
supply pins are six M6 straps of 0.544 um per rail (3.26 um) along their
length. Five more pairs are off that pitch: two in the west column, which
has no slice under it, one 5 um inside the slices' east end, which lies
45.3 um past the last pair at the pitch, one over the slices' middle
(x = 175.1 um), where sign-off's grid model feeds each slice (*Moundel-RF
runs*, closure round one, section 3), and one down the lane's centre
(x = 156 um), which feeds the pass-through registers under the lane
(*Moundel-RF runs*, closure round two). The grid takes 252 of the top's
5,192 M7 tracks, 4.9%, with one track beside each strap, which is the share
that the design needs.
The static drop is limited to 3% per rail at 1.25 times the peak workload's
power, shared as 0.75% for the slice and 2.25% for the top, which sign-off
checks at the workload's power as 0.6% and 1.8%.

The strap widths, tracks taken and the hand calculation per layer are given in
*Power grid note*. Its slice calculation assumes the plan's slice of about
290 um, whose east end lies 33 um past the last M7 tap. On the measured
outline the taps lie at slice-local x = 7, 57, 107, 157, 207 and 257 um, and
the east end lies 45.3 um past the last one. By the note's own method that run
alone drops about 5.4 mV at 1.25 times peak, in place of 2.9 mV, which puts
the slice's worst drop near 4.7 mV at the workload's power against its limit
of 4.2 mV. The measured drop of each level, from the sign-off runs, is given
in *Power grid note*, section 3.

8 Timing budgets
================

8.1 Single-cycle paths
----------------------

The core clock is 1250 ps at SS (0.63 V, 100 C) with 38 ps setup and 8 ps hold
uncertainty, and hold is also checked at FF (0.77 V, 0 C). Every path must
meet 1250 ps less uncertainty with 5% OCV derates. The paths that cross the
die within one cycle are given in the following table, with wire lengths on
the outline of section 6.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - path
     - cycle
     - wire (um)
     - logic
   * - ``T1`` (east end of middle channel) to ``pr_ready`` register (west
       column)
     - wakeup
     - about 305
     - 8 x 3 tag compares, ready bit OR
   * - ``T1`` and ``T2`` to slice stage 2 registers
     - select generation
     - about 305 west, then up to 110 north or south
     - 48 compares, youngest-source priority
   * - slice stage 2 to stage 3
     - file read
     - about 300, the select lines and the data tree both running east
     - 7-bit predecode, 80:1 AND-OR tree
   * - slice ``W1`` to entry flops
     - write
     - up to 300
     - predecode, clock gate enable, 3:1 data select
   * - stage 3 to operand register
     - bypass
     - local at the east end
     - 7:1 per half

With repeated wire at 0.65 to 0.8 ps/um these paths are estimated at 620 to
740 ps at SS. After detailed placement the slice's worst path has +214.3 ps of
slack with ideal clocks (*Moundel-RF runs*, section 1).

8.2 Slice port budgets
----------------------

Every port of the slice meets a register on its own side of the boundary, so
each budget splits one cycle between the top's wire and logic and the slice's
short path between pin and register. The usable cycle is 1250 ps less 38 ps of
setup uncertainty, or 1212 ps, with 5% derates on both sides. Delays count from
the mean clock arrival at the slice's registers, which the top's tree balances
with its own, and every minimum delay is 0 ps.

The top's share is estimated from the floorplan as 24 um of west column plus
up to 110 um north or south to the farthest slice, with repeated wire at 0.65
to 0.8 ps/um and 55 ps of clock to output at SS. The budget is the delay that
the slice's constraints give the port, and the slice keeps 1212 ps less the
budget for its own path. The budgets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 8 32 10 10 10

   * - ports
     - edge
     - source or sink at the top
     - top (ps)
     - budget (ps)
     - slice (ps)
   * - ``rd_valid``, ``rd_index``
     - west in
     - stage 1 register, west column
     - about 200
     - 400
     - 812
   * - ``rd_select``
     - west in
     - select generation from ``T1`` and ``T2``
     - 740
     - 850
     - 362
   * - ``cp_*``, ``ck_read``, ``ck_thread``, ``ck_row``
     - west in
     - completion stage 1, sequencer
     - about 200
     - 400
     - 812
   * - ``bist_*`` inputs
     - west in
     - BIST controller registers
     - about 200
     - 400
     - 812
   * - ``rst_n``, ``cg_override``
     - west in
     - reset synchronizer, control copy
     - about 200
     - 400
     - 812
   * - ``scan_en``, ``scan_in``
     - west in
     - test ports through the west column
     - about 200
     - 400
     - 812
   * - ``bist_fail``, ``scan_out``
     - west out
     - BIST controller, next chain
     - about 150
     - 400
     - 812
   * - ``wr_valid``, ``wr_index``, ``wr_half``
     - east in
     - ``T2`` register, east end of the middle channel
     - about 200
     - 400
     - 812
   * - ``wr_data``
     - east in
     - ``rs_data`` pin (680) and east buffer
     - 720
     - 740
     - 472
   * - ``op_data``
     - east out
     - east buffer and ``op_`` pin (500)
     - 540
     - 560
     - 652
   * - ``ck_error``
     - east out
     - ``op_ckpt_error`` register, OR of 8
     - about 250
     - 400
     - 812

``rd_select`` and ``wr_data`` carry the tight ends, because the select
generation crosses the die from the tag registers and the result data arrive
late at the top's east pins. In the shift mode every port of either level has
40% of the 10 ns period, 4000 ps. The flows also time ``scan_en`` and the
chains at the functional period, so that hold repair covers the shift paths,
while sign-off holds ``scan_en`` at 0 in the functional mode and at 1 in the
shift mode.

Each input of the slice also has a transition budget. The top delivers at
most 250 ps at every data and control input pin and at most 100 ps at the
clock pin, at every corner. The slice's flow times and repairs the data and
control inputs at 250 ps, with a 10 ps edge for hold, and keeps the clock
pin behind ``BUFx2_ASAP7_75t_L`` as sign-off does. Its timing views carry
both figures as ``max_transition`` on the input pins, and the top is
repaired and signed off against them. The data and
control figure lies 22% under the 320 ps slew limit, so that the top's
broadcast nets from the west column keep a margin, and the clock figure
covers the 63 to 84 ps that the top's trees delivered at SS (top runs 17
and 25).

The top's own port budgets are listed in *Moundel-RF integration notes*,
section 6.

9 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and each passes
through a two-flop synchronizer on its own clock in the west column. The
synchronized core reset drives the synchronous reset of every core flop that
has one, in the top and in the slices through their ``rst_n`` pins. Storage
flops, the checkpoint arrays and the data registers behind a valid bit have no
reset. The ring's synchronized reset clears the ring's shift and handshake registers
and queues the default controls, and changes nothing in the core. Reset never gates a storage clock
gate or an array enable asynchronously.

What each reset does at the ports, edge by edge, is given in *Moundel-RF
interface and port timing*, section 9.

10 Verification
===============

The reference model of the ports is cycle-accurate and written from the
interface document. It takes the same inputs as the design and gives, for
every output in every cycle, the expected value and a mask of the bits that
the interface leaves unknown, such as halves that no result has written. The
self-checking testbench drives the design and the model together, compares
``pr_*``, ``op_*`` and ``pt_out_*`` every ``clk`` cycle and ``ring_out`` every
ring cycle, and ends with ``BENCH PASS`` only when nothing differed and every
run's own checks passed. It takes the ``clk`` period from ``+period_ns``
(1.25 by default) and runs ``ring_clk`` at 10 ns, 0.4 ns after a ``clk``
edge unless a run moves it. The twelve runs are given in the following table
by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it covers
   * - ``random`` (seed 1)
     - random traffic on every port, with ring updates and status polls
   * - ``dependent``
     - a tag in every cycle from *t* − 3 to *t* + 1 around a read of the same
       half, on every read and result port, then back-to-back traffic on one,
       two and three entries, and a recovery of each thread
   * - ``partial``
     - every entry written by each result port alone and read back, pairs
       whose halves come from different ports and cycles, same-cycle results
       on ports 0 and 2 and on 0, 1 and 2 to one half with reads in the
       following cycles and a completion, results to indices 80 to 127 on
       every port with the gates forced open and gated, then random
       single-half traffic
   * - ``workload``
     - the sustained peak, with every read, lookup, allocation, result,
       both completions and every pass-through bit toggling each cycle for
       3,000 cycles, and the ``FIGURE`` lines below
   * - ``recovery``
     - completions with injected single-bit and double-bit errors, completions
       to rows 0 and 63 and a port 3 read in cycle *r* − 1, a second request
       inside the window, a BIST start during a recovery, every decoder path,
       and the counts read back through the ring
   * - ``bist``
     - a clean run, an array fault seen in its own fail bit only, a third
       clean run, polls right after each start, and completions and recovery
       requests ignored during BIST
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic with a recovery in flight, and pulses of
       1, 3 and 7 cycles with an injection and with ``bist_run`` high in the
       ring, in both phases of the ring's request, with every row and poll
       checked against the fresh load's edge, an update queued while the ring
       sees the core in reset, an update whose handshake the ring starts just
       before it sees the reset, and each followed by an access in the first
       cycle after reset and a recovery
   * - ``reset_ring``
     - ``ring_rst_n`` alone in mid-traffic after even and odd numbers of
       handshakes, during BIST, which aborts, and while an update's handshake
       is open
   * - ``ring``
     - shift and update read-back, the clock-gate override switched during
       traffic, status captured while the counts step, polls right after a
       BIST start, and an update held behind a handshake, with completions in
       every cycle around each load
   * - ``random`` (seed 2)
     - the first run with another seed
   * - ``bist_first``
     - the first-fail capture (section 2.7) with faults planted by array,
       row and operation, polls at and around the capture edge, aborts at
       and around the failing read, and a core and a ring reset in mid-run
   * - ``ring_word_resets``
     - a control word shifted in across a two-cycle core reset, and one
       shifted in from ring cycle *m* + 2 after a ring reset of 2 to 5
       cycles, each read back through the ring and seen at a completion's
       error flag, with ring edges 0.4 and 1.0 ns after ``clk`` edges and in
       both phases of the ring's request

The ``workload`` run measures its figures at the ports and prints them as
given in the following table. Each bound is a sign-off goal, except the
wakeup's, which the interface fixes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - line
     - bound
     - on the RTL
   * - ``FIGURE read_pairs_per_cycle``
     - at least 4
     - 4.000
   * - ``FIGURE write_pairs_per_cycle``
     - at least 3
     - 3.000
   * - ``FIGURE checkpoint_pairs_per_cycle``
     - at least 2
     - 2.000
   * - ``FIGURE read_latency_cycles``
     - at most 4
     - 4
   * - ``FIGURE wakeup_cycles``
     - 2 (interface, section 5)
     - 2
   * - ``FIGURE passthrough_latency_cycles``
     - at most 4
     - 3

It also prints ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``,
which bound the activity window for power. All twelve runs pass on the RTL, and
sign-off's bench and mutant checks pass at both levels. The same runs are
repeated by sign-off on the synthesized and the final netlists.

Three mutants of the slice's default draw survive because they change no port,
and no test can show them. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no port shows it
   * - array enable held high in the completion path
     - the array reads in idle cycles, and no register takes the data
   * - BIST test enable stuck at 1
     - ``bist_enable`` equals ``bist_active`` at the slice's pins, so the
       array operates in exactly the same cycles
   * - ``cg_override`` inverted in the enable of the older result copy
     - the copy is clocked in idle cycles, and a select reads it only after a
       valid result

11 Sign-off
===========

Each level has its own sign-off configuration, ``rf_slice`` for the partition
and ``moundel_rf`` for the top, each including its level's limits. At both
levels sign-off runs the testbench on the RTL and on both netlists (from random
starts and from all ones), and checks coverage, mutants, equivalence of the
final netlist with the synthesized one and with the RTL, netlist structure,
clock-domain crossings, setup and hold in both modes at the slow and fast
corners with extracted parasitics and 5% OCV (10% on the arrays, which have a
typical view only), port budgets and clock skew at port registers, slew,
capacitance and fanout, placement, routing, antennas, the supply grid, static
IR drop against 0.6% (slice) or 1.8% (top), DRC and LVS. The slice is held to
M6 as its top routing and supply layer, and the top to M7 for routing and M9
for supply, with the throughput and latency figures of section 10 as goals.
The slice's configuration also holds its port budgets of section 8.2. The
top's run requires a passing run of the slice on the same GDS and RTL.
Sign-off times the top with the slice's Liberty as given and does not compare
the two levels' budgets. The project's own checks therefore cover flat
timing across the hierarchy, a scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after reset,
and the targets that sign-off does not measure (utilization, channel width,
outline, SLVT share, the tracks that the grid takes, clock insertion across the
levels and the drop of both levels at 1.25 times the peak power). ``make
checks`` runs them on the final netlists and the whole sign-off runs, and
``make checks-cases`` shows each failing on a bad input.

12 ECO 1
========

Release 1.2 adds the BIST first-fail capture (section 2.7) to the top as a
functional ECO on release 1.1's routed top database. The slices, every port,
the frozen RTL, testbench, model, constraints and both levels' flow scripts
stayed as release 1.1 has them, and the ECO is a stage of its own on the top's
final database. Release 1.3 applies the patches to ``rtl/``, ``model/`` and
``tb/`` and lays out both levels by a new run, so the ECO stage, its patches
and its sign-off configuration stay in the tree outside ``make signoff`` and
CI. They run at commit ``0033df5``, which this section describes.

12.1 Patches
------------

The RTL, model and testbench changes are patches in ``eco/``. ``make
moundel_rf_eco1-sources`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/moundel_rf_eco1/src`` and applies them with ``patch -p1``. The RTL
patch adds ``rf_bist_capture.sv``, sets ``RING_BITS`` to 53 in
``moundel_pkg``, gives ``rf_ring_control`` the capture's next value as status,
widens its snapshot to bits 48:0 with bits 48:33 masked like ``bist_done`` in
the snapshot that raises ``bist_run``, and instantiates the capture in
``moundel_rf``. ``rf_ring`` is unchanged in text and grows with
``RING_BITS``. The design description ``designs/moundel_rf_eco1.json`` names
the patched copy.

12.2 Netlist change
-------------------

The patched RTL is synthesized by the top's own synthesis rule, with the same
settings, into ``build/moundel_rf_eco1/1_synth.v``. The ECO stage reads
release 1.1's ``final.odb`` and this netlist and matches registers by name,
with the cell-type suffix that synthesis adds left off. Every register of the
new netlist that the database lacks, and every register whose RTL changed
(``u_ring.shift_register[36]``, which now takes bit 37 where it took
``ring_in``), gets the fan-in cone of its D pin copied from the new netlist.
A cone stops at register outputs, ports and slice output pins, which are
found in the database by name. Gates of the database that are left without a
load are removed, again until none is left. The stage stops with an error when
a register of the database changes its support (the registers and ports that
its cone reads) without being listed, or when a cone's input is missing from
the database. Sign-off's equivalence check compares the result with the
resynthesized netlist register by register.

12.3 Placement, clock and scan
------------------------------

Every cell of the start database keeps its place. The fill in a window around
the BIST controller, the ring and the ring control, 8 um beyond their cells,
is taken out. The new registers are put at the mean place of their module's
start cells (the capture's at the BIST controller's), each new gate at the
mean place of the registers whose cones hold it, and detailed placement
legalizes them into the window's free sites, each new cell with a free site on
either side to leave the router room.

The new loads of each signal that a cone takes from the start design
(register outputs, ports, slice pins and ``scan_en``) hang on a BUFx4f of
their own, fed from the copy of that signal in its buffer tree whose driver
stands nearest to them, broadcasts to the slices and the cones' own buffers
passed over. A start net
then takes one pin more, and no start driver sees the new loads.

The new flops of each clock get leaf buffers of their own, each for at most 16
flops (the tree's leaf size), split by height. A leaf buffer takes the master
of the nearest ungated start leaf and is driven from that leaf's input net,
so it stands level with that leaf in the tree and no start leaf takes more
load. Gated leaves are passed over, since the new flops run every cycle.

The new flops are made as ``SDFH*`` scan flops with ``scan_en`` on their scan
enable. The ``clk`` flops are split by height into groups of even size for
the chains among 32 to 34 that pass within 25 um of them, and the
``ring_clk`` flops form one group for chain 35. A group is threaded nearest
first from the chain's flop nearest to it, which
is never a synchronizer's first stage, and joins the chain between that flop
and its next link, through an HB2xp67 hold cell, since the new leaves run
later than the start flops beside them. Every group has an even number of flops, so that a chain
that returned its input uninverted still does.

12.4 Repair and routing
-----------------------

Slew, capacitance and fanout repair runs on the estimated wires of the new
nets, with every start net and cell held, so no start cell is resized. A
repair buffer that stands outside the window takes the fill around it out
too. The global router's layers and the M7 obstructions over the
slices are set as in the top's global routing. The wires of the new nets and
of the start nets that lost a pin are removed, a start net that only gained a
pin keeps its wires, and the global and detailed routers route those nets
with the other wires in place. The clock nets' wider spacing rule is set aside
while the detailed router works and put back after, since the router read the
start clock wires as markers under it and, repairing them, stopped on a
pass-through flop's pin (DRT-1231). The obstructions are removed, fill
goes back into the window, and the top's own final stage writes the final
database, DEF, netlist and parasitics, from which GDS is made as for the top.

12.5 Sign-off of the ECO
------------------------

``signoff/moundel_rf_eco1.toml`` includes the top's limits and adds a
``[frozen]`` table whose start is release 1.1's routed top database. It keeps
ports, pins, pin order, outline and placement, and lists each removed start
cell with its reason. Its synthesized netlist for equivalence is the
resynthesized patched RTL, its crossings are those of the top (the new status
fields join the snapshot's qualified scheme), and its goal is power at most
110 mW at the workload. Its levels check reads the slice's release 1.1 run.
