===============
Hand-off views
===============

``make handoff`` collects the views of each level for chip integration into
``build/handoff/rf_slice`` and ``build/handoff/moundel_rf``, and
``make checks-handoff`` reads them back. Both were run on copies of slice
run 12 after its ECO and of top run 14 (*Closure, round one*), taken outside
the build folder, since both levels' flows were in use at the time.

1 Views
=======

Each folder holds the GDS, the LEF abstract, Liberty at SS, TT and FF, the
final netlist, a SPEF per corner and the SDC of each mode. Their sources are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - view
     - ``rf_slice``
     - ``moundel_rf``
   * - GDS, netlist
     - the flow's ``final.gds`` and ``final.v``
     - the flow's ``final.gds`` and ``final.v``
   * - LEF
     - the flow's abstract of ``final.odb``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``final.odb``
   * - Liberty
     - the flow's views of ``final.odb``, one session a corner
     - ``write_timing_model`` on ``final.odb`` and ``final.spef``, one
       session a corner with that corner's cells and slice view only, with
       its clock tree paths written again by the script (section 3)
   * - SPEF
     - ``final.spef`` under each corner's name
     - ``final.spef`` under each corner's name
   * - SDC
     - ``constraints/rf_slice.sdc`` and ``rf_slice_shift.sdc``
     - ``constraints/moundel_rf.sdc`` and ``moundel_rf_shift.sdc``

The kit has one set of extraction rules, so each corner's SPEF is the same
extraction. The slice's Liberty views are taken only when their stamps name
the final database at its present content, because the slice's flow writes
the same files from its placed database too. The top's views are written
from the functional SDC with its driving cells ignored, as the slice's are,
so that no arc counts the input buffer. Top run 14 was built on the slice's
views from before the ECO, whose pins and outline the ECO left unchanged;
the top's Liberty here is written on the views after the ECO.

The first run on the copies took 102 s on four threads, and a second run
with the same inputs rebuilt nothing (7 s). After the fixes below, the run
rebuilt only the top's three Liberty views, whose script had changed, in
112 s::

  make handoff HANDOFF_SLICE=<copy of slice run 12> HANDOFF_TOP=<copy of top run 14> \
    HANDOFF_OUT=<own folder> HANDOFF_FLOWS=0 HANDOFF_THREADS=4

2 Read-back
===========

``make checks-handoff`` reads each level's LEF with the layout of its final
database and checks that every signal pin lies on the same edge in both. It
reads the LEF with each corner's Liberty in a session of its own and checks
that both have the same pins and directions, and that each clock pin has a
minimum and maximum clock tree path on both edges, the minimum no larger than
the maximum. At SS it compares the top's clock tree paths with the arrivals
at every register of a flat ``sta`` session of both netlists and their SPEF,
read as ``make checks-flat-timing`` reads them, and fails on a difference of
more than 5 ps. It then reads each level's netlist, SPEF and SDC into ``sta``
at each corner and mode, the top with the slice's view of the same corner,
and fails on any message while the netlist links or the SDC is read, on any
unconstrained endpoint that section 4 does not explain and on any unannotated
net. A view that is missing, a session that does not finish and a line that
it cannot parse fail too.

The first run took 296 s on four threads and failed 9 of its 64 items. After
the fixes of sections 3 and 4 the run took 546 s on four threads, of which
the flat session took about 200 s, and failed 1 of its 65 items::

  make checks-handoff HANDOFF_SLICE=<copy of slice run 12> HANDOFF_TOP=<copy of top run 14> \
    HANDOFF_OUT=<own folder> HANDOFF_FLOWS=0 HANDOFF_THREADS=4 CHECKS_THREADS=4 \
    CHECKS_LOGS=<own folder>/logs

