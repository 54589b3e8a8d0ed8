====================
Design review record
====================

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and a second round of cases followed from a later
reading of the plan. The following table keeps each fault that held, its
severity, the fix now in the specification, and the testbench run or
implementation run that covers it. Bench runs are named by their ``+test``
plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - BIST started on a toggle of a ring bit, so a reset of either domain
       alone started it mid-traffic and overwrote the checkpoint.
     - high
     - BIST follows the level ``bist_run``, starts on its synchronized rising
       edge and aborts when it falls. Completions and recovery requests are
       ignored while it is high, and the checkpoint is undefined after a run.
     - ``reset_ring``, ``reset_core`` (with ``bist_run`` high and low, each
       followed by a recovery), ``bist`` (completions during BIST)
   * - R2
     - The clock-gate override opened the entry-half gates, so every entry
       captured port 0's broadcast byte.
     - medium
     - The override reaches the group gates and the valid-qualified pipeline
       gates only. The entry-half enable is the write decode, with ``scan_en``
       as test enable.
     - ``ring`` (override switched during random traffic)
   * - R3
     - A completion in cycle *r* − 1 and the first recovery read used the
       array at the same edges, and a port 3 read in cycle *r* − 1 met row 0.
     - medium
     - Recovery latency *L* = 7 and exact windows for port 3 reads and the
       thread's completions (interface, section 6).
     - ``recovery`` (completions to rows 0 and 63 and a port 3 read in cycle
       *r* − 1)
   * - R4
     - Counts, done and fail bits crossed to ``ring_clk`` bit by bit while
       changing, and an update that started BIST captured the old done.
     - medium
     - Controls load together on a synchronized request; status crosses by a
       snapshot and acknowledge; done rises after the last fail bit; the
       update that raises ``bist_run`` clears the ring's done.
     - ``ring`` (updates during a recovery with errors on consecutive rows and
       right after a BIST start)
   * - R5
     - Reset was stated in cycles that the synchronizers do not give, so
       operands appeared while the plan called the core in reset.
     - medium
     - Each reset is given in edges of its own clock, with the lists of what
       completes and what is lost (interface, section 9).
     - ``reset_core``, ``reset_ring`` (mid-traffic, with an access in the
       first cycle after reset)
   * - R6
     - Results on ports 0 and 2 to one half in one cycle: the file kept port
       2's data but a first-match bypass returned port 0's.
     - medium
     - One order everywhere: newest tag cycle, then highest port; select
       priority newer port 2, 1, 0, then older, then the file.
     - ``partial`` (same-cycle tags on ports 0 and 2 and on 0, 1 and 2, reads
       in the three following cycles, a completion)
   * - R7
     - M7 straps at the bump pitch could not carry the top's current between
       sparse M8 straps, for 3.7% drop against the top's 1.8%.
     - high
     - Dense M8 (2 um pairs at about 12 um pitch) and M9 (pairs at 25 um),
       both to the die edges, with sources at each bump's footprint.
     - the grid note's hand calculation; the top's sign-off IR run (first
       full pass)
   * - R8
     - The slice's M6 run between M7 taps was counted by neither level, and
       exceeded the slice's share at the arrays.
     - high
     - M7 pairs at x = 31 + 50\ *i* over the arrays, about 2 um of M6 per
       rail, wide M5 over the arrays, and the slice's sources on M6 at each
       M7 tap.
     - the slice's sign-off IR run with those sources (first full pass)
   * - S1
     - A ring reset alone after an even number of updates left the request
       toggle unchanged, so the core kept ``bist_run`` high; a core reset alone
       cleared the core's copy and BIST never restarted.
     - high
     - The ring starts a fresh handshake after its own reset and when it sees
       the core leave reset, whatever the toggle's phase.
     - ``reset_ring`` and ``reset_core`` after an even and an odd number of
       updates
   * - S2
     - A second BIST run reported the first run's done and empty fail bits,
       because the snapshot was taken before the controller restarted.
     - high
     - The core clears done and fail when a request raises ``bist_run``, and
       takes that request's snapshot after the clear.
     - ``bist`` (a passing run, an array fault, a second run that must fail)
   * - S3
     - A second recovery request or a BIST start during a recovery had no
       defined outcome, and ``op_ckpt`` carries no thread.
     - medium
     - Recovery requests are ignored for 70 cycles after an accepted one, and
       a BIST start returns only the rows due by *e* + 5.
     - ``recovery`` (a second request inside the window, a BIST start during
       a recovery)

