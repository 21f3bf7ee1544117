top-19: the top rebuilt from committed files, with gated scan outputs
=====================================================================

The build folder was gone, so the top was rebuilt from the committed
files with ``make final-top`` (``TOP_CORES=12``), on tile-11's views and
GDS, at commit ``f93f324``. Up to the route the flow is top-16's. The
closing round now starts with step 0, which gates each ``scan_out`` port
with ``test_mode`` (``flow/cmu/scan_out_gate.tcl``; the naming fix of
commit ``3b2febb`` went in before the round ran). The other steps of the
round are top-18's.

Why
---

The four-state reset runs on top-18's routed netlist failed on
``scan_out`` alone: the stitch drives each port from its chain's last
flop, and chains 0 to 2, 4 and 5 end on registers that take no reset, so
outside mode ``shift`` the ports were unknown after reset for about 114
cycles (``signoff/pending``, ``fourstate_netlist``). In the RTL
``scan_out`` is 0. An AND2 of the chain and the buffered ``test_mode`` at
each port gives the RTL's value whenever ``test_mode`` is 0 and passes the
chain in mode ``shift``, where ``test_mode`` is 1.

The gates go in on the routed top, at the start of the closing round, and
not at the stitch: the stitch runs after global placement, and a change
there would give a new placement, tree and route in place of the ones the
closing round was tuned on. In the closing round the six gates are
legalized with its other new cells, and only their nets are routed again.

Rebuild to the route
--------------------

Synthesis to the tree took 32 minutes, the global route with its hook 121
minutes (the hold repair alone 87). The run gave top-16's figures to the
last digit, as the flow repeats exactly at a fixed thread count::

    post_global_route: after repair_design slow setup WNS -67.0 ps, TNS -469.1 ps, hold WNS 3.4 ps
    post_global_route: after repair_timing slow setup WNS -40.3 ps, TNS -80.2 ps, hold WNS 50.1 ps
    post_global_route: after repair_timing fast setup WNS 127.9 ps, TNS 0.0 ps, hold WNS 22.0 ps
    post_global_route: 2111 delay buffers ahead of scan inputs
    post_global_route: repaired fast setup WNS 127.9 ps, TNS 0.0 ps, hold WNS 28.0 ps

Probe of the gates on the placed top
------------------------------------

Before the route, the gate script ran on this top's placed database
(``3_place.odb``) in a probe session, and the netlist it wrote went
through ``scripts/fourstate.sh --netlist`` with tile-11's routed netlist
(``runs/top-19-fourstate-probe.txt``). The gates took the buffered
``test_mode`` net ``net7331``, whose driver ``wire7332`` also feeds the
eight tiles' ``test_mode`` pins, 290 um from ports 0 to 3 and 130 um from
ports 4 and 5.

.. list-table::
   :header-rows: 1

   * - Netlist
     - reset1_edge5
     - reset1_edge6
     - reset8_edge5
   * - ``3_place`` without the gates
     - FAIL: ``scan_out`` X at edges 10 to 124
     - FAIL: X at edges 11 to 124
     - FAIL: X at edges 17 to 130
   * - ``3_place`` with the gates
     - PASS
     - PASS
     - PASS

Without the gates the script named the same five drivers as on top-18:
``dsp_data_q`` bits 76, 93 and 148 of ``u_tile7`` for ports 0 to 2,
``u_import_queue/u_queue/entries[56]`` for port 4 and
``u_regfile/axil_rdata[27]`` for port 5. With them every output was known
at every sample of all three runs. This is a probe on a placed database,
not the check of record, which runs on the routed netlists.

The first probe wrote a netlist that Icarus refused: ports 0 to 3 sit on
chain nets that carry the ports' own names, so once the ports moved to
the gates the netlist gave each of them two drivers. The gate script now
renames such a net and names the gate's output net after the port.

Detailed route
--------------

The route resumed from ``5_1_grt.odb`` with ``make final-top`` at commit
``33af5cb`` and took 157 minutes with 12 threads (top-16: 96). The first
pass read 16,466 violations, as in top-16, but the last few took fifteen
passes to clear in place of eight (16,466, 2,540, 1,547, 180, 74, 44, 33,
26, 26, 10, 9, 7, 3, 3, 0). Why the later passes differ from top-16's,
from the same first-pass count, was not looked into; a dry run of the
landing checks ran beside it under ``nice`` for its first 50 minutes. It
ended with none.

