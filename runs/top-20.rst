top-20: the top from synthesis on the repaired RTL
===================================================

top-20 is the top laid out again from synthesis after commit ``6fd5983``,
which repairs three faults of the top's RTL and changes its frozen
netlist. The outline, pins, power grid, tile views and flow are top-19's,
on tile-12's views and GDS. The build ran with ``make final-top``
(``TOP_CORES=12``) at commit ``a8afd37`` for the stages from the clock
tree on, after a first attempt at ``2c5e221`` stopped in the clock tree
stage (below).

What changed at the top
-----------------------

* ``rtl/cmu_regfile.sv``: the ``CMD`` strobes include ``~write_error``, so
  an unaligned write to 0x005, 0x006 or 0x007 acts on nothing.
* ``rtl/cmu.sv``: ``OUTPUT_DEPTH`` 17 (one more output FIFO place and
  drain credit) and ``DISPATCH_DEPTH`` 7, each at least the round trip of
  its credit loop at full rate (specification, Credit loops).
* ``flow/cmu/cmu.sdc``: paths between ``clk`` and ``aclk`` carry 75 ps of
  setup and 58 ps of hold uncertainty in place of 25 ps and 8 ps, which
  covers up to 50 ps of skew between the two clocks at the pins in
  either direction (``CLK_ACLK_SKEW``).

A probe bound into the testbench measured each loop's round trip, from a
credit's issue to the first cycle at which it can be issued again, as the
least over every bench run: B-spline unit 13 cycles, drain 14 cycles for
tiles 0 to 5, 16 for tile 6 and 17 for tile 7, dispatch 5, 7 and 9 cycles
for tiles with no, one and two link stages. With the repair every bench
run passes, and the three new runs pass where they failed before
(commit messages of ``dfb9c06`` and ``2c5e221``).

Synthesis gives 44,086 cells (top-19: 42,927).

The clock tree stage
--------------------

The first attempt stopped in the clock tree stage's hook::

   Error: cts.tcl, 90 key "clkbuf_leaf_33_clk_regs slow" not known in dictionary

That band branch drives 23 registers of the output slice, every one an
FFT port register. ``cmu_group_means`` in ``flow/cmu/post_cts.tcl`` kept
each register in the last group that named it, so the FFT group took all
23 and the branch's own group stayed empty. A register now counts in
every group that names it (commit ``a8afd37``). The stage then balanced
``aclk`` to its ``clk`` partners with 18 delay buffers and ended with
setup +28.1 ps and hold +6.2 ps on placement parasitics::

   post_cts: clk mean arrival 518.0 ps, aclk 519.4 ps, aclk at the register file 6.0 ps from its clk partners

Global route
------------

The global route's hook (``flow/cmu/post_global_route.tcl``) ran for
112 minutes, most of it in the hold repair, which inserted 9,342 hold
buffers against the 30 ps margin (9,058 endpoints below it), before
2,232 delay buffers went ahead of scan inputs. The global route has no
overflow on any layer::

   post_global_route: after repair_design slow setup WNS -62.8 ps, TNS -235.7 ps, hold WNS 17.4 ps
   post_global_route: after repair_timing slow setup WNS -35.9 ps, TNS -969.8 ps, hold WNS 43.3 ps
   post_global_route: after repair_timing fast setup WNS 125.8 ps, TNS 0.0 ps, hold WNS 23.6 ps
   post_global_route: 2232 delay buffers ahead of scan inputs
   post_global_route: repaired slow setup WNS -52.8 ps, TNS -2583.3 ps, hold WNS 43.3 ps
   post_global_route: repaired fast setup WNS 125.8 ps, TNS 0.0 ps, hold WNS 23.6 ps

top-19 started its route from -40.3 ps and -80.2 ps of TNS at SS. On
placement parasitics, the failing setup endpoints of this database are
the output FIFO's output and skid registers behind ``fft_ready`` (55
endpoints, up to -22.6 ps, -858.7 ps in all), three scan inputs of tile
0, and two paths from ``clk`` into ``aclk`` that the 75 ps of
inter-clock uncertainty now binds: ``u_output_fifo/draining`` to
``u_regfile/axil_rdata[1]`` (-82.5 ps), which crosses from the north
band, whose clock branch comes late, to the register file, and the
internal reset into the register file's ``reset_n`` (-41.1 ps).

Detailed route, closing round and swap stage
--------------------------------------------

The detailed route ended clean in 8 passes and 37 minutes
(``scripts/route_passes.py``; top-19 needed 15 passes from 16,466)::

   pass  0 (optimization):  18809 violations,  10.7 min wall
   pass  1 (optimization):   2734 violations,  11.7 min wall
   pass  2 (optimization):   2041 violations,   6.3 min wall
   pass  3 (optimization):    163 violations,   4.3 min wall
   pass  4 (optimization):      5 violations,   2.1 min wall
   pass  7 (stubborn tiles):      0 violations,   1.6 min wall

The closing round (``flow/cmu/close.tcl``, 33 minutes) moved one tree
buffer, gated the six ``scan_out`` ports, swapped 21 cells to another
threshold voltage, gave one register clock pin a leaf buffer, inserted 86
hold buffers (the worst hold misses were the ``clk`` to ``aclk`` paths
into ``axil_rdata``, now held to 58 ps) and guided two long nets on the
top two layers::

   close: with the scan_out gates, slow setup WNS -72.3 ps, TNS -3078.3 ps, hold WNS -22.9 ps
   close: after Vt swaps, slow setup WNS -22.9 ps, TNS -22.9 ps, hold WNS -22.9 ps
   close: repaired, estimated slow setup WNS -22.9 ps, TNS -22.9 ps, hold WNS 8.2 ps
   close: 100 cells added, 0 resized, 21 swapped to another threshold voltage, 0 removed
   final: slow setup WNS -24.0 ps, TNS -202.4 ps, hold WNS 5.4 ps

