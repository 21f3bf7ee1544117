top-18: the closing round with long nets on the top two layers
===============================================================

This run takes top-16's detailed route (``5_route.odb``) through the
closing round of ``make final-top`` again, now with a fifth step, and
then the final report and the GDS, with ``TOP_CORES=12``. Synthesis,
placement, the tree and the route are top-16's, as in top-17.

Why
---

top-17 was signed off at 1.10 GHz, and two figures still missed on one
path, ``scan_in[1]`` into tile 0's ``scan_in[1]``: flat timing at SS
(-14.5 ps; the tile's view read +6.8 ps), and at 1.15 GHz the top's ECO
(eco-top-01, -13.1 ps on the view). The path's worst stage was one net,
``net10878``, from the port's buffer ``wire10879`` on the south edge to
the repeater ``wire12646`` at tile 0's northwest corner: the global
router had laid its 164 um climb on M3 in the 4 um margin west of the
tile, and that stage took 138.1 ps at SS in flat timing. The platform's
layer RC gives M3 36.3 ohm/um and M7 12.5 ohm/um. No cell can stand
beside the wire there (the margin has no rows), but M7 passes over the
tiles, which use M6 and below.

A probe on top-17's final database destroyed that net's wire, gave it
guides up M7 in the driver's column and along M6 at the load's row, and
ran the detailed router (21 minutes with 12 threads, 0 violations). On
OpenRCX's parasitics at SS, with 20 ps at the port, the path from
``scan_in[1]`` to tile 0's pin went from 198.1 to 118.1 ps, the stage of
``wire12646`` from 131.6 to 53.0 ps. Of 58,557 signal nets, 58,500 kept
their wires exactly and none changed by more than 1 um
(``scripts/compare_routes.py``).

The new step
------------

``flow/reroute.tcl`` gained ``cmu_long_nets_on_paths`` and
``cmu_guide_high``, and ``flow/cmu/close.tcl`` a step 5: after the
repairs, the two-pin nets longer than 100 um (driver to load) on the worst
path of each endpoint below the setup margin, with the tiles' extra
uncertainty, lose their wires and, once the incremental global route has
run, get guides on M7 and M6 in an L whose M6 leg crosses no tile. The
detailed router then routes them with the other changed nets. The log::

    close: routed slow setup WNS -13.1 ps, TNS -105.1 ps, hold WNS -0.9 ps
    close: with the tiles' extra uncertainty, slow setup WNS -20.4 ps, TNS -125.4 ps, hold WNS -0.9 ps
    close: after Vt swaps, slow setup WNS -20.4 ps, TNS -20.4 ps, hold WNS -0.9 ps
    close: 2 register clock pins on clknet_5_1_0_clk_regs get a leaf buffer at (232.74, 170.37)
    close: slew: wire10822/A on net12634 gets a BUFx16f_ASAP7_75t_R at (511.06, 84.92)
    close: repaired, estimated slow setup WNS -20.4 ps, TNS -20.4 ps, hold WNS 19.1 ps
    close: 1 nets longer than 100 um on paths below the setup margin
    close: long net net10878
    close: 25 cells added, 0 resized, 21 swapped to another threshold voltage, 0 removed
    close: 25 cells legalized, 51 nets to route again
    close: net10878 (184.5 um between its pins) guided on the top two layers over 324 gcells

Steps 1 to 4 did what they did in top-17. The detailed route took 17
minutes with 12 threads: 540 violations after the first pass, 0 after
the fourth. Against top-17, 58,501 of 58,557 signal nets kept their wires
exactly, 52 changed by less than 1 um and 4 by more (three nets of the
output FIFO and one leaf clock net). The final report::

    final: slow setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 18.2 ps
    final: fast setup WNS 160.8 ps, TNS 0.0 ps, hold WNS 7.7 ps

Sign-off
--------

``signoff run -j 3 --record signoff/cmu.toml``, the whole run in both
modes (``runs/top-18-signoff.txt``)::

    SIGNOFF PASS cmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - top-17
     - top-18
   * - ``slack``
     - setup +6.8 ps at SS (``scan_in[1]`` to tile 0's ``scan_in[1]``),
       hold +7.7 ps at FF
     - setup +13.2 ps at SS (``fft_ready`` to the output FIFO's
       ``out_data[14]``), hold +7.7 ps at FF, +18.2 ps at SS
   * - ``electrical``
     - worst slew 0.280 ns at SS
     - worst slew 0.280 ns at SS
   * - ``clocks``
     - clock slew 31.3 ps; port skew 31.2 ps at SS
     - clock slew 31.3 ps; port skew 31.2 ps at SS against 45.5 ps
   * - ``ir``
     - VDD 1.38%, VSS 1.98%
     - VDD 1.38%, VSS 1.98%, both at ``wire10901`` in the repeater island
   * - ``drc``, ``lvs``
     - pass
     - pass, 0 opens of 58,559 nets

``power`` reads 460.4 mW at TT on the workload. The run was made with
``--record`` and rewrote the top's rows of ``runs/signoff.csv``. A second
whole run without ``--record`` compares against them
(``runs/top-18-signoff-confirm.txt``)::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing`` (``runs/top-18-flat.txt``)
     - PASS at both corners. Flat: setup +13.2 ps at SS (top registers),
       +21.7 ps into tile 0 (top-17: -14.5 ps); hold +6.2 ps at FF into
       tile 7. The tile's view reads the tile inputs 21.2 ps better for
       setup at SS and 11.1 ps better for hold at FF than flat timing
   * - ``make scan-shift-top``
     - PASS, 6 chains (1,006 s of simulation)
   * - ``make clock-report-top`` (``runs/top-18-clock.txt``)
     - PASS. clk port registers 459.7 to 504.1 ps at SS; tile pins within
       38.3 ps at SS and 29.3 ps at FF
   * - ``make floorplan-check-top`` on the final database
     - all passed
   * - ``make slvt-top`` with ``SLVT_DESIGN`` on the final database
     - 2.2% SLVT of 58,173 cells
   * - ``make near-critical-top``
     - 129 setup endpoints within 40 ps of zero at SS, against 2,908 cells
       that 5% allows
   * - ``scripts/ir_budget.py`` (tile-10 and top-18)
     - PASS: VDD 0.412% + 1.381% = 1.793%; VSS 0.355% + 1.980% = 2.335%
   * - ``make fourstate-netlist`` on tile-10 and top-18
     - FAIL, as on top-17: in all three reset runs every output is known
       but ``scan_out`` (X for about 114 cycles after reset); chains 0 to 2
       end on tile 7's ``dsp_data_q`` registers, chain 4 on
       ``u_import_queue/u_queue/entries[56]`` and chain 5 on
       ``u_regfile/axil_rdata[27]``, none with a reset
   * - ``make handoff`` (base revision)
     - written from tile-10 and top-18, with ``SHA256SUMS``

The design's M7 carries 228.7 um of signal wire in top-18 (64.7 um in
top-17), the two long nets aside almost nothing: the global router keeps
long nets low unless told otherwise.
