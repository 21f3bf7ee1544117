eco-top-02: the top's 1.15 GHz ECO on top-18
=============================================

``make eco-top`` on top-18's final database (the frozen 1.10 GHz top of
record) and the ECO tile's views (eco-tile-02's database, views written
one corner a session), with ``TOP_CORES=12``, ``ECO_SETUP_MARGIN=10`` and
``ECO_HOLD_MARGIN=8``. The stage is ``eco/eco_stage.tcl``.

What changed since eco-top-01
-----------------------------

eco-top-01 (on top-17) missed in two places:

* setup, -13.1 ps at SS on the view, from ``scan_in[1]`` into tile 0,
  where the port's net climbed 164 um on M3 (runs/top-18 gives the cause);
* the top's VSS share of the IR drop at the 1.15 GHz power, 2.066%
  against 2.0%.

The stage now has two more steps, both after the repairs:

1. the long two-pin nets on the paths that still miss get guides on the
   top two layers (``cmu_guide_high``, the same step as the closing
   round's);
2. a level's move list (``ECO_MOVES_TCL``; ``eco/cmu_eco_moves.tcl`` for
   the top) places named cells elsewhere before legalization. eco-top-01's
   sign-off run put the top's worst VSS drop (14.5 mV) at the east end of
   one rail in the repeater island between the northern tiles, at
   y = 259.74 um, which eight BUFx12f and BUFx16f cells share: the rail is
   fed from its west end (0.88% there) and the drop climbs to 2.07% at
   the clock repeaters ``wire10887`` and ``wire10901`` at its east end.
   The island's rows between y = 257.85 and 258.66 um held only decap
   cells, on rails at 0.37% to 0.44%, so both repeaters move to the west
   end of two of those rows, each on rails of its own. Their nets keep
   their topology.

The log (``build/cmu/logs/asap7/cmu/eco/eco.log``)::

    eco: /work/main/build/cmu/results/asap7/cmu/base/6_final.odb, period 869.600037 ps
    tile_margin: 8 tile clock pins with 25 ps more setup and 12 ps more hold uncertainty
    eco: before slow setup WNS -25.7 ps, TNS -135.3 ps, hold WNS 18.2 ps
    eco: before fast setup WNS 139.6 ps, TNS 0.0 ps, hold WNS 5.3 ps
    eco: after Vt swaps slow setup WNS -1.8 ps, TNS -1.8 ps, hold WNS 18.2 ps
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    eco: repaired slow setup WNS -1.8 ps, TNS -1.8 ps, hold WNS 18.2 ps
    eco: repaired fast setup WNS 139.6 ps, TNS 0.0 ps, hold WNS 8.1 ps
    eco: move wire10887 from (87.426, 259.740) to (84.186, 257.850)
    eco: move wire10901 from (87.642, 259.470) to (83.430, 258.390)
    eco: 1 nets longer than 100 um on paths below the setup margin
    eco: long net net12650
    eco: 26 cells added, 0 resized, 32 swapped to another threshold voltage, 0 removed
    eco: 28 cells legalized, 57 nets to route again
    eco: net12650 (181.6 um between its pins) guided on the top two layers over 319 gcells

The slacks above carry the tiles' extra uncertainty of the repair
session (25 ps setup, 12 ps hold). The endpoint left at -1.8 ps was tile
0's ``scan_in[0]``, whose port net climbs beside tile 0 as
``scan_in[1]``'s did (``net12650``, from ``wire12651`` by the port to
``wire12650`` at the tile's corner); the long-net step took it. The
detailed route took 19 minutes with 12 threads and ended with no
violation, and the antenna check found none. The final report::

    final: slow setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 18.5 ps
    final: fast setup WNS 139.5 ps, TNS 0.0 ps, hold WNS 10.0 ps

``scripts/eco_share.py`` against top-18::

    eco_share: 26 added, 0 removed, 32 resized, 2 moved
    eco_share: PASS 60 of 61264 instances touched, 0.10% against 5%

``make eco-slvt-top``: 2.3% SLVT of 58,199 cells.

Sign-off
--------

