top-16: repeater islands, grid vias over the tile edges, wider margins on the global routes
=========================================================================================

This run builds the top from the frozen RTL (``c8f92bf``) on tile-10's
views and GDS, with ``make final-top`` and ``TOP_CORES=12``, from top-14's
synthesis. It answers top-14's three open misses at their causes.

Causes found on top-14
----------------------

* Slew on the climb to the north band. The gaps between the northern
  tiles have no rows, so each of top-14's 68 climb repeaters was legalized
  into the channel (y = 174 um) or the band (y = 338 um), at one end of the
  climb. The band clock's two gap repeaters went the same way. The routed
  net ``u_drain_band/net10737`` ran 167.5 um on M3 from a BUFx3 to its
  repeater at (85.4, 338.6): 6.1 kohm and 39.2 fF extracted, against about
  30 fF that the layer model gives for that route.
* Hold in the band. The worst path (-33.4 ps at FF) launches from an
  output FIFO register on the band clock built in ``post_cts.tcl`` and is
  captured by a store register clocked through ``wire10810``, a buffer that
  the tree's long-wire repair put in the band above the tiles. The capture
  clock came 133 ps after the launch clock at FF. The repair on the global
  routes had left +10 ps there with three hold buffers.
* VDD drop. The tile grid's halo of 0.54 um stopped the M5 straps at
  y = 167.107 um, above the VDD rail of the first row over the southern
  tiles (y = 166.59 um), which then reached the grid only in the gaps and
  over the slot. The worst cell stood on that rail at x = 392.7 um
  (0.6727 V).

Changes
-------

* ``geometry.tcl``, ``tiles.tcl``: an island of 24 rows at mid-height in
  each of the two gaps, kept free of global placement by a hard blockage
  that ``climb_repeaters.tcl`` removes before it places the repeaters in
  four columns there. ``post_cts.tcl`` puts the band clock's gap repeater
  in the same island.
* ``pdn.tcl``: tile grid halo 0.27 um north and south. The floorplan then
  has 353 VDD vias along the first row over tiles 6 and 7 (x = 370 to
  510 um), against 199 on top-14.
* ``config.mk``, ``post_global_route.tcl``, ``scan_hold.tcl``: the repair
  on the global routes keeps 30 ps of hold (10 ps before), scan inputs in
  the band 50 ps, and ``repair_design`` 30% of slew and 20% of capacitance.
* ``routing_layers.tcl``: no region adjustment over the slot (see below).

Global route
------------

With the slot's regions, global routing did not converge. Each region edge
left a column or row of global-routing cells with 3 horizontal tracks: 39
of the last 45 overflowing cells lay in the column x = 306.09 um, the
corner's east edge. The three variants were then routed alone on the tree
(``global_route`` with 4 threads each)::

    top-14's regions                 48 cells over after 25 rounds, 28 rounds run
    regions on the router's grid    131 cells over after 25 rounds, 28 rounds run
    no regions                        converged after 10 rounds

The flow then converged after 5 rounds. The hook::

    post_global_route: unrepaired slow setup WNS -45.0 ps, TNS -390.6 ps, hold WNS 9.7 ps
    post_global_route: after repair_design slow setup WNS -67.0 ps, TNS -469.1 ps, hold WNS 3.4 ps
    [INFO RSZ-0046] Found 8518 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    post_global_route: after repair_timing slow setup WNS -40.3 ps, TNS -80.2 ps, hold WNS 50.1 ps
    post_global_route: after repair_timing fast setup WNS 127.9 ps, TNS 0.0 ps, hold WNS 22.0 ps
    post_global_route: 2111 delay buffers ahead of scan inputs
    post_global_route: repaired fast setup WNS 127.9 ps, TNS 0.0 ps, hold WNS 28.0 ps

The hold repair took most of the hook's 89 minutes (top-14: about 10), and
ended 8 ps short of its margin, which the scan-input loop then took up
with 2,111 delay buffers on 1,176 scan inputs.

Detailed route and final
------------------------

