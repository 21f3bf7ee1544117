top-21: top-20 with the island rule in its closing round
=========================================================

top-21 is top-20 from its routed database on: the stages from synthesis
to the detailed route are top-20's, taken as made by their keys, and the
closing round, the swap stage and the GDS ran again at commit ``4ef112a``
(``make final-top``, ``TOP_CORES=12``), whose closing round adds one
rule. The RTL, outline, pins, power grid, tile views and the rest of the
flow are top-20's, on tile-12's views and GDS.

Why
---

top-20's sign-off run read the top's worst VSS drop, 2.157% against the
2.0% that the IR budget gives the top (design review, R2-1), at the east
end of the VSS rail at y = 259.74 um in the repeater island between
tiles 3 and 4. The island's rails are M1 and M2, 5.8 um long, and each is
fed from a single M5 strap of its net near the island's west end
(x = 84.24 um for VSS, 84.43 um for VDD). That rail held six clock
drivers (BUFx12f and BUFx16f on clock nets): the gap repeaters of four
band branches, which the clock tree stage puts near the island's top
edge, and two repeaters that timing repair put on clock nets. The
island's VSS rails in top-20's sign-off run (``ir/VSS.voltage.csv``,
drop against 0.7 V)::

   rail y (um)   clock drivers   worst drop
   259.74        6               2.157%  (0.99% at the strap)
   254.34        3               1.53%
   259.20        2               1.10%
   other rails   0 or 1          0.39% to 0.79%

The rule
--------

``flow/cmu/island_rails.tcl``, step 0 of the closing round: while a rail
of an island carries more than two clock drivers, the one farthest from
the island's straps swaps places with a cell of the same outline that
drives no clock net, on a row whose two rails each carry fewer than two,
the one nearest the straps first. Each keeps its master and its
connections. On top-20's routed database it swaps five clock drivers
with five drain band repeaters (BUFx12f, 1.3 uW each on the workload)::

   close: island 0: clock driver wire11090 (BUFx12f_ASAP7_75t_SL) from (87.64, 259.74) swaps with u_drain_band/wire11006 (BUFx12f_ASAP7_75t_R) at (83.97, 258.39)
   close: island 0: clock driver band_clock_6_gap11116 (BUFx12f_ASAP7_75t_L) from (86.78, 259.47) swaps with u_drain_band/wire11011 (BUFx12f_ASAP7_75t_R) at (83.97, 258.12)
   close: island 0: clock driver band_clock_0_gap11092 (BUFx12f_ASAP7_75t_L) from (85.81, 259.47) swaps with u_drain_band/wire11004 (BUFx12f_ASAP7_75t_R) at (83.97, 257.85)
   close: island 0: clock driver band_clock_2_gap11100 (BUFx12f_ASAP7_75t_L) from (85.81, 259.74) swaps with u_drain_band/wire11010 (BUFx12f_ASAP7_75t_R) at (83.00, 257.58)
   close: island 0: clock driver clkbuf_5_9_0_clk_regs (BUFx12f_ASAP7_75t_L) from (87.64, 254.07) swaps with u_drain_band/wire11001 (BUFx12f_ASAP7_75t_R) at (83.00, 257.04)

The other island (between tiles 4 and 5) holds two clock drivers and
keeps them. Before the build, a probe applied the same swaps to top-20's
final database and ran the sign-off command's own static analysis
scripts of that run (``ir/VSS.tcl``, ``ir/VDD.tcl``, same power and
sources) on the result: VSS 1.14% (from 2.16%), worst now at a band
repeater in the channel at y = 175.5 um, and VDD 0.94% (from 1.48%). It
was a probe only; the figures of record are the sign-off run's below.

The first attempt
-----------------

The first closing round with the rule put the swapped cells' nets on the
placement estimate, as it does for a tree buffer that moves by tens of
microns. Those nets include the upper tree nets that drive the swapped
drivers (``clknet_4_4_0_clk_regs`` and others), and on the estimate their
subtrees' clock moved: hold read -31.3 ps at SS and -47.1 ps at FF
before repair (the second attempt, below: -22.9 ps, as top-20, and
-25.9 ps), the hold repair inserted 154 buffers (top-20: 86), and the
detailed route went from 2,742 violations after its first pass to 631
after its seventh, about ten minutes a pass. It was stopped there. The
swaps keep their nets' extracted wires now, since each cell moves by a
few microns, and only the moved tree buffer's nets take the estimate, as
in top-20.

Closing round and swap stage
----------------------------

