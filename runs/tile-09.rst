tile-09: the tile rebuilt from the frozen RTL
=============================================

This run rebuilt the tile from the frozen RTL (``c8f92bf``) with the
committed flow, from synthesis to GDS, its three timing views and the
routed timing at 909 and 869 ps, and ran the whole sign-off with
``--record``. The RTL had gained the bank-request check after reset since
tile-08, so the top's ``levels`` check needed a tile run on it. The flow
scripts are those of tile-08. NUM_CORES was 8.

Results
-------

The first whole sign-off run, with ``--record``, passed 28 checks and
wrote the figures to ``runs/signoff.csv``, where ``record`` is not
applicable. The second, without it, passed all 29, ``record`` and
``goals`` among them (``runs/tile-09-signoff.txt``)::

   SIGNOFF PASS cmu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        2 of 2 items passed
   PASS  record       19 of 19 items passed
   PASS  ir           0.41186 % VDD, 2.88 mV at g_bank[6].u_bank/u_sram/u_macro
                      0.35514 % VSS, 2.49 mV at g_bank[5].u_bank/u_sram/u_macro

The flow's own
reports agree with sign-off::

   final: slow setup WNS 68.8 ps, TNS 0.0 ps, hold WNS 36.0 ps
   final: fast setup WNS 214.4 ps, TNS 0.0 ps, hold WNS 10.3 ps
   report_timing: A stage slack 89.8 ps     (909 ps, extracted)
   report_timing: slow setup WNS 28.8 ps    (869 ps, extracted)
   report_timing: A stage slack 49.8 ps     (869 ps, extracted)
   near_critical: cmu_tile: 0 setup endpoints within 40 ps of zero at the slow corner, 35408 cells

Detailed routing took 56 minutes and ended with no violation after seven
passes (8,994 in the first). The abstract is the same as tile-08's, so
the top's floorplan and pins stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-08
     - tile-09
   * - Setup WNS at SS, 909 ps (sign-off)
     - 69.5 ps
     - 68.8 ps
   * - Hold WNS at FF (sign-off)
     - +10.7 ps
     - +10.4 ps
   * - Setup WNS at SS, 869 ps (flow, extracted)
     - not reported
     - +28.8 ps
   * - A stage slack at 909 and 869 ps
     - 94.6 and 54.6 ps
     - 89.8 and 49.8 ps
   * - Synthesized cells
     - 31,815
     - 31,781
   * - Cells placed (without taps and fill)
     - 35,061
     - 35,408
   * - Cell area
     - 4,746.9 um2
     - 4,763.3 um2
   * - Power at TT on the workload
     - 54.3 mW
     - 54.2 mW

No setup endpoint lies within 40 ps of zero at SS, so at 869 ps the tile
meets setup as routed. Its timing ECO has only hold and the checks of the
raised clock to show.

Own checks
----------

Each ran on this run's final database and extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-tile``
     - PASS, 4 chains (4,534 scan flops)
   * - ``make clock-report-tile``
     - PASS. Port registers at 277.4 to 292.7 ps at SS (spread 12.8 ps
       from inputs, 9.6 ps to outputs), all 4,534 registers 265.2 to
       311.5 ps
   * - ``make slvt-tile`` on the final database
     - 0.2% SLVT (67 of 35,408 cells), limit 32%
   * - ``make floorplan-check``
     - all passed, 4,534 of 4,534 scan flops on the chains

Flat timing across the hierarchy runs with the top that is built on this
tile's views (runs/top-13).