The results before and after are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - item
     - ``rf_slice`` before
     - ``rf_slice`` after
     - ``moundel_rf`` before
     - ``moundel_rf`` after
   * - LEF pins on the layout's sides
     - pass, 264 pins
     - pass, 264 pins
     - pass, 1,740 pins
     - pass, 1,740 pins
   * - Liberty pins equal LEF pins
     - pass at SS, TT and FF (266 pins)
     - same
     - pass at SS, TT and FF (1,742 pins)
     - same
   * - clock latency, minimum no larger than maximum
     - pass, SS ``clk`` rise 290.6 to 369.3 ps
     - same
     - FAIL at SS, TT and FF
     - pass, SS ``clk`` rise 370.1 to 464.6 ps
   * - clock latency against flat arrivals, SS
     - not a partition's item
     - not a partition's item
     - not checked
     - FAIL, up to 16.6 ps short (section 3)
   * - netlist links, constraints match
     - pass in both modes at every corner
     - same
     - pass in both modes at every corner
     - same
   * - endpoints constrained, ``func``
     - pass at every corner
     - same
     - pass at every corner, 2 bounded by a path delay alone
     - same
   * - endpoints constrained, ``shift``
     - FAIL at every corner, 1,851 endpoints
     - pass at every corner, 1,851 untimed by OpenSTA (section 4)
     - FAIL at every corner, 1,280 endpoints
     - pass at every corner, 1,280 untimed by OpenSTA, 2 bounded
   * - nets annotated
     - pass, 25 open outputs without a net
     - same
     - pass, 25 open outputs without a net
     - same

The slack that ``sta`` reports on the views equals the sign-off figures of
both runs, before and after: the slice's worst setup is +8.2 ps at SS and its
worst hold +5.4 ps at FF, the top's +69.5 ps and +12.1 ps::

  note rf_slice slow func: worst setup 8.2 ps, hold 16.5 ps
  note rf_slice fast func: worst setup 232.2 ps, hold 5.4 ps
  note moundel_rf slow func: worst setup 69.5 ps, hold 36.1 ps
  note moundel_rf fast func: worst setup 320.0 ps, hold 12.1 ps

3 The top's clock latency
=========================

The top's Liberty gave ``clk`` a shorter maximum than minimum clock tree
path at every corner::

  FAIL moundel_rf slow: clock latency           clk rise min 370.1 ps above max 95.3 ps
  FAIL moundel_rf fast: clock latency           clk rise min 222.7 ps above max 67.8 ps; clk fall min 228.9 ps above max 69.9 ps

``write_timing_model`` picks the earliest and latest sink by its latency
with the slice's own tree counted, and then writes only the arrival at the
sink's pin, without derates. The rising maximum at SS was therefore the
latest slice clock pin (95.3 ps) without the slice's tree behind it (up to
369.3 ps in the slice's slow view). The falling minimum was a slice pin as
well (86.3 ps).

The view's script now writes both paths itself after ``write_timing_model``.
With the derates removed, it takes every register's arrival on each edge,
at its clock pin for a register of the top and at the slice's clock pin plus
the slice view's clock tree path of the same corner for a slice, and writes
the earliest and latest over the model's values. Its log names each sink::

  handoff: clk rise max clock tree path 464.589 ps at g_slice[4].u_slice/clk, model wrote 95.281 ps
  handoff: clk fall min clock tree path 388.022 ps at g_slice[1].u_slice/clk, model wrote 86.307 ps
  handoff: clk rise min clock tree path 370.143 ps at u_passthrough.north_valid$_SDFF_PN0_/CLK, model wrote 370.143 ps

Where the model chose a register of the top, the script gives its value to
within 0.001 ps, which holds for every ``ring_clk`` path too. The views'
``clk`` paths before and after are given in the following table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - rise, before
     - rise, after
     - fall, before
     - fall, after
   * - SS
     - 370.1 to 95.3
     - 370.1 to 464.6
     - 86.3 to 98.0
     - 388.0 to 479.4
   * - TT
     - 277.2 to 77.5
     - 277.2 to 347.8
     - 288.7 to 79.8
     - 288.7 to 359.5
   * - FF
     - 222.7 to 67.8
     - 222.7 to 283.5
     - 228.9 to 69.9
     - 228.9 to 295.2

Against flat timing at SS, the top's own registers agree and the slices'
do not::

  FAIL moundel_rf slow: clock latency against flat arrivals clk fall min 388.0 ps against 396.6 ps flat at u_passthrough.middle_data[162]$_DFF_P_/CLK; clk rise max 464.6 ps against 478.1 ps flat at g_slice[4].u_slice/port[2].u_read_port.stage3_select[1]$_DFF_P_/CLK; clk fall max 479.4 ps against 496.0 ps flat at g_slice[4].u_slice/port[2].u_read_port.stage3_select[1]$_DFF_P_/CLK