The closing round (33 minutes) then matched top-20's in all but the
swaps: one tree buffer moved, 21 cells swapped to another threshold
voltage, one leaf buffer, 100 cells added, 111 cells legalized and 214
nets routed again::

   close: with the scan_out gates, slow setup WNS -72.3 ps, TNS -3078.3 ps, hold WNS -22.9 ps
   close: after Vt swaps, slow setup WNS -22.9 ps, TNS -22.9 ps, hold WNS -22.9 ps
   close: repaired, estimated slow setup WNS -22.9 ps, TNS -22.9 ps, hold WNS 8.2 ps
   close: 100 cells added, 0 resized, 21 swapped to another threshold voltage, 0 removed
   final: slow setup WNS -25.0 ps, TNS -331.0 ps, hold WNS 5.8 ps

The detailed route ended clean in 5 passes and 22 minutes: 1,044, 175,
184, 6 and 0 violations. The swap stage swapped 5 cells on the output
FIFO's paths behind ``fft_ready`` to SLVT (top-20: 7)::

   close_swap: extracted slow setup WNS -20.4 ps, TNS -196.5 ps, hold WNS 5.8 ps
   close_swap: 5 cells swapped to another threshold voltage, 0 added, 0 resized, 0 removed
   final: slow setup WNS 5.8 ps, TNS 0.0 ps, hold WNS 5.8 ps
   final: fast setup WNS 186.6 ps, TNS 0.0 ps, hold WNS 4.4 ps

Own checks
----------

Each ran by its ``make`` target on the final database, outside the full
run, so none holds a key (``runs/top-21-checks.txt``); flat timing and
the IR budget read the sign-off runs below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make island-rails-top``
     - PASS: no island rail carries more than two clock drivers
       (``runs/island-rails-probe.txt`` shows it fail on top-20)
   * - ``make floorplan-check-top``
     - all passed: gaps at most 9.984 um, pins on their edges, routing
       at M7 and below, the spine stages in the channel
   * - ``make slvt-top``
     - 1.9% SLVT of 61,347 cells, limit 32%
   * - ``make clock-report-top`` (6_final with its SPEF)
     - PASS. ``clk`` port registers from 445.4 to 499.4 ps at SS, tile
       pins within 28.5 ps. The timing covers ``aclk`` up to 54.4 ps
       later than ``clk`` at the pins and up to 106.0 ps earlier
   * - ``make near-critical-top``
     - 93 setup endpoints within 40 ps of zero at SS (top-20: 121; 5%
       of the cells is 3,067)
   * - ``make fourstate-netlist`` (top-21 and tile-12)
     - FOURSTATE PASS in all three reset runs
   * - ``make scan-shift-top``
     - PASS, 6 chains, the four tile chains through all 8 tiles
   * - ``make flat-timing`` (top-21's and tile-12's sign-off runs)
     - PASS (``runs/top-21-flat.txt``): flat, setup +8.5 ps at SS and
       hold +4.4 ps at FF, no endpoint unconstrained. The tile's views
       read setup at the tile inputs 20.8 ps better than flat timing at
       SS (45.8 against 25.0 ps) and hold 10.4 ps better at FF (18.8
       against 8.4 ps), as for top-19 (21.3 and 11.1 ps)
   * - ``scripts/ir_budget.py`` (both sign-off runs)
     - PASS, below

Sign-off
--------

The whole sign-off run with ``--record`` (``runs/top-21-signoff.txt``,
-j 8) passes::

   SIGNOFF PASS cmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It reads setup +8.5 ps at SS (``fft_ready`` into the output FIFO's skid
register), hold +3.5 ps at TT, +4.4 ps at FF and +5.8 ps at SS (a
``clk`` register into the register file's read data, with the 58 ps of
inter-clock uncertainty), port skew 30.7 ps for ``clk`` at SS (limit
45.5 ps), the worst slew 0.278 ns at FF, 461.5 mW on the workload, and
IR drop of 0.94% on VDD and 1.12% on VSS. The IR budget passes on both
rails::

   ir_budget: pass: VDD tile 0.412% (at most 0.5), top 0.945% (at most 2.0), sum 1.357% (at most 2.5)
   ir_budget: pass: VSS tile 0.356% (at most 0.5), top 1.123% (at most 2.0), sum 1.479% (at most 2.5)

The worst VSS drop is now 7.86 mV at a band repeater in the channel
(87.264, 175.5), and the worst VDD drop 6.61 mV at a tree buffer at
(264.816, 174.15). The island rail at y = 259.74 um, 15.1 mV in top-20,
no longer holds the worst point.

