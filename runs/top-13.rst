top-13: the frozen RTL routed, with the drain stages over their pins
=====================================================================

This run takes top-12's synthesis and floorplan (the frozen RTL,
``c8f92bf``) through placement, the tree, global and detailed routing and
the final report, with the drain stages of ``channel.tcl`` spread over
their tiles' drain pins. Placement, tree and routing used tile-08's views,
whose abstract is the same as tile-09's. The final report, the GDS merge
and sign-off used tile-09's views and GDS. ``TOP_CORES`` was 8.

.. image:: top-13-top.png

Cause and fix
-------------

top-11's global route ended with 406 overflow at x = 229 to 231 um in the
channel. The corner stage stood packed east of the drain pins of tiles 2
and 5 (x = 222.8 to 231.8 um), so both tiles' 64-bit drain buses and the
stage's own output crossed the spine there, about 338 horizontal wires in
a channel of 10 um. The corner, middle and far drain stages now spread
bit by bit over the span of the tile's ``drn_data`` pins, read from its
LEF::

    channel.tcl: 66 registers in corner from x = 222.804 um, 5 columns 1.890 um apart
    channel.tcl: 66 registers in drain_middle from x = 136.998 um, 5 columns 1.890 um apart
    channel.tcl: 66 registers in drain_far from x = 51.246 um, 5 columns 1.890 um apart

Each drain bus now rises straight into its stage, and only the spine and
one drain bus run along the channel at any x.

Global route
------------

The global route ended with no overflow on any layer, after 25 of its 30
extra rounds. The boxes left at round 20 (11, each over by one track) lie
no longer at the corner stage but at the northwest corner of the shared
slot (x = 260 to 300 um, y = 120 to 166 um), where the dispatcher's queue
feeds the dispatch stage in the channel::

    M6             1264751         74862            5.92%             0 /  0 /  0
    Total          6600426        727052           11.02%             0 /  0 /  0

Detailed routing took 1 h 40 min and ended with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow or DRC
   * - legal placement, ideal clocks
     - -27.9 (top-12: -19.9)
     - -14.5
     -
   * - clock tree, repaired (``post_cts.tcl``)
     - +30.4
     - -24.6
     -
   * - global route, repaired, route estimates
     - -56.9 (``scan_in[0]`` into tile 0)
     - -61.9
     - 0 overflow (top-11: 406)
   * - final, extracted
     - +22.3 at SS
     - -69.4 at FF
     - 0

After the tree, ``post_cts.tcl`` put the 134 FFT port registers 0.9 ps
before the registers' mean at SS and 4.6 ps after it at FF, on placement
parasitics. 24 setup endpoints lie within 40 ps of zero at SS
(``make near-critical-top``), against 2,393 cells (5% of 47,873) that the
raised clock's ECO may touch.

Sign-off
--------

