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

Where this leaves the top
-------------------------

The top of record stays top-18, which has no gates, and
``fourstate_netlist`` stays in ``signoff/pending``. top-19's routed
database (``5_route.odb``) and its extraction are saved in the build
folder. The next attempt starts there, with the parasitics read again
after step 2 as in the fourth probe (or the gates made with the resizer's
own commands), and gives the gates' B inputs a ``test_mode`` branch of their own, so that
step 3 has no pins of the gates to repair and sets no repeaters side by
side at the die's south edge. Where the 53 violations lay was not read:
the router writes its report only at its end. The log lines are in
``runs/top-19-close.txt``.