The ECO: eco-top-05
-------------------

``make eco-top`` (``ECO_TOP_CORES=8``, no move list) ran the 1.15 GHz
timing ECO on top-21 at 869.5 ps, on eco-tile-04's views, in 59 minutes.
Its detailed route ended clean in 5 passes (999, 190, 140, 8 and 0
violations)::

   eco: before slow setup WNS -27.5 ps, TNS -236.8 ps, hold WNS 5.8 ps
   eco: after Vt swaps slow setup WNS 3.0 ps, TNS 0.0 ps, hold WNS 5.8 ps
   eco: 18 cells added, 0 resized, 87 swapped to another threshold voltage, 0 removed
   final: slow setup WNS 3.3 ps, TNS 0.0 ps, hold WNS 16.7 ps
   final: fast setup WNS 175.6 ps, TNS 0.0 ps, hold WNS 7.8 ps
   eco_share: PASS 105 of 64438 instances touched, 0.16% against 5%
   slvt_share: pass: 2.0% SLVT of 61365 cells in build/cmu/results/asap7/cmu/eco/6_final.odb, limit 32%

The ECO's move list, derived again by rule, is empty: the island rule
(``make island-rails-top`` on the ECO database) finds no rail with more
than two clock drivers, since the closing round of top-21 spread them
and the ECO leaves the clock tree as it is. So ``[frozen]`` in
``signoff/cmu_eco.toml`` lists no exception. top-19's list
(``eco/cmu_eco_moves.tcl``) stays in the tree, outside the build.

A sign-off run of eco-top-04 (the ECO on top-20, without ``--record``),
made before top-21 was built, read every check but two as passing and
ended ``SIGNOFF FAIL``: ``frozen``, whose exceptions still named top-19's
two moved repeaters, which that ECO did not move, and ``record``, whose
figures differed from eco-top-03's row. It read VSS 2.25% at the ECO's
power, at ``wire11090`` on the same island rail, a miss of the top's
2.0% that the island rule now prevents; eco-top-04 is superseded.

eco-top-05's sign-off and own checks
------------------------------------

The whole sign-off run of the ECO top with ``--record``
(``runs/eco-top-05-signoff.txt``, -j 6) passes, ``frozen`` against
top-21's final DEF among the checks (no change to logic, ports, pins,
pin order, outline or clock tree)::

   SIGNOFF PASS cmu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

It reads setup +3.3 ps at SS (a path inside the output FIFO's queue) and
hold +7.8 ps at FF, period 0.8695 ns against the goal's 0.8695, port
skew 30.6 ps for ``clk`` at SS (limit 43.5 ps), the worst slew 0.278 ns
at FF, 473.2 mW on the workload at 869.5 ps, and IR drop of 0.99% on VDD
and 1.17% on VSS. The IR budget passes on eco-tile-04's and eco-top-05's
sign-off runs::

   ir_budget: pass: VDD tile 0.420% (at most 0.5), top 0.986% (at most 2.0), sum 1.406% (at most 2.5)
   ir_budget: pass: VSS tile 0.362% (at most 0.5), top 1.172% (at most 2.0), sum 1.534% (at most 2.5)

The own checks on the ECO databases (``runs/eco-top-05-checks.txt``):
the island rule finds nothing to move, the floorplan check passes, the
four-state runs on eco-tile-04's and eco-top-05's routed netlists pass
in all three reset runs, the scan shift passes on all 6 chains, and the
clock report passes, with ``aclk`` covered up to 57.8 ps later than
``clk`` at the pins and up to 80.9 ps earlier (hold from ``clk`` to
``aclk`` at FF +7.8 ps, hold from ``aclk`` to ``clk`` at FF +30.9 ps).
``make flat-timing`` on both ECO levels' sign-off runs
(``eco/cmu_eco.sdc``, the ECO tile's views) passes
(``runs/eco-top-05-flat.txt``): flat, setup +3.3 ps at SS and hold
+7.8 ps at FF, no endpoint unconstrained; the tile's views read the tile
inputs 21.7 ps better in setup at SS and 11.4 ps better in hold at FF.

The hand-off
------------

``make handoff`` (``TILE_CORES=8``, ``TOP_CORES=12``, 14 minutes) wrote
both revisions from tile-12 and top-21 and from eco-tile-04 and
eco-top-05, each with its ``SHA256SUMS``: the SDC and tile views at
909 ps for the base revision and at 869.5 ps for the ECO revision.