The whole sign-off run in both modes is in ``runs/top-13-signoff.txt``.
It ran with top-10's pending rows and ends ``SIGNOFF FAIL``, with 23
checks passed, because ``power``, ``ir`` and ``rtl`` now pass and their
rows had nothing left to hold. The rows are removed, so the same run now
reads OPEN. Setup is met in every corner and mode (+21.2 ps), and
``drc``, ``lvs``, ``levels`` (on tile-09's passing run) and the goals
(outline 181,190 um2, 373 atoms per 1,000 cycles) pass. ``power`` gives
460.2 mW with each tile at its own 54.21 mW, and ``ir`` drops 1.908% on
VDD and 0.795% on VSS from the bump array, so ``scripts/ir_budget.py``
passes at 1.10 GHz (sum 2.320% on VDD). ``rtl`` passes, and no register is
unmatched or differs (top-10: 941 unproved). 25 of its 24,745 compare
points stay undecided and rest on 20,000 random cycles: bits 95 and 143
of the dispatch word along its whole path (the B-spline output word, five
words of the dispatcher's packed queue store and its output, the
dispatch register and the four spine stages) and ``u_bspline.held_x[23]``.
So the packed arrays are matched but not all proved. The misses are:

* Hold, 117 endpoints at FF (-69.4 ps), all on scan paths between
  neighbouring registers of the output FIFO and the dispatcher's queue.
  The FIFO head hangs on the early branch and its neighbours on the
  chain do not, so a chain hop crosses up to 175 ps of clock at FF::

      fail hold/func/FF: -0.069358 ns, u_output_fifo/u_queue/out_data[60]$_DFFE_PP_/QN to u_output_fifo/u_queue/out_data[59]$_DFFE_PP_/SI; 117 of 16676 endpoints miss

* Port skew, 61.9 ps at SS against 45.5 ps. The early branch now brings
  the FFT port registers 62 ps ahead of the mean, where the tree's
  estimate had them 0.9 ps ahead. The routed branch is faster than the
  estimate of ``set_wire_rc -clock -layer M5``::

      fail port_skew/func/SS/clk: 0.061883 ns (at most 0.04545), u_output_fifo/skid_data[9]$_DFFE_PP_/CLK at 0.4569, mean 0.5188; 65 of 222 port registers over

* Slew, 71 pins at SS, worst 0.504 ns against 0.32 ns on the band stage's
  inputs. The net from ``u_drain_west2`` in the channel climbs about
  170 um to ``u_drain_band`` in the north band with no repeater.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing`` (``runs/top-13-flat.txt``)
     - FAIL on the top's own hold misses above (-37.6 ps at SS, -69.4 ps
       at FF). Setup +0.3 ps at SS into tile 0's inputs, where the
       abstract view reads +21.2 ps. Hold inside the tiles +5.0 ps at
       FF, through tile inputs +5.0 ps (abstract +5.8 ps)
   * - ``make clock-report-top`` (``runs/top-13-clock.txt``)
     - PASS. clk port registers 456.9 to 575.0 ps at SS, tile pins
       within 53.6 ps, aclk 2.5 ps before its clk partners at SS
   * - ``make floorplan-check-top`` on the final database
     - all passed, after the wire-layer fix of this run
   * - ``make slvt-top`` on the final database
     - 4.8% SLVT of 47,873 cells
   * - ``scripts/ir_budget.py``
     - pass at 1.10 GHz, VDD 0.412% + 1.908% = 2.320%
   * - ``make scan-shift-top``
     - PASS, 6 chains in 1,623 s, chains 0 to 3 through the eight tiles
       (9,072 flops on chain 3), chain 4 with 7,525 clk flops, chain 5
       with 129 aclk flops

Repair on the routed database
-----------------------------

``flow/cmu/route_repair.tcl`` repairs slew, setup and hold on the
extracted wires of a routed database, legalizes the new and resized cells
around the locked rest, and routes again the nets whose pins changed. It
is not yet a step of the flow. On a copy of this run's routed database,
on tile-09's views, it found the same slack as the final report and
reached +8.0 ps of hold at FF on its estimates, with 47 repeaters for 52
slew misses and 267 new or resized cells in all::

    route_repair: routed, slow setup WNS 22.3 ps, TNS 0.0 ps, hold WNS -37.6 ps
    route_repair: routed, fast setup WNS 178.4 ps, TNS 0.0 ps, hold WNS -69.4 ps
    route_repair: 267 new or resized cells, 532 nets to reroute

Its detailed route did not work. The router assigned tracks to every net
again and read 103,685 violations a tenth of the way into its first pass,
so the run was stopped. Setting the flow's layers and margins before the
incremental global route, in a second attempt, gave the same count, and
so did a third from ``6_final.odb`` with its fill removed (103,703). The
tile's ECO stage (``eco/cmu_tile_eco.tcl``) starts from ``6_final.odb``
too and read no violation at that point, so the cause lies in the steps
where the two scripts differ: the extraction in the same session, the
placement estimate, ``repair_design``, and pin swaps, cloning and buffer
removal, which the ECO stage leaves out. The repair is not signed off.
