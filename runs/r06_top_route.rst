==================
Top level routing
==================

Top run 10 took the top from synthesis to GDS on the slice's views written from
its repaired clock tree (slice run 10, stage ``4_2_cts_repair``), since the
routed slice was not ready when the top started. The stages up to global
routing ran on four threads, and detailed routing on six.

A first attempt used the views of the placed slice. Those have no clock tree,
and their clock tree path came out at 1,146 ps, so the top's tree delayed its
own registers to 1,157 ps to match it and the tree step ended 738 ps short of
setup. It was stopped. From the repaired tree the slow view gives 284 to
339 ps, and the top's tree then put its registers at 504 ps against the
slices' 188 ps at their pins plus 312 ps inside::

  cts: 7 balance buffers, slices' registers -0.2 ps against the top's
  clk registers  1328, arrival 488.8 to 521.6 ps, mean 503.7 ps
  slice pins        8, arrival 180.4 to 195.7 ps, mean 188.1 ps, plus 311.8 ps inside

Global routing had no overflow, with M7 at 19.6% and M2 at 14.1%. The
detailed router left 17 markers by its seventh pass and then spent about
nine minutes on each further pass without removing one, so the flow now stops
it after the seventh. Every marker but one is an M6 spacing between a top
wire and a slice's VSS strap at the slice's west edge, where the slice's M6
pins stand 0.1 um from the strap (*Slice storage columns and detailed
routing*). The last one lies between the ``ring_clk`` and ``ring_update`` pins
on the die's west edge.

::

  violation type: Metal Spacing
      srcs: net:VSS net:net2683
      bbox = (24.0000, 93.6640) - (24.0690, 93.7000) on Layer M6

Filler placement first stopped on DPL-0050, since the top uses RVT and SLVT
cells, whose implants need their own fillers. The GDS merge stopped on the
slice's empty arrays until the top allowed them empty, as the slice does.

The whole sign-off run of the top was made with the routed slice's views, so
it also shows where the early views differ from the final ones. Its results
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - result
   * - slack
     - setup met in both modes at every corner; hold missed by 7.6 ps at FF in
       func mode (76 endpoints, ``rd_index`` into ``u_read.slice_index``) and
       by 76.7 ps at SS in shift mode (``scan_in[33]`` to the scoreboard's
       scan input)
   * - electrical
     - 394 pins over the 320 ps slew limit at SS, the worst on the
       scoreboard's scan inputs (600 ps)
   * - clocks
     - 33 of 1,382 clock pins over 60 ps at TT, the worst 91.7 ps at the
       pass-through's output register
   * - crossings
     - 32 paths from the top's ``scan_in`` ports into the slices' scan inputs
       with no listed scheme in func mode
   * - routing
     - the 16 M6 spacing markers at the slices' west edges
   * - macros
     - the slice's LEF differs from the one that the top was made with, since
       the routed slice blocks M1 to M6 from 0.019 um to 23.198 um in
       height, where the early abstract blocked 0.247 to 22.973 um
   * - lvs
     - six shorts, three of them the slice's own west-pin shorts seen
       through its GDS
   * - ir
     - 2.37% (16.6 mV) on each rail at the pass-through's north registers
       under the lane (x = 156 um, y = 212 um), against 1.8%; the lane's 48 um
       gap between M7 pairs leaves those rows without a strap above them
   * - passed
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, placement, grid, power, corners, parasitics, sdc,
       constrained, exceptions

The top must be built again on the routed slice's views, which the flow does
when the slice is routed first (``make signoff``). Run 11 did that in 77
minutes on six threads. Its tree balanced the top's registers (524 ps) against
the slices' pins (185 ps) plus 324 ps inside, from the routed slice's view, and
the flow's final report gives +50.8 ps of setup at SS and −0.6 ps of hold at
FF, with 17 router markers of the same kind as run 10's. It has no sign-off run
yet.

Flat timing
===========

The project's flat timing check read both final netlists as sign-off wrote
them, each slice's copy with the slice's own extracted parasitics, and timed
both modes at SS and FF, one session each (``make checks-flat-timing``). Its
results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst hold path
   * - func, SS
     - +32.6
     - +17.7
     -
   * - func, FF
     - +337.7
     - +4.8
     -
   * - shift, SS
     - +945.8
     - −50.8
     - ``scan_in[33]`` to ``u_scoreboard.ready[57]``, three endpoints
   * - shift, FF
     - +1098.9
     - −22.8
     - the same three paths

In func mode the flat figures pass where sign-off, which times the slices by
their Liberty views, found hold 7.6 ps short at FF, so the views are pessimistic
against the routed slice by at least that much at the slice's inputs. The
shift-mode misses are on the top's own scan inputs. The flow repairs hold with
the functional constraints, in which the scan inputs have only a 750 ps bound
and no input delay, so those paths were never repaired. The same missing
input delay makes sign-off's crossings check take ``scan_in`` as asynchronous
in func mode.
