eco-tile-01: the tile's timing ECO at 1.15 GHz
=============================================

The ECO stage (``eco/cmu_tile_eco.tcl``, ``make eco-tile``) was run on
two routed tiles of the frozen flow, each a copy outside the build tree:
tile-08, and the tile routed from the frozen RTL (``c8f92bf``), called
the new tile below. Both were timed at 869.6 ps through
``eco/cmu_tile_eco.sdc`` with their own extracted parasitics, read for
the slow and the fast corner. NUM_CORES was 4.

Neither tile needs a repair at 1.15 GHz. Setup keeps about 30 ps at SS
and hold about 10 ps at FF, above the ECO's margins of 10 ps and 8 ps,
so the stage wrote the frozen database unchanged::

   eco: before slow setup WNS 29.4 ps, TNS 0.0 ps, hold WNS 36.0 ps
   eco: before fast setup WNS 198.5 ps, TNS 0.0 ps, hold WNS 10.4 ps
   eco: worst setup 29.4 ps against a margin of 10, worst hold 10.4 ps against 8
   eco: no repair needed, the frozen database is written unchanged
   eco_share: PASS 0 of 37251 instances touched, 0.00% against 5%

To try the repair path, the stage was also run on tile-08 with margins of
45 ps for setup and 14 ps for hold (variant ``eco-trial``, set on the
command line). The resizer swapped 7 cells to SLVT for 14 setup
endpoints and added 12 hold buffers. The placer moved only those cells,
with the rest locked, and 39 nets lost their wires. Detailed routing
took 47 minutes at 4 threads on a shared machine. It read 165
violations after its first pass and none after the third, and no
antenna violation was found::

   eco: 12 cells added, 7 resized, 0 removed
   eco: 39 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco_share: PASS 19 of 36904 instances touched, 0.05% against 5%
   slvt_share: pass: 0.2% SLVT of 35073 cells

Results
-------

Functional mode at 869.6 ps, from ``flow/cmu_tile/report_timing.tcl``
on each database with its extracted parasitics (ps):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, SS
     - Hold WNS, SS
     - Setup WNS, FF
     - Hold WNS, FF
     - Touched
   * - tile-08, frozen
     - 30.1
     - 34.8
     - 204.5
     - 10.7
     -
   * - tile-08, ``eco``
     - 30.1
     - 34.8
     - 204.5
     - 10.7
     - 0 of 36,904
   * - tile-08, ``eco-trial``
     - 53.0
     - 38.2
     - 204.4
     - 14.1
     - 19 of 36,904 (0.05%)
   * - new tile, frozen
     - 29.4
     - 36.0
     - 198.5
     - 10.4
     -
   * - new tile, ``eco``
     - 29.4
     - 36.0
     - 198.5
     - 10.4
     - 0 of 37,251

Sign-off of ``signoff/cmu_tile_eco.toml`` with ``--only
timing,frozen,goals``:

* tile-08, ``eco``: slack 36 of 36 passed, setup 0.030057 ns, hold
  0.010721 ns, ``period_ns`` = 0.8696, frozen 6 of 6 with 0 changes.
* tile-08, ``eco-trial``: slack 36 of 36 passed, setup 0.053017 ns, hold
  0.014072 ns, frozen 6 of 6 passed with ``cells_added`` = 12,
  ``cells_resized`` = 7, ``cells_moved`` = 0 and ``nets_rerouted`` = 96.

In both runs the die-area goal had no figure, since ``--only`` left the
layout group out.

With the frozen ``6_final.odb`` as ``frozen.start``, sign-off stopped
with ``error run: frozen.start is the final layout itself``, because an
ECO without repairs writes the same bytes. The start is now the DEF
written from the frozen database.

The share check was seen to fail on a copy of the ECO DEF in which 2,000
non-fill cells had their LVT master renamed to SLVT::

   eco_share: 0 added, 0 removed, 2000 resized, 0 moved
   eco_share: FAIL 2000 of 36904 instances touched, 5.42% against 5%

It also reported 3 cells moved when three x coordinates were shifted by
54 units, and failed against a limit of 0.005%.

The whole sign-off of the new tile's ECO (``--out``
/var/cache/eco-build/signoff-tile, 31 minutes at 4 threads) passed 26
checks, among them frozen, equiv, rtl, slack, clocks, drc, lvs and the
goals (``period_ns`` = 0.8696, setup 0.029448 ns, hold 0.010433 ns).
It failed three::

   FAIL  power  fail period/clk: the workload test=workload runs clk at 0.909 ns, and the mode func signs it off at 0.8696 ns; pass the bench that period in power.workload
   ERROR ir     error run: the workload's power is not known
   ERROR record error run: runs/signoff.csv has no row for cmu_tile_eco: run once with --record, and commit it

The configuration now passes ``+period_ns=0.8696`` to the workload run,
which the testbench rounds to an 870 ps clock. With it, ``--only
power,ir`` passed both (power 55.5 mW at TT, drop 0.420%, 2.94 mV).
``record`` stands in ``signoff/pending`` until a run with ``--record``.

``--only equiv,frozen`` on the trial database passed both (equiv 6 of 6,
frozen 6 of 6).

Sign-off of the ECO tile
------------------------

On tile-09 (the new tile of this record, in ``build/cmu_tile``), ``make
eco-tile`` wrote the ``eco`` variant without a repair, and two whole
sign-off runs of ``signoff/cmu_tile_eco.toml`` followed. The first, with
``--record``, wrote the figures to ``runs/signoff.csv`` and passed 29
checks; it failed only ``record``, whose pending row had nothing left to
hold, so the row was removed. The second gave SIGNOFF PASS
(``runs/eco-tile-01-signoff.txt``)::

   PASS  frozen       6 of 6 items passed, 350 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cmu_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: setup 29.4 ps and hold 10.4 ps at 869.6 ps, power 55.5 mW on
the workload at the raised clock, 0 of 37,251 instances touched.

Not yet run
-----------

* DRT-1231 on untouched nets was not met in the trial, so the stage has
  no retry for it.
* The ECO of the top, and the top on the ECO tile's views (``make
  eco-views-tile``).