Closure review
==============

The first full pass (slice run 11, top run 12) was reviewed against its own
sign-off reports, and the following faults held (C1 to C6). Closure rounds
one and two, and the read-back of the hand-off views, added C7 to C11, and round three C12. Round
four closed C7, and C12 is met without a diagnosed fix. Release 1.1 added
C13 to C18 from release 1.0's open findings, gives C12 its cause, and added
C19 to C21 while closing the top. Each
names the run that covers it, and *Moundel-RF runs* keeps the records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The grid note put the top's worst drop (3.07%) down to the bus lane's
       48 um gap between M7 pairs, but every pair at the 50 um pitch leaves
       the same gap. Sign-off's grid model feeds a slice at its pins' ends and
       middle, all tied together; the middle, x = 175.1 um, lies 6.4 um from
       the nearest M7 pair, and at slice 7 that run of M6 took 9.6 mV of
       21.5 mV, the M9 strap from the bump 7.3 mV and M8 3.5 mV.
     - high
     - An M7 pair over the slices' middle, east of the lane, and two M9
       straps of each net under each pad took it to 1.93% (top run 14), at
       the north strip's registers under the lane; an M7 pair down the
       lane's centre took it to 1.61% (top run 17).
     - the layer-by-layer drop of top run 12's grid and of the new grid
       (*Moundel-RF runs*, closure round one); the sign-off IR runs of top
       runs 14 and 17
   * - C2
     - Each slice draws 13.7 mW at the workload (16.7 mW while the arrays
       counted 1.5 mW more each), against the plan's 7.9 mW.
     - medium
     - None in the design: the entry gates close as they should and the
       workload is the requirements' peak (``checks-gates``); the excess is
       the write data and read selects that run the slice's length, toggling
       every cycle through about 1,800 buffers (3.3 mW), and the arrays'
       Liberty power (2.28 mW each, where the plan took 1.5 mW). The grid is
       sized for the measured figure.
     - ``make checks-gates``; the slice's sign-off power run
   * - C3
     - The slice's timing view gives 285 to 358 ps of clock insertion, where
       the targets check measured 388 ps on the extracted slice; the top's
       tree seemed balanced against the wrong figure. The check counted the
       SDC's BUFx2 driving cell on the slice's clock pin (43 ps); without it
       the extracted registers lie 318 to 376 ps behind the pin (345 ps on
       average), with the flow's and sign-off's parasitics alike.
     - medium
     - The check reads the slice's SDC without the driving cell, as the
       views do. The specification's 250 ps is re-derived from the measured
       tree, with its OCV cost stated.
     - ``make checks-targets``
   * - C4
     - Slew after routing was left to an ECO stage that never completed a
       run: 38 slice pins and 278 top pins over 320 ps. The slice's were
       long nets along its length from small drivers; 100 of the top's 106
       nets were scan flops' outputs reaching the next flop of their chain
       about 100 um away.
     - high
     - In the slice, a wire-length bound of 80 um at placement and global
       route repair, so that those nets are buffered before routing. In the
       top, the bus wires across the slices are kept from placement on and
       driven by a scan flop of one strength, so each register now drives
       its wire through a BUFx12f beside it, and scan hops over 40 um get a
       buffer. Top run 17 has 6 pins over, on repair buffers of long nets in
       the middle channel and the west column (open).
     - the sign-off slew checks of slice runs 12 and 14 (no miss) and top
       runs 14 and 17
   * - C5
     - The top's DRC gave 2,206 markers of M4.W.3, which the slice's own DRC
       windows had not reached: pdngen sized each M4 landing of the arrays'
       via arrays to the arrays' 96 nm pins, an even multiple of the 24 nm
       minimum width, and the arrays' layouts are empty.
     - high
     - The slice's power-grid stage makes those landings 72 nm.
     - the top's DRC in top run 14's sign-off run
   * - C6
     - The slice's detailed route took 3 h 35 min: 10,871 violations after
       its first pass, and two guide-tile passes on about one thread. The
       tree's double-spacing rule sat on 397 nets, most of them the root nets
       of the storage's entry-half gates inside the storage columns, where
       the router's last markers gathered.
     - medium
     - The rule stays on the 15 nets of the free-running trunk only; the
       route took 65 minutes in slice run 12, and an ECO stage routes the
       nets at the last markers again (22 to 11).
     - slice run 12's detailed route and ECO
   * - C7
     - The slice's clock slew at TT stayed over 60 ps through four attempts.
       In slice run 14 the tree had moved the read ports' stage-2 valid
       registers onto leaves 59 um away (74.7 ps on 7 pins). In slice run 15
       three pins of a gated leaf of the checkpoint's thread-1 stage-3 clock,
       whose registers span 96 um, read up to 72.4 ps, where the router drew
       53 um of the leaf on M2 (2.5 um in slice run 14, same tree).
     - medium
     - A register that no leaf buffer reaches within 30 um gets a leaf
       buffer of its own (slice run 15), and from slice run 16 on the same
       rule acts behind each clock gate, among that gate's own leaves.
       Slice run 16's sign-off run reads 46.6 ps at TT, no pin over. Sizing
       at the tree on estimated wires, the double-spacing rule on every
       clock net, and sizing with a far-load buffer in the ECO missed
       before. Closed.
     - the slice's sign-off clock checks, slice runs 11 to 16
       (*Moundel-RF runs*, closure rounds two to four)
   * - C8
     - The top's Liberty view from ``write_timing_model`` gave ``clk`` a
       maximum clock tree path (95.3 ps at SS) below its minimum (370.1 ps):
       the tool picked the latest sink counting the slice's own tree, then
       wrote only the slice pin's arrival.
     - high
     - The view script writes the clock tree paths again from each
       register's arrival, a slice's counted as its pin's arrival plus the
       slice view's own path.
     - ``make checks-handoff`` (*Hand-off views*)
   * - C9
     - The slice's Liberty views took its clock tree at an ideal slew on the
       clock pin, so the top's view was 13.5 ps short of the flat arrivals
       at SS (464.6 ps against 478.1 ps), and the top's tree was balanced
       on the same figure.
     - low
     - The slice's view script sets the clock pin's transition that the top
       delivers (84, 75 and 66 ps at SS, TT and FF, from top run 17's
       extracted wires); on slice run 14's database the slow view's clock
       tree paths grew by 13.1 ps. ``make checks-handoff`` on slice run 15
       and top run 20: the top's view gives 392.8 ps of latency where flat
       timing gives 390.7 ps. Closed.
     - ``make checks-handoff``, clock latency against flat arrivals
   * - C10
     - In the shift mode the test enable holds the storage's and the top's
       clock gates open, and OpenSTA then passes no rising edge through
       them, so 1,851 slice and 1,280 top endpoints are untimed in ``sta``
       on the hand-off views. Sign-off times them, and the functional mode
       times the same paths.
     - low
     - The read-back counts those endpoints apart from any other
       unconstrained one, which still fails it, and the integration notes
       state the limit.
     - ``make checks-handoff`` and its held-gate bad case
   * - C11
     - Top run 17 missed hold at FF by 27.2 ps on 37 endpoints and port skew
       at FF by 1.7 ps, on the scoreboard's registers behind twelve leaves
       of the tree that a BUFx16f from the tree's net repair
       (``max_length3179``) drove from the middle channel, 35 to 56 um away,
       over 2.7 kOhm of extracted wire: about 100 ps late.
     - high
     - A repair buffer that drives a cluster of loads far from it moves to
       their centre at the tree (top run 19 at global routing: hold at FF
       +13.6 ps before repair, against -1.3 ps in top run 17). Top run 20
       meets hold at FF (+11.8 ps in its sign-off run); port skew now
       misses at the east end instead (C12). The top's ECO stage stopped on
       DRT-1231 in all three of its runs and stays out of ``make signoff``;
       from top run 23 on, threshold swaps on the routed wires repair slew
       without routing (*Closure, round four*, section 4).
     - the top's sign-off slack and clock checks, top runs 17 and 20
   * - C12
     - The top's east end, which the tree reaches through six repeaters
       along the middle channel, is balanced against the other registers at
       SS on the tree's M5 wire estimate only. In top run 20 it came about
       20 ps late at FF at the estimate, and the routed repeaters added
       31 ps more (18 ps on the first repeater's net, drawn 32.5 um on M2):
       port skew 75.7 ps at SS, 37 of 784 port registers over 62.5 ps.
     - high
     - No change was made to the top's tree. Top run 21, the same flow on
       slice run 16's views (whose tree moved registers behind the clock
       gates), met port skew, and so do top runs 22 and 23: 31.3 ps at SS
       in top run 22's sign-off run, no port register over. Why the east
       end came back in line is given in C17; the check stays its cover.
     - the top's port-skew check, top runs 20 to 23
   * - C13
     - The slice's timing views carried no ``max_transition``, so the
       transition that the top delivers at the slices' input pins was judged
       by neither level, and the slice was signed off behind a BUFx2 driving
       cell. On top run 23's sign-off netlist and SS parasitics, 58 of the
       1,536 slice input pins lay over 320 ps (the worst 359.2 ps at
       ``g_slice[0].u_slice/rd_index[22]``) and 766 over 200 ps.
     - high
     - The slice has an input transition budget of 250 ps on data and
       control inputs and 100 ps at the clock pin (*Moundel-RF
       specification*, section 8.2). The flow times and repairs the slice at it, with a 10 ps edge
       for hold, the views carry it as ``max_transition``, and the top's
       repair, threshold swaps and sign-off hold each pin to it. Sign-off
       wants a driving cell on every slice input and then ignores the
       transition, so ``make checks-slice-inputs`` times the slice at the
       budget (*Power recovery, release 1.1*, section 3).
     - ``make checks-slice-inputs`` (slice run 19: setup +48.3 ps at SS,
       hold +8.1 ps at FF at the budget); the top's sign-off slew check, top
       runs 25 and 28 (no slice input pin over its budget)
   * - C14
     - The control nets from the west column to the eight slices
       (``cp_row``, ``cp_valid``, ``bist_pattern`` and their like) ran about
       180 um from BUFx2 repair buffers and passed the 320 ps slew limit in
       top run 23 only after threshold swaps (318.9 ps at ``place2792/A``).
     - medium
     - Every net that reaches eight or more slice inputs (138 nets) gets two
       planned drivers, each at the middle of four slices' pins beside the
       stack, placed before global placement and sized on the global routes
       to 180 ps at the pins. In top run 25 no slice pin is over 250 ps, but
       19 pins on the nets that feed the drivers lie over 320 ps (383.8 ps
       at ``broadcast83_south/A``): select outputs of the middle channel
       (AO21x1, INVx1) drove both drivers of a read-select bit, 106 um
       apart, over about 125 um of wire, which the global routes read at
       240 ps and sign-off's extraction at 384 ps. From top run 26 on each
       pair of drivers has a feed buffer of its own, which global placement
       puts between the source and the pair (138 BUFx4f). Top run 28 has no
       pin over the limit. Closed.
     - the top's sign-off slew check, top runs 25 and 28
   * - C15
     - The top passed hold at FF by 0.3 ps on one scan hop
       (``u_passthrough.middle_data[105]`` to ``u_read.op_valid[1]/SI``), 88 um
       along the middle channel between two leaves, where flat timing reads
       hold inside a level 4 to 6 ps worse than alone.
     - medium
     - Each chain's tour is shortened by reversing stretches (2-opt) with its
       ends held at the scan pins, which removed every hop over 88 um; the
       global-route stage repairs hold again while it reads under 12 ps after
       legalisation, and the swap stage takes cells on the last hold misses
       to a slower threshold flavour where setup allows. Top run 25 holds
       +13.8 ps at FF in its sign-off run, with setup +75.6 ps, and top run
       28, with the reference register of C20, +11.7 ps and +69.7 ps.
     - the top's sign-off hold check, top runs 25 and 28
   * - C16
     - The top's ``5_3_eco`` stage (rebuffering and routing again) stopped on
       DRT-1231 in each of its runs and never completed, yet stayed in the
       flow behind a switch.
     - low
     - Taken out of the flow: its script and rules are gone, and fill
       follows the threshold swaps (``5_3_swap``). The slice's own ECO
       stage, which completes, stays.
     - ``flow/moundel_rf/rules.mk``; top run 25
   * - C17
     - Why the top's east end came back in line between top runs 20 and 21
       (C12) was not analysed.
     - medium
     - The flow, constraints and hand-off scripts of the top were the same at
       both runs, and the slice's clock latency moves the east end and the
       rest of the top together, since one balance chain feeds both. The new
       slice views changed the top's synthesis and placement: in top run 21
       the centre of the east end's registers lay at x = 284.0 um, one
       repeater fewer along the middle channel than run 20's, and the router
       kept the chain on M4 where run 20 had a 32.5 um M2 detour (11.8 ps
       added at FF by the routed chain against 31.1 ps). On top run 23's
       routed wires the east end is 24.5 ps after the other registers at SS
       (42 registers, 539.5 ps against 515.0 ps), within the 62.5 ps port
       skew, but the tree still balances it on the M5 estimate only, so C12
       stays a weakness (*Power recovery, release 1.1*, section 6).
     - the top's port-skew check, top runs 21 to 25
   * - C18
     - ``repair_design`` at the top's global routing reported slew
       violations on the west column's broadcast nets and changed nothing.
     - low
     - All 22 were the drivers' own outputs (``place2786/Y`` 278.3 ps against
       its 256 ps target). The views gave the slice pins no limit, so the
       loads asked nothing, and the driver check judges a lumped load on the
       Liberty table (about 250 ps at the net's 42.6 fF), which leaves out
       the 180 um wire's resistance that made the 278 ps. With the views'
       ``max_transition`` the same command on the same database inserts 231
       buffers in 96 nets; the planned drivers of C14 now carry these nets.
     - top run 23's global-route database, read again
   * - C19
     - The top's hand-off view gave ``clk`` a clock latency 5.6 to 8.5 ps
       over the flat arrivals at SS in top run 25 (rising minimum 388.9 ps
       against 382.4 ps). On the slices' views the pair's BUFx16f sees each
       slice's whole clock pin capacitance (22.8 fF) at the pin and took
       66.5 ps, where with the slices' netlists and parasitics most of it
       lies behind the clock wire's resistance and the same buffer took
       58.3 ps. The slice views' clock pin slew (84 ps of top run 17's
       branch, 69 ps on top run 25's) moved their paths by 1.4 ps only.
     - medium
     - The top's view takes its clock tree paths from the flat arrivals of
       both levels, one session a corner (``flow/handoff/clock_arrivals.tcl``);
       the slice views take the clock pin slew that top run 25's branch
       delivers (69, 56 and 50 ps at SS, TT and FF). The read-back then
       compares the view with the same flat arrivals, so it checks the
       writing of the view and no longer the method (C8).
     - ``make checks-handoff``, clock latency against flat arrivals
   * - C20
     - The flow read the top's hold at FF 6.8 to 11.9 ps better than
       sign-off (top run 26: +11.5 against +4.7 ps; top run 27: +10.6
       against +3.7 ps at ``lk_index[15]``). The port budgets count from the
       register nearest the mean clock arrival, which the SDC picks on the
       parasitics loaded when it is read; every stage read it before its
       parasitics and named another register (``u_bist.address[0]``,
       273.2 ps at FF) than sign-off (``u_read.stage3_valid[0]``, 261.3 ps).
       Read again on the extracted wires, the flow gives sign-off's +3.7 ps.
     - high
     - The tree repair, global routing, swap and final stages read the SDC
       again once their parasitics are in. Top run 28: hold +9.8 ps at FF on
       the flow's extraction after the swaps. The slice's flow already reads
       its SDC again on the estimated wires after the tree and at global
       routing; its ECO reads it before the extracted wires and was not
       changed (slice run 19's sign-off run holds +8.1 ps).
     - the top's sign-off hold check, top run 28
   * - C21
     - The slices' scan ports stand at the south end of the west edge, up
       to 159 um from the north slices' chains. Timing-driven placement took
       out their port buffers, and the port's own driver reached a repair
       buffer beside the slice over 140 um of wire: 364.9 ps at SS at
       ``wire1940/A`` (``scan_in[28]``) in top run 27, and ``scan_out[28]``
       260.1 ps.
     - medium
     - Each scan port whose far end lies over 50 um away gets a row of
       BUFx4f between them, one for each 50 um, the nearest beside the pin
       (83 buffers on 32 ports, ``flow/moundel_rf/scan_chains.tcl``).
     - the top's sign-off slew check, top run 28

ECO 1 review
============

ECO 1's function (interface, section 10.1) and plan (specification, section
12) were reviewed before the RTL patch was written, by working the cases of a
fault seen only in the checkerboard pass, two arrays failing at one compare,
aborts at, before and after the first failing compare, core and ring resets in
mid-run, snapshots during a handshake and at the capture edge, the operation
map, and the physical plan through the frozen RTL and flow. The capture's
timing held in every case worked, and a simulation of the controller matched
the operation map for all 1,280 operations. The following table keeps the
faults that held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The integration notes still gave a 37-bit ring. A driver shifting 37
       bits into the 53-bit ring loads bits 40:37 of the last status as its
       controls: after a clean run BIST never starts and the poll waits
       forever, and after a capture of array 6 the write that should clear
       ``bist_run`` sets it and ``ecc_inject`` = 3.
     - high
     - The integration notes give 53 bits, bits 52:37 and a 58-cycle poll,
       and say that a 37-bit driver loads wrong controls. The testbench and
       model take the ring's length from ``RING_BITS``.
     - ``bist``, ``ring`` and ``bist_first`` through the 53-bit ring
   * - E2
     - The plan did not say that the snapshot which raises ``bist_run`` masks
       the capture. The capture is cleared only at *e* + 2, so that snapshot
       would show the previous run's capture beside a zero ``bist_fail``.
     - medium
     - Bits 48:33 of the snapshot are masked like ``bist_done`` and
       ``bist_fail`` in the load that raises ``bist_run`` (specification,
       sections 2.7 and 12.1).
     - ``bist_first`` (a poll right after a start that follows a failing
       run)
   * - E3
     - The plan removed and put back all fill, which the frozen placement
       check counts as start cells moved, and placed repair buffers after
       fill had taken every free site. Chains 32 to 34 end by the scan pins,
       far from the ring, so a group at a chain's end adds hops of 50 to
       110 um, which the top's own flow buffers beyond 40 um.
     - medium
     - Fill is taken out only in a window around the BIST controller, the
       ring and the ring control, and put back there after repair. Each
       group of new flops joins its chain after the chain's flop nearest to
       it, inside the window, so no new hop crosses the block.
     - the ECO stage's placement check, sign-off's frozen and slew checks
   * - E4
     - About 62 new ``clk`` flops on the nearest leaves would raise those
       leaves' loads two- to fourfold and clock every start flop on them
       later, against release 1.1's flat hold margin of +4.8 ps at FF.
     - medium
     - The new flops of each clock get leaf buffers of their own, at most 16
       flops each, of the nearest start leaf's master and driven from that
       leaf's input net, so no start leaf takes more load.
     - sign-off's hold check at FF and the flat timing check on the ECO'd
       top
   * - E5
     - The routed top database holds no M7 obstructions over the slices and
       no global-routing layer setting, so a rerouted ``bist_fail`` net from
       an east slice could take M7 over a slice.
     - medium
     - The ECO stage sets the top's global-routing layers and obstructions
       before its incremental routing and removes the obstructions after
       detailed routing.
     - the ECO stage's routing, sign-off's routing check
   * - E6
     - The operation map stood in the specification only, the interface gave
       the checkerboard as *j* xor *a* for every bit *j*, and the array edge
       *X* + 2, which a bench needs to arm a fault for the checkerboard pass
       alone, was not in the interface.
     - low
     - The map, the stuck-bit rule and *X* + 2 are in the interface (section
       10), whose checkerboard reads *j*\ [0] xor *a*\ [0].
     - ``bist_first`` (faults in each background)

Faults found after release 1.2
==============================

The following table keeps two faults found in release 1.2 after its
sign-off, with the fix that release 1.3 carries. The ring's RTL is the same in
releases 1.0 to 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A control word with bits 3:0 = 1000 is shifted in, and ``rst_n`` is
       held low for two cycles after its fifth shift. The ring's fresh
       handshake after the core reset captures the status into bits 52:4 in
       the middle of the shift, and the update loads 0000. A word shifted in
       from ring cycle *m* + 2 after a ring reset is lost the same way to
       the defaults' handshake, whose capture falls at edge *m* + 6.
     - high
     - Only a handshake that an update starts captures status. The ring's
       own handshakes after either reset write nothing into the shift
       register (interface, sections 8.2, 9.1 and 9.2).
     - ``ring_word_resets``
   * - F2
     - The floorplan and targets checks held the slice at 47.06%, the figure
       that the fixed outline gives since release 1.1's write-data gating,
       in place of the 46% start that the requirements set, so both passed
       on the miss.
     - medium
     - Both checks hold 46% again. The miss stands in ``signoff/pending``
       at 47.06% under ``rf_slice_utilization``, and both checks end OPEN
       on it, as a listed miss only at that figure (specification,
       section 6.1).
     - the floorplan check in CI, ``make checks-targets``