Detailed routing took 96 minutes (top-14: 27). The first pass read
16,466 violations (top-14: 1,601), and the last few, all in the channel
at the corner drain stage (x = 219 to 228 um, y = 167 to 173 um), took
eight passes to clear. It ended with none. The final report::

    final: slow setup WNS -19.4 ps, TNS -199.1 ps, hold WNS 8.8 ps
    final: fast setup WNS 130.5 ps, TNS 0.0 ps, hold WNS 8.0 ps

The top holds 61,239 cells without fill (top-14: 49,494), 17,338 of them
repair buffers (top-14: 5,688). Nearly all of the difference is hold
delay on the global routes.

Sign-off
--------

The whole run in both modes (``runs/top-16-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - top-14
     - top-16
   * - ``slack``
     - setup +31.1 ps at SS; hold -33.4 ps at FF on 60 endpoints
     - hold met at every corner; setup -10.5 ps at SS on 12 endpoints,
       and ``scan_out[1]`` -9.9 ps against its output budget
   * - ``electrical``
     - 173 pins over the slew limit, worst 0.579 ns
     - 1 pin, ``wire10822/A`` at 0.329 ns
   * - ``ir``
     - VDD 3.899%, fail
     - pass: VDD 1.38% (worst in the island at x = 88 um), VSS 1.98%
   * - ``clocks``
     - pass
     - clock slew 188 ps against 60 ps at TT on two register clock pins
       of the dispatcher. ``u_dispatch/credits[20]`` hangs directly on
       the tree's level-5 net ``clknet_5_1_0_clk_regs``, beside seven leaf
       buffers, about 95 um from its driver; which step put it there is
       not yet traced
   * - ``drc``, ``lvs``
     - pass
     - pass

The run read SIGNOFF FAIL with 25 checks passed. ``ir`` failed only
because its pending row from top-14 had nothing left to hold, and the row
is removed. ``clocks`` failed with no pending row, and ``cmu:clocks`` now
holds it. ``record`` waits for a signed-off database.

The worst setup path starts at ``fft_ready`` and runs through three hold
buffers that the repair put on the port's path at the 30 ps margin::

    fail setup/func/SS: -0.010451 ns (at least 0), fft_ready to u_output_fifo/skid_data[18]$_DFFE_PP_/D; 12 of 16676 endpoints miss

``wire10822`` stands in the south margin under tile 7 and is driven from
(510.5, 166.6) um, 184 um up the east edge, by a buffer of the repair on
the global routes.

So the islands and the grid's halo cured slew and drop at their causes,
and hold is met, but a 30 ps hold margin over every endpoint is the wrong
tool: it added about 11,600 buffers and took setup from +31.1 ps to
-10.5 ps on a port path where the margin was not needed. The hold misses
of top-14 lay at scan inputs and queue registers in the band and at the
notch. The next run should keep the flow's 10 ps margin and add delay
only where the extracted routes were seen to lose it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report-top`` on the final database and SPEF
     - PASS. clk port registers 459.2 to 503.2 ps at SS (mean over all
       registers 490.9 ps); tile pins within 38.2 ps at SS (top-14:
       19.3 ps)
   * - ``make floorplan-check-top`` on the final database
     - all passed
   * - ``make slvt-top`` on the final database
     - 2.2% SLVT of 58,148 cells
   * - ``make near-critical-top``
     - 138 setup endpoints within 40 ps of zero at SS (top-14: 4), against
       2,907 cells that the ECO may touch
   * - ``make scan-shift-top``
     - PASS, 6 chains
   * - ``scripts/ir_budget.py``
     - PASS: VDD 0.412% (tile-10) + 1.381% = 1.793%; VSS 0.355% + 1.980% = 2.335%
   * - ``make flat-timing`` (``runs/top-16-flat.txt``)
     - FAIL. Setup at SS -13.9 ps flat into tile 0 through its inputs,
       where the tile's view reads +7.3 ps, and the top's own -10.5 ps;
       hold at FF -0.6 ps flat into tile 7 through its inputs, where the
       view reads +9.9 ps

Not run on top-16: the four-state runs on its netlist and the 1.15 GHz
ECO.
