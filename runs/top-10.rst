top-10: the output slice, a buffer and a delay chain for each tile clock, and the first routed top
====================================================================================================

This run took the top from synthesis to GDS for the first time, on the
routed tile's views (tile-08, written one corner a session). It used the
RTL with the output FIFO's two-word output slice, and it kept those parts
of top-09 that its record called good: the scan pins of chains 0 to 3 under
tiles 0 and 7 with rows kept in the south margin, the FIFO's head group at
the west end of the north band with only the store spread along it, and a
BUFx12f at each tile's clock pin. ``TOP_CORES`` was 8 at every stage.

Changes
-------

- RTL: ``cmu_output_fifo`` is a 14-word queue and a two-word output slice
  (output and skid registers). ``fft_ready`` reaches only the slice; the
  queue pops on the slice's registered ready. This answers top-09's
  ``fft_ready -> u_output_fifo/u_queue/out_data[62]`` at -161.0 ps.
- ``channel.tcl``: the head group holds 221 registers in 10 columns from
  x = 1.0 um; the store (845 registers) spreads in 36 columns from x = 20 um.
- ``pins.tcl``, ``tiles.tcl``: as in top-09.
- ``post_cts.tcl``: a BUFx12f at each tile's clock pin, then a chain of
  BUFx4 ahead of it until the tile's registers see the edge with the top's:
  the target is the registers' mean arrival less the midpoint of the
  tile's min and max clock tree path in its slow view (273.0 ps). The
  tree builder had already balanced the tiles this time: the leads were
  -12.3 to +13.2 ps, and only tiles 1 and 4 took one buffer each.
