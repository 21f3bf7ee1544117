tile-11 and eco-tile-03: the tile rebuilt from committed files
==============================================================

The build folder was gone again, so the tile was rebuilt from the
committed files at commit ``f93f324`` (``make views-tile``, then ``make
timing-routed-tile picture-tile``) with ``TILE_CORES=8``. Nothing in the
tile's RTL, constraints or flow changed since tile-10; the commits since
then touch the top's closing round, the scan tracer and the records.
Synthesis to the last view took 59 minutes.

Results
-------

The final report gives tile-10's figures::

   final: slow setup WNS 68.8 ps, TNS 0.0 ps, hold WNS 36.0 ps
   final: fast setup WNS 214.4 ps, TNS 0.0 ps, hold WNS 10.3 ps

The whole sign-off run with ``--record`` (``runs/tile-11-signoff.txt``)
passes 28 checks, and its 17 figures, written over tile-10's rows in
``runs/signoff.csv``, left that file unchanged: the figures line equals
tile-10's to the last digit::

   SIGNOFF PASS cmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the rows; tile-10's run
without ``--record`` passed it against the same rows (29 passed).

The own checks on this database, each run here:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-tile`` (6_final)
     - PASS, 4 chains of 1,133 and 1,134 flops, 200 or 201 bits compared each
   * - ``make clock-report-tile`` (6_final with its SPEF)
     - PASS
   * - ``make floorplan-check``
     - pass: utilization 51.5% against 52 +/- 2, 4,534 of 4,534 scan flops
       on the chains, pins and wires at M6 and below
   * - ``make slvt-tile`` (6_final)
     - 0.2% SLVT of 35,408 cells, limit 32%
   * - ``make near-critical-tile``
     - 0 setup endpoints within 40 ps of zero at SS
   * - ``make fourstate`` (RTL)
     - FOURSTATE PASS in all three reset runs

The tile's ECO on this database (``make eco-tile eco-views-tile``),
eco-tile-03, found nothing to repair, as eco-tile-02 did: setup +29.4 ps
at SS at 869.6 ps, hold +10.4 ps at FF, 0 of 37,251 instances touched,
0.2% SLVT. Its whole sign-off run with ``--record``
(``runs/eco-tile-03-signoff.txt``) passes 29 checks, ``frozen`` among
them, and its figures also left ``runs/signoff.csv`` unchanged::

   SIGNOFF PASS cmu_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