The rising minimum, a top register, is 370.1 ps in both. The slice's views
are written with an ideal slew at its clock pin. The slice alone, at SS,
gives its view's 369.3 ps to ``stage3_select[1]`` at a slew of 0 and
380.0 ps at 60 ps, so that inside the top the slices' registers are clocked
13.5 ps (rise) and 16.6 ps (fall) later than the views give, and the
earliest falling register is one of the top's. The cause lies in the slice's
own views, whose flow was not changed here, so the item stays failed.

4 Shift mode in sta
===================

In the shift mode every clock gate has ``SE`` held at 1. The gate's rising
arc from ``CLK`` to ``GCLK`` has no condition, and its falling arc has the
condition ``(ENA) + (!ENA * SE)``, which is true then, so OpenSTA disables
the rising arc and never launches the registers behind the gate. The same
endpoints are timed in the functional mode, and sign-off times the shift
mode in its own runs.

The read-back now finds each clock gate (``ICGx*_ASAP7``) whose ``SE`` or
``ENA`` is held at logic 1 in the mode, and the registers whose clock pins
lie in the fan-out of the gate's output. An unconstrained endpoint is
counted apart only when every startpoint in its fan-in is such a register,
and every other one fails. The count is written as a note that names the
rule as a limit of OpenSTA, and these endpoints are untimed, not passed::

  pass rf_slice slow shift: endpoints constrained none unconstrained, 1851 untimed behind held clock gates, 0 bounded by a path delay alone
  note rf_slice slow shift: OpenSTA limit, not a pass: 1851 endpoints untimed, each launched only by registers behind a clock gate whose SE or ENA is held at 1 (190 gates held), through which OpenSTA passes no rising edge; sign-off times them
  note moundel_rf slow shift: OpenSTA limit, not a pass: 1280 endpoints untimed, each launched only by registers behind a clock gate whose SE or ENA is held at 1 (3 gates held), through which OpenSTA passes no rising edge; sign-off times them

Every unconstrained endpoint of both levels falls under the rule at every
corner, such as ``u_storage.entry[53].half[1].stored[5]`` in the slice and
the pass-through registers behind ``u_passthrough.u_north_gate`` in the top.

5 Notes
=======

- ``check_setup`` lists the first stages of the top's two reset
  synchronizers as unconstrained, because ``rst_n`` and ``ring_rst_n`` have
  no input delay and only ``set_max_delay`` bounds them (+1201.6 ps at SS).
  The read-back counts an endpoint with a finite slack as bounded.
- Each level has 25 dummy loads of the clock tree whose outputs have no
  net, which ``report_parasitic_annotation`` lists as unannotated drivers.
  They are counted apart from the nets.
- ``make checks-case-handoff`` (27 s) fails on both of its bad cases in
  ``tests/cases/checks_handoff``. The first has a pin on the wrong edge, a
  Liberty pin that the LEF lacks, a clock pin with no tree path, a pattern
  that matches no port, an output without a delay, a net missing from the
  SPEF, and views missing for two corners and a mode. The second has a
  register behind a clock gate held open by ``scan_en`` in its shift mode and
  an output without a delay behind a register on the free clock. Its two
  endpoints behind the gate are noted and the output fails::

    FAIL case_gated slow shift: endpoints constrained 1 unconstrained: z; 2 untimed behind held clock gates

6 Not checked
=============

- ``make handoff`` on the flows' own build folders, where it first brings
  both flows up to date, was not run.
- The GDS files are copies and were not read back. DRC and LVS of both
  levels are sign-off's.
- The top's clock tree paths were compared with flat timing at SS only. The
  timing arcs of the top's and the slice's views were not compared with flat
  timing.
- The comparison with flat timing has no bad case of its own, and it failed
  on the views as delivered.
- The shift mode's endpoints behind the held gates are not timed by the
  read-back at any corner.
- The slice's abstract has no stamp in the copy of slice run 12, so its
  source is known only from its pins, which match the final database.
- The top's abstract has its supply pins at the ends of its M9 straps on the
  die's edges. The bump sites are not in it.
- The SDC files source the sign-off command's ``sdc.tcl`` for the mean clock
  arrival at the registers, which chip integration needs as well.