The endpoint that the round left at -22.9 ps is ``scan_out[0]``, whose
path is timed only in the flow's own mode, where ``test_mode`` is free;
in ``func`` the gate holds the port at 0 and in ``shift`` the period is
10 ns. The final report's misses were the output slice's registers behind
``fft_ready`` (-24.0 ps at ``out_data[8]``), whose path holds five hold
buffers from the global route's repair. The swap stage
(``flow/cmu/close_swap.tcl``) swapped 7 cells on those paths to SLVT::

   close_swap: extracted slow setup WNS -19.6 ps, TNS -141.6 ps, hold WNS 5.4 ps
   close_swap: 7 cells swapped to another threshold voltage, 0 added, 0 resized, 0 removed
   final: slow setup WNS 9.0 ps, TNS 0.0 ps, hold WNS 5.4 ps
   final: fast setup WNS 187.3 ps, TNS 0.0 ps, hold WNS 4.2 ps

The routed top holds 64,438 instances without fill (top-19: 61,304), of
which 19,453 are timing repair buffers. The top's GDS was written at
19:06 UTC, 3 hours 46 minutes after synthesis began, with the clock tree
stage's first attempt.

Own checks
----------

Each ran by its ``make`` target on the final database, outside the full
run, so none holds a key yet (``runs/top-20-checks.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make floorplan-check-top``
     - all passed: gaps at most 9.984 um, pins on their edges, routing
       at M7 and below, the spine stages in the channel
   * - ``make slvt-top``
     - 1.9% SLVT of 61,347 cells, limit 32%
   * - ``make clock-report-top`` (6_final with its SPEF)
     - PASS. ``clk`` port registers from 448.1 to 499.7 ps at SS, tile
       pins within 28.5 ps. The timing covers ``aclk`` up to 54.2 ps
       later than ``clk`` at the pins and up to 106.3 ps earlier
   * - ``make near-critical-top``
     - 121 setup endpoints within 40 ps of zero at SS (5% of the cells
       is 3,067)
   * - ``make fourstate-netlist`` (top-20 and tile-12)
     - FOURSTATE PASS in all three reset runs
   * - ``make scan-shift-top``
     - PASS, 6 chains, the four tile chains through all 8 tiles

The skew that the timing covers between ``clk`` and ``aclk``, with the
50 ps that the constraints charge, comes from the worst inter-clock
slacks in mode ``func``::

   clk:aclk       setup     slow      99.4
   clk:aclk       hold      fast       4.2
   aclk:clk       setup     slow      11.7
   aclk:clk       hold      fast      56.3
   clock_report: skew at the pins covered: aclk up to 54.2 ps later than clk, up to 106.3 ps earlier

Sign-off
--------

The whole sign-off run with ``--record`` (``runs/top-20-signoff.txt``,
1 hour 3 minutes with ``-j 8``) passes::

   SIGNOFF PASS cmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It reads setup +10.7 ps at SS and hold +3.2 ps at FF, 461.5 mW on the
workload, port skew 28.2 ps for ``clk`` at SS (limit 45.5 ps), the worst
slew 0.268 ns, and IR drop of 1.48% on VDD and 2.16% on VSS against the
command's 2.5%. The project's IR budget splits that 2.5% into 0.5% for
the tile and 2.0% for the top (design review, R2-1), and on VSS it
misses::

   ir_budget: pass: VDD tile 0.412% (at most 0.5), top 1.484% (at most 2.0), sum 1.897% (at most 2.5)
   ir_budget: FAIL: VSS tile 0.356% (at most 0.5), top 2.157% (at most 2.0), sum 2.512% (at most 2.5)

The worst VSS drop, 15.1 mV at ``wire11090`` (88.128, 259.74), lies at
the east end of the VSS rail at y = 259.74 um in the repeater island
between the northern tiles, where clock repeaters stand: the rail on
which eco-top-01 read 2.07% at the ECO's power, and which eco-top-02
relieved by moving two repeaters to decap-only rows. top-19 read 1.98%
there at 1.10 GHz. The miss stands in ``signoff/pending``. No attempt has
been made on top-20 yet; the next is a rule in the closing round that
finds the clock repeaters at the loaded end of such a rail and moves
them, which would then serve both revisions.

Flat timing has not been run on top-20.

The ECO
-------

``make eco-top`` ran the 1.15 GHz timing ECO on top-20 at 869.5 ps with
no move list, after one stop: the stage's key refused the empty
``ECO_MOVES_TCL`` setting (commit ``84d2555`` leaves it out)::

   eco: before slow setup WNS -28.8 ps, TNS -501.8 ps, hold WNS 5.4 ps
   eco: after Vt swaps slow setup WNS 3.1 ps, TNS 0.0 ps, hold WNS 5.4 ps
   eco: 20 cells added, 1 resized, 101 swapped to another threshold voltage, 0 removed
   final: slow setup WNS 5.7 ps, TNS 0.0 ps, hold WNS 23.8 ps
   final: fast setup WNS 173.3 ps, TNS 0.0 ps, hold WNS 7.8 ps

It touched 122 of 64,438 instances (0.19%, ``scripts/eco_share.py``).
Its sign-off run and its own checks have not been made.