Closing round
-------------

The first closing round stopped at its first repair::

    close: with the scan_out gates, slow setup WNS -37.2 ps, TNS -185.3 ps, hold WNS -0.9 ps
    [ERROR EST-0104] inconsistent parasitics state

The gates are made in the database, outside the resizer, and the
estimator kept their new nets as invalid; the probes before had no
parasitics loaded, so they could not show it. ``flow/cmu/close.tcl`` now
reads the placement estimate and the extracted routes again after step 0
(commit ``25ef889``), and the round alone, the third line of
``make final-top``'s recipe, was run again on the same ``5_route.odb`` and
``5_route.spef``.

The second round, started at 05:53 UTC::

    close: with the tiles' extra uncertainty, slow setup WNS -20.4 ps, TNS -125.4 ps, hold WNS -0.9 ps
    scan_out_gate: scan_out[0] from scan_out_chain_0 gated by net7331 (driven by wire7332, 290.0 um from the port) at (489.13, 0.10)
    scan_out_gate: scan_out[4] from u_import_queue/u_queue/_01161_ gated by net7331 (driven by wire7332, 129.9 um from the port) at (329.05, 0.10)
    close: with the scan_out gates, slow setup WNS -37.2 ps, TNS -185.3 ps, hold WNS -0.9 ps
    close: after Vt swaps, slow setup WNS -20.4 ps, TNS -20.4 ps, hold WNS -0.9 ps
    close: 2 register clock pins on clknet_5_1_0_clk_regs get a leaf buffer at (232.74, 170.37)
    close: slew: clkbuf_leaf_101_clk_regs/A on clknet_5_1_0_clk_regs gets a BUFx12f_ASAP7_75t_L at (195.40, 174.82)
    close: slew: scan_out_gate_0/B on net7331 gets a BUFx12f_ASAP7_75t_R at (383.32, 0.23)
    close: slew: u_dispatch/clkbuf_close24476/A on clknet_5_1_0_clk_regs gets a BUFx12f_ASAP7_75t_L at (187.54, 174.82)
    close: repaired, estimated slow setup WNS -20.4 ps, TNS -20.4 ps, hold WNS 19.1 ps
    close: repaired, estimated fast setup WNS 135.7 ps, TNS 0.0 ps, hold WNS 5.0 ps
    close: 45 cells added, 0 resized, 7 swapped to another threshold voltage, 0 removed
    close: 45 cells legalized, 78 nets to route again

(Of the six gate lines and fourteen slew lines, one of each kind is
shown.) The gates cost 16.8 ps at SS before the repairs, which the Vt
swaps took back. Step 3 then differed from top-18's. top-18's saw one pin
over the slew limit (``wire10822/A``); this round saw fourteen and none of
them that one:

* the B inputs of the six gates, on the 290 and 130 um branches that the
  placement estimate gives ``net7331`` to the ports, each given a
  ``BUFx12f`` of its own, four of them side by side at (383.3 to 384.0,
  0.2) and two at one spot at (277.2, 39.2);
* seven leaf buffers and the new leaf buffer on ``clknet_5_1_0_clk_regs``,
  which step 2 had split, each given a repeater in a row at y = 174.8 um.

The detailed route of the 78 nets did not converge: 1,371 violations after
the first pass (top-18: 540), then 353, 336, 127, 124, 101, 96, 53 and 53,
the last passes the router's single-threaded tile passes of 10 to 15
minutes each. At 07:25 UTC, 92 minutes in, the run was stopped. No
``6_1_fill.odb``, final report, GDS or routed netlist with the gates was
written, so there is no sign-off run of top-19 and no four-state run on a
routed netlist with the gates.

Probes of step 3
----------------

Four probe sessions ran the closing round on the same ``5_route.odb`` and
``5_route.spef`` up to step 3's list of pins over the slew limit, with 4
threads, and stopped there:

