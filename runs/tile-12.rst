tile-12 and eco-tile-04: the tile on a new machine, and its ECO at 869.5 ps
===========================================================================

The machine was replaced and the build folder was gone, so the tile was
built again from the committed files with ``make views-tile`` and then
``make eco-tile eco-views-tile timing-routed-tile picture-tile``
(``TILE_CORES=8``). The tile's RTL, constraints and flow are those of
tile-10 and tile-11. Every flow stage got the key that it had in the
release run's part 1 (``tile-synth`` ``e3cd6dca1c1cef92`` to
``tile-final`` ``c0e6458cdcfe4dda``, runs/release-1.0.rst), so the inputs
were the same to the byte. Synthesis to the last view took 39 minutes on
this machine.

The final report gives tile-10's figures::

   final: slow setup WNS 68.8 ps, TNS 0.0 ps, hold WNS 36.0 ps
   final: fast setup WNS 214.4 ps, TNS 0.0 ps, hold WNS 10.3 ps

Sign-off
--------

The tile's sign-off runs the project's bench on the RTL of the whole
block, with the tile under test. That bench now holds twelve runs (the
three new ones check the top's repaired RTL), and the top's RTL changed at
``6fd5983``, so both sign-off runs were made again with ``--record`` at
commit ``2c5e221`` (``runs/tile-12-signoff.txt``,
``runs/eco-tile-04-signoff.txt``)::

   SIGNOFF PASS cmu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmu_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rows of ``runs/signoff.csv`` that moved are the bench's: 374 atoms
per 1,000 cycles (373 before the repair), two new figures
(``bench_drain_cycles`` 4,178 and ``bench_interleaved_atoms_per_kcycle``
500) and the power on the workload, 54.3 mW (54.2 mW). The timing rows
are tile-10's: setup +68.8 ps at SS and hold +10.4 ps at FF.

The ECO
-------

The ECO revision's period is 869.5 ps, below the 869.565 ps that
1.15 GHz allows (eco-tile-03 ran at 869.6 ps). The ECO stage again found
nothing to repair::

   eco: before slow setup WNS 29.3 ps, TNS 0.0 ps, hold WNS 36.0 ps
   eco: worst setup 29.3 ps against a margin of 10, worst hold 10.4 ps against 8
   eco: no repair needed, the frozen database is written unchanged
   eco_share: PASS 0 of 37251 instances touched, 0.00% against 5%

Its sign-off reads setup +29.3 ps at SS (+29.4 ps at 869.6 ps), hold
+10.4 ps at FF and 55.6 mW, with ``period_ns`` 0.8695 against the goal's
0.8695.

Own checks
----------

Each was run on this database by its ``make`` target, outside the full
run, so none of them holds a key yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make fourstate`` (RTL, with the repaired top)
     - FOURSTATE PASS in all three reset runs
   * - ``make scan-shift-tile``
     - PASS, 4 chains of 1,133 and 1,134 flops
   * - ``make clock-report-tile`` (6_final with its SPEF)
     - PASS
   * - ``make floorplan-check``
     - all passed: utilization 51.5% against 52 +/- 2, 4,534 of 4,534
       scan flops on the chains
   * - ``make slvt-tile``
     - 0.2% SLVT of 35,408 cells (67 cells), limit 32%; the ECO tile the
       same
   * - ``make near-critical-tile``
     - 0 setup endpoints within 40 ps of zero at SS
