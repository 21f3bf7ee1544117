top-14: port clock tuned on the global routes, climb repeaters, slot corner margins
===================================================================================

This run builds the top from the frozen RTL (``c8f92bf``) on tile-10's
views and GDS, from synthesis to GDS, with ``make final-top`` and
``TOP_CORES=12``. Against top-13 it adds three things:

* ``flow/cmu/climb_repeaters.tcl`` (after global placement): one repeater
  in the column gap on each net that climbs from below the northern row
  to the north band. It found 68 such nets::

      climb_repeaters.tcl: 67 repeaters in the gap at x = 85.800 um
      climb_repeaters.tcl: 1 repeaters in the gap at x = 171.576 um

* ``flow/cmu/post_global_route.tcl`` (after global routing, with the
  flow's own repair there skipped): the clk port registers' arrivals from
  the registers' mean, measured on the global routes as sign-off measures
  them, moves late leaves up the tree or delays early ones into +-30 ps,
  then runs the flow's ``repair_design`` and ``repair_timing``, and delays
  scan inputs that the repair left under the hold margin.
* ``flow/cmu/routing_layers.tcl``: the slot's northwest corner keeps the
  channel's routing margins. A rehearsal of the same flow on the placed
  tile's views (an ideal tile clock, so 24 delay buffers a tile) failed
  global routing there, with 540 overflow on M6 after 50 rounds and 50
  more; top-13's last boxes were at the same place.

Global route
------------

Global routing converged after 11 extra rounds with no overflow (top-13:
25). The port registers already lay inside the window, so the hook moved
no leaf::

    post_global_route: 220 clk port registers
    post_global_route: port registers from the mean, round 0: slow -24.7 to 12.4 ps, fast -20.3 to 15.1 ps
    post_global_route: after repair_timing slow setup WNS -24.7 ps, TNS -54.9 ps, hold WNS 19.4 ps
    post_global_route: after repair_timing fast setup WNS 147.6 ps, TNS 0.0 ps, hold WNS 10.0 ps

``repair_design`` found 23 slew violations there and inserted 25 buffers;
no slew or capacitance violation was left on the global routes.

Detailed route and final
------------------------

Detailed routing took 27 minutes and ended with no violation (top-13:
1 h 40 min on 8 threads). The final report::

    final: slow setup WNS 31.1 ps, TNS 0.0 ps, hold WNS -36.4 ps
    final: fast setup WNS 192.0 ps, TNS 0.0 ps, hold WNS -33.4 ps

The flow's hold figure includes paths from ``scan_en`` to the register
file's SE pins (-36.4 ps), which the flow's constraints leave free and
which no sign-off mode times, since both fix ``scan_en``.

Sign-off
--------

A first run of ``signoff run signoff/cmu.toml --only
slack,clocks,electrical`` (its own ``--out``) gave the same three verdicts
as the whole run below, in 4 minutes. The whole run in both modes
(``runs/top-14-signoff.txt``) took 26 minutes and passes 25 checks, among
them ``drc``, ``lvs``, ``levels`` (on tile-10's run), ``goals``,
``power`` (459.8 mW) and ``rtl``. It reads SIGNOFF FAIL for two reasons:

* ``clocks`` passes, and failed only because the pending row
  ``cmu:clocks`` had nothing left to hold. Port skew is within 45.5 ps at
  every corner (top-13: 61.9 ps over). The row is removed.
* ``ir`` fails with no pending row: VDD drops 3.899% (27.3 mV) against
  2.5%, where top-13 dropped 1.908% on the same grid. Every point below
  2% lies in one row, the strip's first above tiles 6 and 7 (y = 166.6 um,
  x = 370 to 510 um), where the east spine stage's registers and a clock
  buffer stand in this placement. The cause is not yet traced; the row
  ``cmu:ir`` now holds it. VSS drops 1.139%. One reading of the grid
  there (x = 370 to 510 um, y = 165.5 to 168 um): VDD has 199 vias and
  VSS 241, on the same strap layers, which fits a VDD rail joined to the
  grid through fewer vias than VSS, but does not yet show why top-13's
  placement on the same grid dropped half as much.

Still open, each in ``signoff/pending``:

* Setup passes at every corner (+31.1 ps at SS). Hold misses by 33.4 ps
  at FF on 60 endpoints and by 19.2 ps at TT on 5, all at scan inputs of
  the output FIFO's store and the drain's band stage, and at D pins of
  the dispatcher's queue::

      fail hold/func/FF: -0.033363 ns (at least 0), u_output_fifo/out_data[20]$_DFFE_PP_/QN to u_output_fifo/u_queue/entries[720]$_DFFE_PP_/SI; 60 of 16676 endpoints miss

* Slew misses on 173 pins at SS, worst 0.579 ns against 0.32 ns at
  ``u_drain_band/out_data[47]`` and at the climb repeaters' inputs, and
  about 0.49 ns on the output FIFO's control nets along the band. The
  global routes had estimated none of them: one repeater a net leaves
  segments of about 110 um, which routed in detail still reach 0.55 ns.
* ``record``: the top is not signed off, so no ``--record`` run was made.

So the global routes' parasitics hid both hold and slew: hold met at
+10 ps there, and slew met. top-15 tried a repair on the extracted
detailed routes.

Own checks
----------

Each ran on this run's final database and extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report-top`` (``runs/top-14-clock.txt``)
     - PASS. clk port registers 465.8 to 517.9 ps at SS against a mean
       of 494.1 ps over all registers; tile pins within 19.3 ps at SS
       (top-13: 53.6 ps); aclk 49.5 ps later than its clk partners at SS
       and 1.2 ps earlier at FF
   * - ``make floorplan-check-top`` on the final database
     - all passed
   * - ``make slvt-top`` on the final database
     - 3.9% SLVT of 46,495 cells
   * - ``make near-critical-top``
     - 4 setup endpoints within 40 ps of zero at SS (top-13: 24), against
       2,324 cells that the ECO may touch
   * - ``make scan-shift-top``
     - PASS, 6 chains in 845 s
   * - ``scripts/ir_budget.py``
     - FAIL on VDD: 0.412% (tile-10) + 3.899% = 4.311%; VSS passes,
       0.355% + 1.139%
   * - ``make flat-timing``
     - FAIL on the top's own hold misses at FF (-33.4 ps, flat and
       abstract alike); met at SS (setup +30.7 ps, hold +1.3 ps). Into the
       tiles: setup +30.7 ps flat against +50.8 ps on the abstract view at
       SS, hold +6.5 ps flat against +9.9 ps at FF
       (``runs/top-14-flat.txt``)