.. list-table::
   :header-rows: 1

   * - Probe
     - Pins over the slew limit after steps 1 and 2
   * - No gates; the parasitics read a second time, as the fixed round
       reads them after step 0
     - ``wire10822/A`` alone, as in top-18
   * - The gates put in before the parasitics are first read, and no
       second read
     - the same fourteen pins as in the second round: seven leaf buffers
       and the new leaf buffer on ``clknet_5_1_0_clk_regs``, and the six
       gates' B inputs

So the second read of the parasitics is not what changed step 3: the
gates are. A third probe, the second one again with the slews and the net
report of ``clknet_5_1_0_clk_regs`` after step 2, read 14.8 ps at its
driver ``clkbuf_5_1_0_clk_regs/Y`` and 343 to 387 ps at its eight loads,
on 18.0 fF of wire over about 110 um. That is not a load that a
``BUFx12f`` sees on such a net: the parasitics that the estimator gives
the nets which step 2 makes, once the gates are in, are at fault, not the
clock tree. A fourth probe, the second one with the placement estimate
and the extracted routes read once more after step 2, left
``wire10822/A`` alone over the limit, as in top-18: the gates' B inputs
went off the list too. Why the gates change the estimate was not found; ``net7331``, the
gates' ``test_mode`` net, drives only the tiles' ``test_mode`` pins and the
gates. With the gates before the first read, the slack read at the routed
stage is -37.2 ps at SS, 16.8 ps worse than without them, as in the
second round.

What the probes got wrong
-------------------------

The probes read the slews of the split ``clknet_5_1_0_clk_regs`` and of
the gates' B inputs as an artefact of the estimate, since a second read
of the extraction made them vanish. The third round below, which routed
them, showed the estimate right: the second read had put back the
extracted wires of the nets as they were before the round (the
tiles' ``test_mode`` net without its branches to the gates, the clock net
before its split), and so hid real slews. Why the second round's step 3
saw them and top-18's did not is not settled; the repairs before step 3
re-estimate on placement the nets they touch.

Third round: routed, and missed
-------------------------------

Commit ``6705723`` read the parasitics again after step 2, as the fourth
probe had, and the round ran alone on the same ``5_route.odb`` (12
threads), then the final report and the GDS. Step 3 saw only
``wire10822/A``; the hold repair set 11 buffers; 41 cells were added and
85 nets routed again. The detailed route converged: 669 violations after
the first pass, then 160, 150, 7, 7, 2, 2 and 0, in 64 minutes. The final
report on the new extraction::

    final: slow setup WNS -5.3 ps, TNS -14.5 ps, hold WNS 18.3 ps
    final: fast setup WNS 155.4 ps, TNS 0.0 ps, hold WNS -44.0 ps

with twelve pins over the 320 ps slew limit:

* the six gates' B inputs, 392 to 496 ps: on ``net7331``, the tiles'
  buffered ``test_mode`` net, 130 to 290 um from its driver ``wire7332``;
  routed again, the net grew from 0.081 to 0.120 pF and from 14.6 to
  23.6 kohm of summed resistance;
* the new leaf buffer and five leaf buffers on ``clknet_5_1_0_clk_regs``,
  328 to 349 ps. Its driver ``clkbuf_5_1_0_clk_regs`` stands at (141.4,
  174.7) in the channel between the tile rows and all nine loads 88 to
  110 um east of it (181 to 205 ps on the extraction before the round, a
  probe). Routed again, the net ran on M2 from x = 142.5 to 222.2 um and
  its summed resistance went from 3.7 to 6.1 kohm.

The hold miss, -39.8 ps at FF into ``u_dispatch/credits[24]``, is that
clock net: 109 ps of wire to ``clkbuf_leaf_433_clk_regs/A``. The setup
miss, -5.3 ps at SS from ``fft_ready`` to
``u_output_fifo/skid_data[1]``, was not traced further. The sign-off and
ECO runs started on this top were stopped at once.

Fourth and fifth rounds
-----------------------

Commit ``e29cbc6`` changed three things:

* the gates take ``test_mode`` from a branch of their own
  (``scan_out_gate.tcl``): a ``BUFx4`` beside the ``test_mode`` port,
  one at each group of gates, nearest first, and repeaters so that no hop
  exceeds 80 um: five buffers at (272.4, 0.1), (329.3, 0.1), (382.8,
  0.1), (436.3, 0.1) and (489.9, 0.1) before legalization. ``net7331`` is
  left as routed;
