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

Sign-off of slack, clocks and electrical
----------------------------------------

``signoff run signoff/cmu.toml --only slack,clocks,electrical`` on this
database (its own ``--out``):

* ``clocks`` passes: port skew is within the 45.5 ps limit at every
  corner (top-13: 61.9 ps at SS). The check read FAIL only because the
  pending row ``cmu:clocks`` had nothing left to hold.
* Setup passes at every corner. Hold misses by 33.4 ps at FF on 60
  endpoints and by 19.2 ps at TT on 5, all at scan inputs of the output
  FIFO's store and the drain's band stage, and at D pins of the
  dispatcher's queue::

      fail hold/func/FF: -0.033363 ns (at least 0), u_output_fifo/out_data[20]$_DFFE_PP_/QN to u_output_fifo/u_queue/entries[720]$_DFFE_PP_/SI; 60 of 16676 endpoints miss

* Slew misses on 173 pins at SS, worst 0.579 ns against 0.32 ns at
  ``u_drain_band/out_data[47]`` and at the climb repeaters' inputs, and
  about 0.49 ns on the output FIFO's control nets along the band. The
  global routes had estimated none of them.

So the global routes' parasitics hid both: hold met at +10 ps there and
slew met, and both missed once the routes were extracted. The next run
(top-15) adds a repair on the extracted detailed routes.
