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

The whole run ``signoff run -j 4 --record signoff/cmu_eco.toml``
(``runs/eco-top-03-signoff.txt``), with the ``[frozen]`` table's two
excepted repeaters of eco-top-02 (``frozen.except allows 2 changes``)::

    PASS  frozen       7 of 7 items passed, 222 s
    PASS  slack        30 of 30 items passed, 769 s
    PASS  drc          3 of 3 items passed, 8976 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cmu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - eco-top-02
     - eco-top-03
   * - ``slack``
     - setup +11.3 ps at SS, hold +10.0 ps at FF
     - setup +12.0 ps at SS (``u_bspline/u_axis_a/s5_cube_high[7]`` to
       ``s6_weight3[6]``), hold +8.5 ps at FF (``u_bspline/side[0][306]``
       to ``word_mask[7]``)
   * - ``clocks``
     - port skew 31.9 ps at SS; clock slew 31.3 ps
     - port skew 30.9 ps at SS against 43.5 ps; clock slew 31.3 ps
   * - ``electrical``
     - worst slew 0.280 ns at SS
     - worst slew 0.282 ns at SS
   * - ``ir``
     - VDD 1.10%, VSS 1.51%
     - VDD 1.09%, VSS 1.51%, both at ``clkbuf_5_9_0_clk_regs``
   * - ``frozen``
     - pass, two repeaters excepted
     - pass, the same two excepted, ``clock_tree`` 0 changes
   * - ``lvs``
     - 0 opens of 58,585 nets
     - 0 opens of 58,624 nets

``power`` reads 472.0 mW at TT on the workload at 869.6 ps. The run wrote
the ECO top's rows to ``runs/signoff.csv``. A second whole run without
``--record`` (``signoff run -j 12 --out build/signoff/cmu_eco-confirm
signoff/cmu_eco.toml``, ``runs/eco-top-03-signoff-confirm.txt``)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cmu_eco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks on the ECO databases
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/ir_budget.py`` (eco-tile-03 and eco-top-03)
     - PASS: VDD 0.420% + 1.093% = 1.513%; VSS 0.362% + 1.510% = 1.872%
   * - ``make flat-timing`` with the ECO revision's sign-off outputs, views
       and SDC (``runs/eco-top-03-flat.txt``)
     - PASS at both corners: flat setup +12.0 ps at SS, +49.8 ps into the
       tiles; hold +8.5 ps at FF. The tile's view reads the tile inputs
       21.2 ps better for setup at SS and 11.7 ps better for hold at FF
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