* a clock buffer on a net that step 2 splits, with every load more than
  40 um away and a load slew over 150 ps on the extraction, moves to its
  loads' centre (``tree_moves.tcl``). On this top that is
  ``clkbuf_5_1_0_clk_regs`` alone, to (237.4, 170.8), at thresholds of
  60, 100 and 150 ps; without the condition on step 2's nets, 5 buffers
  qualify at 150 ps and 11 at 60 ps, among them the band's clock
  repeaters that the 1.15 GHz ECO's IR fix moves (a probe);
* the read after step 2 is gone.

The fourth round ran its repairs and was stopped in its detailed route,
because its log showed two faults of the model. Step 3 found no pin at
all, not even ``wire10822/A`` (329 ps on the extraction): the repairs
before it estimate on placement the nets they touch. And the moved
buffer's nets were still read with their extracted wires, the input net
with its short one from the buffer's old place and the output net with
its long one. Commit ``125fac2`` leaves the moved buffers' nets out of the
SPEF that the round reads after step 0, so that they take the placement
estimate, and gives step 3 the pins over the limit on the extraction
before any change as well as those over it after step 2. The fourth
round's hold repair set 50 buffers on 42 endpoints (the third: 11), which
was then taken as a sign of that model; the fifth round, on the estimate,
set 50 on 45, so those buffers answer the move itself, which brings the
clock of ``clkbuf_5_1_0_clk_regs``'s subtree earlier (the worst of them
are scan inputs, ``u_drain_corner/out_data[47]/SI`` at -18.6 ps FF).

Fifth round
-----------

The fifth round ran alone on the same ``5_route.odb`` (12 threads), then
the final report and the GDS::

    close: tree buffer clkbuf_5_1_0_clk_regs (clknet_5_1_0_clk_regs) moves from (141.37, 174.69) to its 9 loads' centre (237.36, 170.79): nearest load 87.8 um, worst load slew 205.2 ps
    close: nets of the moved buffers, on the placement estimate: clknet_4_0_0_clk_regs clknet_5_1_0_clk_regs
    close: with the scan_out gates, slow setup WNS -37.2 ps, TNS -185.3 ps, hold WNS -23.0 ps
    close: after Vt swaps, slow setup WNS -20.4 ps, TNS -20.4 ps, hold WNS -23.0 ps
    close: slew: wire10822/A on net12634 gets a BUFx16f_ASAP7_75t_SL at (511.06, 84.92)
    close: repaired, estimated slow setup WNS -20.4 ps, TNS -20.4 ps, hold WNS 19.1 ps
    close: repaired, estimated fast setup WNS 135.7 ps, TNS 0.0 ps, hold WNS 5.0 ps
    close: 63 cells added, 0 resized, 8 swapped to another threshold voltage, 0 removed
    close: 64 cells legalized, 116 nets to route again

The slow setup figure carries the tiles' extra uncertainty of the round
(``u_tile0/scan_in[1]``, as in top-18). The detailed route converged in 42
minutes: 511, 230, 195, 6, 4, 4 and 0 violations. The final report on the
new extraction::

    final: slow setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 18.2 ps
    final: fast setup WNS 168.3 ps, TNS 0.0 ps, hold WNS 8.8 ps

with no pin over the slew limit. The one setup miss of the flow's own
report is ``fft_ready`` to ``u_output_fifo/skid_data[2]`` at SS, by
0.31 ps; the sign-off run, not this report, decides it.

The fifth round's checks
------------------------

The project's own checks ran on the fifth round's database and netlist
(``runs/top-19-checks.txt``): the four-state reset runs on the routed
netlist passed all three, with ``scan_out`` known at every sample, the
first routed netlist with the gates to do so; scan shift passed through
the tile's 4 and the top's 6 chains; the floorplan check, the SLVT share
(2.2% of 58,211 cells), the clock report (tile pins within 38.3 ps at SS,
port registers 459.8 to 502.3 ps) and the move list's check of the ECO
passed; 130 setup endpoints lie within 40 ps of zero at SS.

