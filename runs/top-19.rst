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

Where the run stopped
---------------------

At 01:55 UTC, when the run was stopped, the detailed route (started 00:09)
was in its sixth pass with 44 violations left (74 after the fifth; top-16
needed eight passes). The closing round with the gates, the final report
and the GDS had not run, so there is no routed netlist with the gates, no
sign-off run of top-19 and no four-state run on its routed netlist. The
route resumes from ``5_1_grt.odb``, which is saved, with
``make final-top``. The top of record stays top-18, and
``fourstate_netlist`` stays in ``signoff/pending``.