- ``congestion.tcl`` reports the north band of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Instances
   * - legal placement, ideal clocks
     - -36.7
     - -8.5
     - 14 in the strip (congestion check, 10 rounds)
     - 46,746
   * - clock tree, repaired (``post_cts.tcl``)
     - +31.7
     - -53.8
     -
     - 47,672
   * - global route, repaired
     - -22.9
     - -30.2
     - 0 on every layer
     - 50,079
   * - final, extracted (flow's report)
     - -91.0 (SS)
     - -60.3 (FF)
     - 0 detailed-route violations
     - 50,079

Placement. The worst path at legal placement ran from the drain chain's
last stage through ``final_word`` into bit 64 of the queue's head
(-36.7 ps): bit 64's store entries stand at the east end of the band, and
its read mux with them. The congestion check left 14 in the strip and
none in the channel, band or slot. ``make floorplan-check-top`` passed
every check on the legal placement.

Clock tree. The tiles' leads after their buffers were -12.3 to +13.2 ps,
so tiles 1 and 4 took one delay buffer each. aclk took 18 delay buffers
and ends 7.2 ps from its clk partners. Hold repair stopped at
``u_output_fifo/space_return`` (-63.3 ps with the 10 ps margin) without
inserting a buffer: every hold buffer on ``fft_ready`` would cost setup
that the path does not have under the 40 ps setup margin.

Global route converged with no overflow (DR-4 holds). Repair left
``scan_in[2] -> u_tile0`` at -22.9 ps and the hold of ``fft_ready`` into
``u_output_fifo/out_data[48]`` at -30.2 ps.

Detailed route took 2 h 4 min at 8 threads and ended with no violation;
GDS followed. The flow's final report, with one extraction for both
corners, read -91.0 ps setup at SS and -60.3 ps hold at FF.

Why the routed top misses
-------------------------

- Setup, -91.0 ps at SS, 18 endpoints: the core reset from
  ``u_reset/u_core_register`` reaches ``u_return_stage`` and the spine's
  link stages over about 600 um of the channel, with 159.7 ps and
  239.0 ps of wire on two of its segments. The RTL gives the tiles a reset
  register each but not the link and return stages; the specification
  lists this change.
- Hold, -48.4 ps at FF (sign-off), 159 endpoints: ``fft_ready`` into the
  FIFO's head and output slice. At SS their clock arrives 2 ps after the
  reference register's, at FF 133 ps after it: the branch to the band's
  west end is mostly wire, which the fast corner does not speed up, and
  the rest of the tree is mostly cells. Hold buffers there cost setup at
  SS that the path lacks.
- Port skew, 109 ps against 45.5 ps (sign-off ``clocks``): the same
  branch. ``make clock-report-top`` puts the clk port registers at 441 to
  591 ps against a mean of 483 ps over all registers at SS.

Checks of the project's own on this database
--------------------------------------------

- ``make clock-report-top`` (runs/top-10-clock.txt): the eight tile clock
  pins lie within 39.5 ps of each other at SS and 36.0 ps at FF; aclk's
  registers sit 51.9 ps after their clk partners at SS and 0.1 ps before
  them at FF.
- ``make flat-timing`` (runs/top-10-flat.txt), on the sign-off netlists
  and extractions of tile-08 and top-10: the flat view reads the top's own
  misses (-91.0 ps setup at SS, -48.4 ps hold at FF) and passes inside the
  tiles. The tile's view is optimistic at the tile inputs by 21.7 ps of
  setup at SS and 2.0 ps of hold at FF against the flat netlists.
- ``make scan-shift-top`` (runs/top-10-scan.txt): all six chains shift,
  with each tile simulated as its traced chains.

Sign-off
--------

The first full ``signoff run signoff/cmu.toml`` on this database (both
modes) gave ``SIGNOFF FAIL``, 19 checks passed. What failed and what was
done about it:

- ``gatesim``: the tile's bank-request assertion fired at the first clock
  edge in the runs that start registers at random values, before the
  tile's reset had arrived. The assertion now starts after the tile has
  been in reset; the gate-level runs then passed 18 of 18.
- ``lvs`` and ``drc``, ``gds/cells``: the top's GDS had the tiles as
  empty cells. The flow now merges the routed tile's GDS
  (``ADDITIONAL_GDS``); ``lvs`` then passed 7 of 7.
- ``structure``: two constant outputs (bit 0 of the AXI responses) and 45
  unread inputs (the top byte of the AXI write data and its strobe, the
  twelve fraction bits below the stencil's precision in each coordinate)
  are unused by the interface specification and are listed under
  ``[[allow]]`` with its sections; ``structure`` then passed 7 of 7.
- ``power`` and ``ir`` stop: the specification's top limits give
  ``power.macro_mw`` for ``fakeregfile_64x64``, which the top holds only
  inside its hardened tiles ("must be a macro of the layout"). Pending.
- ``rtl``: 941 of 7,646 registers unproved against the RTL; among them 64
  RTL registers and 13 netlist registers with generated names have no
  partner. The cause is not found; ``equiv`` (synthesized against final
  netlist) and ``gatesim`` pass. Pending.
- ``slack``, ``clocks`` and ``electrical`` (48 slew pins, two scan outputs
  without a port buffer): pending, as above.

The second full run, after these changes, gave ``SIGNOFF OPEN``: 23 checks
passed, among them ``structure``, ``gatesim``, ``lvs`` (7 of 7) and ``drc``
(3 of 3, on 375 of the die's 1,872 windows), and every check that fails
(``slack``, ``clocks``, ``electrical``, ``rtl``, ``power``, ``ir``,
``record``) stands in ``signoff/pending``. Its lines are in
runs/top-10-signoff.txt.

Next
----

- The link and return stages' reset register (RTL, listed in the
  specification), then the RTL freeze.
- A clock branch to the north band's west end that is balanced in cells
  as well as in delay, or its own trunk, so that the FFT port registers
  stay within 45 ps of the mean at both corners.
- Port buffers for ``scan_out[4]`` and ``scan_out[5]``, as the tile's
  ``post_cts.tcl`` gives its ``scan_out`` ports.
- The timing ECO stage on the routed database: a script was tried on the
  routed tile, where its extracted slack matched sign-off's to 0.1 ps, but
  its detailed routing of an unchanged tile found 67 violations and was
  stopped. It has not landed.