Its sign-off run (``signoff run -j 3 --record signoff/cmu.toml``) failed
one item of ``electrical``::

    FAIL  electrical   12 of 13 items passed, 1091 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more

The gates drove the ports: the script had put each gate between the port
and the net that reached it, behind the port's buffer. ``slack`` passed
(its -0.3 ps in the flow's report read as met), as did every other check
that had finished when this record was written (``runs/top-19-round5-signoff.txt``).
The ECO on this top (``make eco-top``) was started beside the sign-off
and stopped in its detailed route once the miss was known.

Sixth round and the swap stage
------------------------------

Commit ``200f571`` puts each gate ahead of the port's buffer where that
buffer drives the port alone (ports 0 to 3, ``BUFx16f``), so that the
port's net stays as routed, and drives the port through a new ``BUFx4``
where the port's net also feeds logic (ports 4 and 5). The sixth round ran
on a copy of ``5_route.odb`` and ``5_route.spef`` in the flow variant
``close6``, so that the fifth round's sign-off, still running on
``base``, kept its files. The gates cost 32.1 ps at SS before the repairs
(the fifth round: 37.2 ps); 65 cells were added and 118 nets routed again,
in 42 minutes (500, 225, 198, 6, 4, 4, 7 and 0 violations). The final
report read setup -1.5 ps at SS, hold +8.8 ps at FF and no pin over the
slew limit. A sign-off run of ``electrical`` and ``slack`` on this
database, from a copy of ``signoff/cmu.toml`` with its files switched to
``close6`` (a probe, not the record), passed ``electrical`` and failed
``slack`` by 1.1 ps, on ``fft_ready`` to ``u_output_fifo/skid_data[2]``
at SS.

That path lay within the round's margin only on the final extraction. A
new stage, ``flow/cmu/close_swap.tcl`` (commit ``ddf1baa``, now in
``make final-top`` between two runs of the final report), reads the closed
top with the final report's extraction and swaps threshold voltages on the
paths within 5 ps of setup; a swap changes no wire, and the stage stops on
any other change. Its first try stopped with a segmentation fault in the
repair; it needs the incremental global route open, as the closing round
has it. The second swapped 4 cells, and the final report on the new
extraction read::

    final: slow setup WNS 13.7 ps, TNS 0.0 ps, hold WNS 18.2 ps
    final: fast setup WNS 179.5 ps, TNS 0.0 ps, hold WNS 8.8 ps

A second probe sign-off run of the same kind on the swapped database
passed both, and ``clocks`` too::

    PASS  electrical   13 of 13 items passed, 333 s
    PASS  slack        30 of 30 items passed, 333 s
    PASS  clocks       16 of 16 items passed, 953 s

The four-state runs and scan shift passed on the sixth round's netlist
and database before the swaps, and the four-state runs again after them. The database is in the build folder under
``close6``, the same sequence as ``make final-top`` at ``ddf1baa`` on
top-19's route. It has not had a whole sign-off run.

The swap stage left ten nets open
---------------------------------

The whole sign-off run of the swapped database (``signoff run -j 3
--record signoff/cmu.toml``, with the database copied from ``close6`` to
``base``) failed three checks on the same ten nets in ``u_output_fifo``,
where the four swapped cells stand (``runs/top-19-close.txt``)::

    FAIL  parasitics   0 of 3 items passed, 673 s
            fail SS: 10 of 58552 loaded nets have no or partial parasitics (unrouted or open?): u_output_fifo/net8756, u_output_fifo/net8371, ...
    FAIL  lvs          6 of 7 items passed, 974 s
    FAIL  routing      5 of 6 items passed, 1827 s

The database showed why: those nets had no wires at all (``net8756``, with
89 pins, among them), while the closed database before the swaps had
wires on all 58,552 signal nets. The incremental global route that the
stage had opened to keep ``repair_timing`` from crashing took the wires
off the nets of the cells that the repair touched, and nothing routed them
again. The final report extracted nothing for them, so its +13.7 ps, and
the probe sign-off runs' passes of ``slack``, rested on ten nets without
load. Every other check of that run up to ``gatesim`` passed. The run was
stopped, and the ECO that had started on the same database with it.

Commit ``ca66ab5`` rewrites the stage without the global route and without
the resizer: it takes the worst path below a 10 ps margin, tries each
faster flavour (R to L to SL) of each data cell on it with the timer's
``replace_cell``, keeps the swap with the best gain at that endpoint that
does not lower hold at FF, and goes on to the next path. The margin is
10 ps because this session reads the path 2 to 3 ps more optimistically
than the final report and the sign-off do (+1.6 ps here, -1.5 ps and
-1.1 ps there). The stage stops if any cell moved (FLW-0974) or any net
that had wires lost them (FLW-0975); a probe copy that takes the wires off
one net before the check stops with FLW-0975, as it should. The first
try stopped in an assertion of the timer: a path found before a new
search had been freed by it, so the stage now reads the path's pins first.

It ran on the sixth round's closed database before the swaps (kept from
the last session; flow variant ``close7``), after the final report had
extracted it again (setup -1.5 ps at SS, as before). It swapped 8
``AND3x1`` cells from R to SL, one on each of the skid register paths
behind ``fft_ready``, each worth about 30 ps at its endpoint, and the final
report on the new extraction read::

    final: slow setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 18.2 ps
    final: fast setup WNS 168.3 ps, TNS 0.0 ps, hold WNS 8.8 ps

