eco-top-03: the top's 1.15 GHz ECO on top-19
=============================================

``make eco-top TOP_CORES=8`` on top-19's final database (the sixth closing
round with the swap stage at commit ``ca66ab5``) and the ECO tile's views
(eco-tile-03's database, views written one corner a session), with the
stage's defaults ``ECO_SETUP_MARGIN=10`` and ``ECO_HOLD_MARGIN=8``. The
stage (``eco/eco_stage.tcl``) and the top's move list
(``eco/cmu_eco_moves.tcl``) are those of eco-top-02; the move list now
names each cell's master and frozen place, and ``make eco-moves-check``
passed on top-19's database before the run (``runs/top-19-checks.txt``).

A first ECO on top-19, started on the fifth round's database, was stopped
when that top failed the port-buffer item; a second, on the sixth round's
first swapped database, was stopped when that database's ten open nets
were found (runs/top-19). Neither wrote a database.

The stage
---------

The log (``build/cmu/logs/asap7/cmu/eco/eco.log``)::

    eco: /work/main/build/cmu/results/asap7/cmu/base/6_final.odb, period 869.600037 ps
    tile_margin: 8 tile clock pins with 25 ps more setup and 12 ps more hold uncertainty
    eco: before slow setup WNS -25.7 ps, TNS -117.5 ps, hold WNS 18.2 ps
    eco: before fast setup WNS 150.6 ps, TNS 0.0 ps, hold WNS 5.3 ps
    eco: worst setup -25.7 ps against a margin of 10, worst hold 5.3 ps against 8
    [INFO RSZ-0051] Resized 42 instances: 0 up, 0 up match, 0 down, 42 VT
    eco: after Vt swaps slow setup WNS -1.2 ps, TNS -1.2 ps, hold WNS 18.2 ps
    [INFO RSZ-0032] Inserted 25 hold buffers.
    eco: repaired slow setup WNS -1.2 ps, TNS -1.2 ps, hold WNS 18.2 ps
    eco: repaired fast setup WNS 153.5 ps, TNS 0.0 ps, hold WNS 8.0 ps
    eco: move wire10887 from (87.426, 259.740) to (84.186, 257.850)
    eco: move wire10901 from (87.642, 259.470) to (83.430, 258.390)
    eco: 1 nets longer than 100 um on paths below the setup margin
    eco: long net net12650
    eco: 25 cells added, 0 resized, 42 swapped to another threshold voltage, 0 removed
    eco: 27 cells legalized, 55 nets to route again
    eco: net12650 (181.6 um between its pins) guided on the top two layers over 319 gcells

The slacks above carry the tiles' extra uncertainty of the repair session
(25 ps setup, 12 ps hold); the endpoint left at -1.2 ps is again tile 0's
``scan_in[0]``, whose port net the long-net step guides high, as in
eco-top-02. The detailed route took 48 minutes with 8 threads and ended
with no violation (125, 10 and 0 in its last iterations). The final
report::

    final: slow setup WNS 12.0 ps, TNS 0.0 ps, hold WNS 18.5 ps
    final: fast setup WNS 152.8 ps, TNS 0.0 ps, hold WNS 8.5 ps

``scripts/eco_share.py`` against top-19 (``runs/eco-top-03-checks.txt``)::

    eco_share: 25 added, 0 removed, 42 resized, 2 moved
    eco_share: PASS 69 of 61304 instances touched, 0.11% against 5%

``make eco-slvt-top``: 2.3% SLVT of 58,238 cells.

Sign-off
--------

SIGNOFF_ECO_TEXT

Own checks on the ECO databases
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/ir_budget.py`` (eco-tile-03 and eco-top-03)
     - IR_ECO_TEXT
   * - ``make flat-timing`` with the ECO revision's sign-off outputs, views
       and SDC (``runs/eco-top-03-flat.txt``)
     - FLAT_ECO_TEXT
   * - ``make scan-shift-top`` on the ECO databases
       (``runs/eco-top-03-checks.txt``)
     - PASS, the tile's 4 chains and the top's 6
   * - ``make fourstate-netlist`` on the ECO netlists
       (``runs/eco-top-03-checks.txt``)
     - PASS in all three reset runs, ``scan_out`` known at every sample
       (eco-top-02: FAIL on ``scan_out``)
   * - ``make clock-report-top`` (``runs/eco-top-03-clock.txt``)
     - PASS. clk port registers 459.8 to 502.7 ps at SS; tile pins within
       38.2 ps at SS and 29.3 ps at FF