A first whole run of ``signoff run -j 8 --record signoff/cmu_eco.toml``
was stopped during ``drc`` once ``frozen`` had failed on the moves::

    FAIL  frozen       5 of 6 items passed, 205 s
            fail clock_tree: 2 changes: wire10887 (was BUFx16f_ASAP7_75t_SL on clkbuf_5_12_0_clk_regs.Y at 87.426 259.74 R0, is BUFx16f_ASAP7_75t_SL on clkbuf_5_12_0_clk_regs.Y at 84.186 257.85 MX), wire10901 (was BUFx12f_ASAP7_75t_SL on clkbuf_5_13_0_clk_regs.Y at 87.642 259.47 MX, is BUFx12f_ASAP7_75t ...

The command's ``clock_tree`` item freezes the tree's cells, their places
and their sinks; the freeze that the ECO works under is the tree's
topology, and the ECO may move cells. Each repeater kept its master, its
driver and its loads. ``signoff/cmu_eco.toml`` therefore lists the two
under ``[frozen] except``, with that reason, and the item now reads
``clock_tree | 0 changes`` and ``listed | 0 frozen.except names that
match no change``: the two moves are excepted from it, not absent. In the
same stopped run every other check that had finished passed, ``slack``
and ``ir`` among them (VSS 1.51%).

The whole run again with the except (``runs/eco-top-02-signoff.txt``)::

    SIGNOFF PASS cmu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - eco-top-01
     - eco-top-02
   * - ``slack``
     - setup -13.1 ps at SS (``scan_in[1]`` to tile 0)
     - setup +11.3 ps at SS (the output FIFO's ``read_pointer[1]`` to
       ``out_data[38]``), hold +10.0 ps at FF, +18.5 ps at SS
   * - ``clocks``
     - port skew 31.7 ps at SS
     - port skew 31.9 ps at SS against 43.5 ps; clock slew 31.3 ps
   * - ``electrical``
     - pass
     - worst slew 0.280 ns at SS
   * - ``ir``
     - VDD 1.44%, VSS 2.07% (at ``wire10901``)
     - VDD 1.10%, VSS 1.51%, both at ``clkbuf_5_9_0_clk_regs`` (88.128,
       254.34), the island's other loaded rail
   * - ``frozen``
     - pass
     - pass, with ``wire10887`` and ``wire10901`` excepted (above)
   * - ``drc``, ``lvs``
     - pass
     - pass, 0 opens of 58,585 nets

``power`` reads 472.0 mW at TT on the workload at 869.6 ps. The run was
made with ``--record`` and wrote the ECO top's rows to
``runs/signoff.csv``. A second whole run without ``--record``
(``runs/eco-top-02-signoff-confirm.txt``)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cmu_eco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks on the ECO databases
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/ir_budget.py`` (eco-tile-02 and eco-top-02)
     - PASS: VDD 0.420% + 1.096% = 1.515%; VSS 0.362% + 1.511% = 1.873%
       (eco-top-01: VSS top 2.066%, FAIL)
   * - ``make flat-timing`` with the ECO revision's sign-off outputs, views
       and SDC (``runs/eco-top-02-flat.txt``)
     - PASS at both corners: flat setup +11.3 ps at SS, +29.5 ps into
       tile 0; hold +10.0 ps at FF. The tile's view reads the tile inputs
       21.2 ps better for setup at SS and 11.7 ps better for hold at FF
   * - ``make scan-shift-top`` on the ECO databases
     - PASS, 6 chains (1,099 s of simulation)
   * - ``make clock-report-top`` (``runs/eco-top-02-clock.txt``)
     - PASS. clk port registers 459.8 to 503.7 ps at SS; tile pins within
       38.2 ps at SS and 29.3 ps at FF
   * - ``make fourstate-netlist`` on the ECO netlists
     - FAIL, as on the 1.10 GHz revision: every output known after reset
       but ``scan_out[0]`` to ``[2]``, ``[4]`` and ``[5]``, whose chains end
       on registers without reset
   * - ``make handoff`` (ECO revision)
     - written from eco-tile-02 and eco-top-02, with ``SHA256SUMS``