with no pin over the slew limit. This database, copied to ``base``, is
the one that the sign-off and the ECO below read.

Sign-off
--------

The whole run on that database, ``signoff run -j 4 --record
signoff/cmu.toml`` (``runs/top-19-signoff.txt``), passed::

    PASS  slack        30 of 30 items passed, 1236 s
    PASS  electrical   13 of 13 items passed, 1235 s
    PASS  lvs          7 of 7 items passed, 995 s
    PASS  routing      6 of 6 items passed, 1118 s
    PASS  parasitics   3 of 3 items passed, 1235 s
    PASS  drc          3 of 3 items passed, 8689 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - top-18
     - top-19
   * - setup at SS (func)
     - +13.2 ps
     - +7.4 ps, ``fft_ready`` to ``u_output_fifo/skid_data[19]``
   * - hold at FF
     - +7.7 ps
     - +8.8 ps, ``u_bspline/side[0][306]`` to ``word_mask[7]``
   * - port skew, clk at SS
     - 31.2 ps
     - 30.6 ps (at most 45.5 ps)
   * - worst data slew at SS; clock slew
     - 0.280 ns; 31.3 ps
     - 0.280 ns; 31.3 ps
   * - IR drop, VDD and VSS
     - 1.38%, 1.98%
     - 1.38%, 1.98%, both at ``wire10901``
   * - power at TT on the workload
     - 460.4 mW
     - 460.3 mW
   * - ``port_buffers``
     - pass (no gates)
     - pass: each ``scan_out`` gate stands behind a port buffer

``make flat-timing`` on the sign-off outputs of top-19 and tile-11
(``runs/top-19-flat.txt``) passed at both corners: setup +7.4 ps at SS and
hold +6.2 ps at FF flat; the tile's view reads the tile inputs 21.3 ps
better for setup at SS and 11.1 ps better for hold at FF.
``scripts/ir_budget.py`` on the sign-off reports of tile-11 and top-19
passed: VDD 0.412% + 1.381% = 1.793%, VSS 0.355% + 1.980% = 2.335%. The
own checks on the same database and netlist all passed
(``runs/top-19-checks.txt``): the four-state reset runs, with
``scan_out`` known at every sample; scan shift through the tile's 4 and
the top's 6 chains; the floorplan; 2.2% SLVT of 58,213 cells; the clock
report (tile pins within 38.2 ps at SS and 29.3 ps at FF, clk port
registers 459.8 to 502.3 ps at SS); the ECO move list. 129 setup
endpoints lie within 40 ps of zero at SS, against 2,910 cells for 5%.

A second whole run without ``--record`` (``signoff run -j 8 --out
build/signoff/cmu-confirm signoff/cmu.toml``,
``runs/top-19-signoff-confirm.txt``) compared the figures with the rows
just written::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

top-19 is the top of record. Its ECO is eco-top-03.

