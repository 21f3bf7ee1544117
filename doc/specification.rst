Jekabpils-CMU specification
===========================

Jekabpils-CMU is the charge mapping unit of a molecular dynamics node. It
spreads the charge of each atom that reaches the node onto the node's
16x16x32 block of the reciprocal-space mesh, and at the end of each time
step streams the finished mesh to the FFT engine. Under the midpoint
method atoms arrive from the neutral territory, so the node writes only
the mesh points that it owns. The machine has 512 nodes.

The ports, formats, registers and the outcome of every meeting of
requests are in the interface specification (Jekabpils-CMU interface).
This document gives the structure, the pipelines, the clocks, the
floorplan and the budgets. The requirements of the block (Jekabpils-CMU:
requirements) stand above it.

Data flow
---------

Atoms arrive one per beat on the router link. The top filters them,
computes their order-4 B-spline weights and broadcasts the weights along
a dispatch spine to eight tiles. Each tile owns an 8x8x16 part of the
block, multiplies the weights out to the 64 stencil points and adds the
points that fall inside it into eight SRAM banks. At the end of a step
every tile reads and clears its banks, and the top sends the words out
on the FFT link.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Rate
     - Function
   * - Import queue
     - top
     - 1 beat per cycle
     - 16 entries behind the router link
   * - Stencil-overlap filter
     - top
     - 1 atom per cycle
     - Node-relative base with periodic wrap, drop of misses, 8-bit
       tile mask
   * - B-spline unit
     - top
     - 1 atom per 2 cycles
     - Twelve 12-bit weights, x weights scaled by the charge. Its
       multipliers are shared over the two cycles.
   * - Dispatcher and spine
     - top
     - 1 atom per cycle
     - A 7-entry dispatch queue, and a credit counter for each tile. An
       atom leaves only when every tile in its mask has a credit. The
       spine is a chain of registers in the channel.
   * - Atom FIFO
     - tile
     - 1 atom per cycle in
     - 8 entries. Each pop returns a credit on ``dsp_credit``.
   * - Lanes
     - tile
     - ``LANES`` points per cycle
     - ``qwx[a] * wy[b] * wz[c]``, rounded, with points outside the
       tile masked
   * - Crossbar and bank grant
     - tile
     - 1 grant per bank per cycle
     - One-hot select of the one requesting lane
   * - Bank pipeline
     - tile
     - 1 update per bank per cycle
     - Read, add, write with forwarding, four stages
   * - Read-and-clear sequencer
     - tile
     - 1 word per cycle
     - Post-reset clear, and the drain of each step
   * - Drain collector
     - top
     - 1 word per cycle
     - Tiles in index order onto a registered chain to a 17-word output
       FIFO at the west edge, against credits from that FIFO. The FIFO
       is a 15-word queue and a two-word output slice. ``fft_ready``
       reaches only the slice, and the queue pops on the slice's
       registered ready.
   * - Register file
     - top, ``aclk``
     -
     - AXI4-Lite slave. Counters and flags live in ``clk``.

Lanes and crossbar
------------------

A tile pops an atom and runs it through the lanes in ``ceil(64/LANES)``
groups. Group ``g`` holds the points ``p = g*LANES`` to
``g*LANES + LANES - 1`` of the x-fastest order in the interface
specification, and lane ``l`` takes point ``g*LANES + l``. At 8 lanes an
atom takes 8 cycles, each covering four x by two y at one z.

Inside the tile a point lives in bank ``(x mod 4) + 4*(y mod 2)``. Any
``LANES`` consecutive points of the x-fastest order, for any base and any
``LANES`` from 4 to 8, therefore fall in different banks, so two lanes
never request one bank in the same cycle. The crossbar is a rotation of
the lanes by ``x0 mod 4`` and ``y0 mod 2``, and each bank's grant is a
one-hot select of the lane that requests it. Nothing waits for a bank,
and no lane holds a point. A testbench assertion checks in every cycle
that no bank has two requests.

The marker of the end of a step passes the lanes as one empty group, in
order behind the last atom.

Bank pipeline
-------------

Each bank has its own pipeline in front of its macro.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - G
     - 0
     - Crossbar and grant. The word address, half, value and operation
       are registered.
   * - R
     - 1
     - The address drives ``raddr_in`` with ``ren_in``. Compares of the
       address against the words in A and W are registered.
   * - A
     - 2
     - ``rdata_out`` passes the forwarding mux, the selected half passes
       a 32-bit adder and the new word is registered.
   * - W
     - 3
     - The word drives ``wdata_in``, ``waddr_in`` and ``wen_in``. The
       macro writes at the end of the cycle.

The read in R and the write of the operation two ahead happen on the
same clock edge, so the pipeline forwards from two places: the word in
W, and the last word written, which a register beside the macro holds
for one cycle. The W word has priority. From three cycles apart the
macro's own read is current. The design never relies on the macro's
result for a read and write of one address on one edge.

Operations are ``add`` (one half gets the lane value), ``read-clear``
(the word leaves on ``drn_data`` from the A stage and zero is written)
and ``clear`` (zero is written). The A stage is the accumulate loop and
takes no further register: 240 ps of macro output and at most 540 ps of
logic and wire at SS before derates, so that it also meets 869 ps.

Read-and-clear sequencer
------------------------

After every reset the sequencer writes zero to all 64 words of the eight
banks in parallel, in 64 cycles, and the tile pops no atom until then.
This sets ``sts_ready``. In gate-level simulation the macros start from
random or all-ones contents, so the first step checks the clear.

When the marker has passed G, the sequencer starts the drain. It issues
one ``read-clear`` for each drain credit, in the FFT order of the
interface specification, so eight words in a row come from one bank.
The word leaves the A stage into the tile's output register. After the
512th read has entered G the tile pops atoms again.

The macro
---------

Each bank is one ``fakeregfile_64x64`` macro, 1R1W, 64 words of 64 bits,
8.36 by 28 um, with every pin on its west edge in M4. The kit's model has
other ports and ORs its writes, so the project's own model
(``model/fakeregfile_64x64.v``) has the LEF's ports: ``rclk``,
``wclk``, ``ren_in``, ``wen_in``, ``raddr_in``, ``waddr_in``,
``wdata_in``, ``wmask_in`` and ``rdata_out``. A read registers
``rdata_out`` on ``rclk`` when ``ren_in`` is 1 and otherwise holds it. A
write stores the bits of ``wdata_in`` whose ``wmask_in`` bit is 1 on
``wclk`` when ``wen_in`` is 1. A read and a write of one address on one
edge return the old word. The wrapper ties ``wmask_in`` to all ones and
forces ``wen_in`` to 0 while ``scan_en`` is 1.

The macro's only Liberty view is typical, so every path through it
carries a 10% derate, and its figures are estimates. Its pins need 50 ps
of setup and hold at every corner. One wrapper module holds the macro,
and both of its clocks come from the bank's clock gate.

Clocks, reset and modes
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.909 ns (1.10 GHz), 0.8695 ns (1.15 GHz) after the ECO
     - 10 ns
   * - ``aclk``
     - ``aclk``
     - Twice the ``clk`` period (1.818 ns, 1.739 ns after the ECO), from
       the same source with rising edges aligned
     - 10 ns

The two clocks are timed as related clocks with no exception. A command
written from ``aclk`` reaches ``clk`` as a toggle, so that it acts once
although it lasts two ``clk`` cycles, and every event is counted in
``clk``. Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, mode
``shift`` holds both at 1. Each tile has one ICG for the lanes and
sequencer and one for each bank pipeline and its macro, each with its
test enable on ``scan_en`` or ``test_mode``. The clock gates sit behind
the wrapper ``cmu_clock_gate``.

``rst_n`` is synchronous because no ASAP7 scan flop has an asynchronous
reset. Its behaviour is in the interface specification. The core's reset
is registered once for the shared logic, once for each tile and once for
each stage in the channel and the north band (the link stages, the return
stage, the drain stages and the output FIFO). All copies load the
release in the same cycle. Each tile's copy then passes its link stages
(none for tiles 2 and 5, one for tiles 1, 4 and 6, two for tiles 0, 3
and 7) and the tile's pin register, so the tiles leave reset one to three
cycles after the shared logic.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Limits
   * - ``cmu``
     - ``cmu``
     - 1
     - ``signoff/cmu.limits.toml``
   * - ``cmu_tile``
     - ``cmu_tile``
     - ``u_tile0`` to ``u_tile7``
     - ``signoff/cmu_tile.limits.toml``

Throughput and lane count
-------------------------

The B-spline unit limits the node to 0.5 atoms per cycle. With positions
spread evenly over the region whose stencils reach the node, a passing
atom touches 1.46 tiles on average, so at 0.35 atoms per cycle a tile
receives about 0.064 atoms per cycle. A tile retires an atom in
``ceil(64/LANES)`` cycles: 8 at 8 lanes and 13 at 5, which keeps a tile
busy 51% or 83% of the time at that rate. The target of 350 atoms per
1,000 cycles assumes atoms in random order. Atoms sorted by space load
one tile at a time and reach only about 90 atoms per 1,000 cycles at 5
lanes.

``LANES`` is set from the first synthesis. At 8 lanes the tile came to
about 39,000 cells, of which each lane takes about 2,200, against the
estimate of 27,000. The count nearest the estimate that still meets the
throughput target is at 5 lanes. 4 lanes would come nearer, but the
workload then reaches only 306 atoms per 1,000 cycles. The design
therefore uses ``LANES = 5``, the estimate for the tile is corrected to
the count of the synthesis at 5 lanes (runs/tile-05), and the workload
reaches 374 atoms per 1,000 cycles, 7% above the target. At 8 lanes the
same workload reaches 501, the B-spline unit's limit.

Credit loops
------------

Every credit loop of the top holds at least as many credits as its round
trip carries at the loop's full rate. The round trip runs from a credit's
issue to the first cycle at which the same credit can be issued again.

.. list-table::
   :header-rows: 1

   * - Loop
     - Credits
     - Round trip
     - Full rate
     - Credits needed
   * - B-spline unit to the dispatch queue
     - 7 (``DISPATCH_DEPTH``)
     - 13 cycles
     - 1 atom per 2 cycles
     - 7
   * - Dispatcher to the atom FIFO of tile 2 or 5
     - 8 (``ATOM_FIFO_DEPTH``)
     - 5 cycles
     - 1 atom per 2 cycles
     - 3
   * - Dispatcher to the atom FIFO of tile 1, 4 or 6
     - 8
     - 7 cycles
     - 1 atom per 2 cycles
     - 4
   * - Dispatcher to the atom FIFO of tile 0, 3 or 7
     - 8
     - 9 cycles
     - 1 atom per 2 cycles
     - 5
   * - Drain collector to the output FIFO, tiles 0 to 5
     - 17 (``OUTPUT_DEPTH``)
     - 14 cycles
     - 1 word per cycle
     - 14
   * - Drain collector to the output FIFO, tile 6
     - 17
     - 16 cycles
     - 1 word per cycle
     - 16
   * - Drain collector to the output FIFO, tile 7
     - 17
     - 17 cycles
     - 1 word per cycle
     - 17

The dispatch round trips differ by the tiles' link stages (Clocks, reset
and modes), and the dispatcher sends a tile at most the B-spline unit's
rate. The drain round trip of tile 7 passes two link stages each way and
the east, corner, two west and band stages, which sets the output FIFO's
17 words.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Placed cells
     - Run
   * - Tile at 5 lanes
     - 27,000
     - 30,886
     - runs/tile-05
   * - Top
     - 16,000
     - 42,570
     - runs/top-05
   * - Eight tiles and the top
     - 232,000
     - 289,658
     -

The counts correct the estimates. The top's share is the B-spline unit
(about 15,000 cells, with its multipliers split into 6-bit halves to meet
909 ps), the import queue (about 6,000) and the output FIFO (about
5,000). Both placed counts lie under the 48,000 and 81,000 cells that
the sign-off limits allow a synthesized netlist of each level. The
sign-off size check itself has not been run.

Floorplan
---------

The tile is a rectangle of 77.76 by 162.0 um, fixed from its synthesis
at 5 lanes: 4,121 um2 of standard cells, 331 um2 more for the scan flops
and 1,873 um2 of macros need a core of 12,161 um2 at 52% utilization.
The core is 76.896 by 157.68 um, eight sites by eight rows at a time so
that every macro starts on a row with its pins on tracks, and the die
adds 0.432 um on the west and east and 2.16 um on the north and south.
The plan's 70 by 144 um assumed fewer cells.

The top is an L: its bounding box of 514.704 by 352.032 um less the
northeast quarter (257.352 by 176.016 um), which the node's router port
occupies. The die is 135,894 um2. Every position is a multiple of the
0.048 um pitch of the M4 and M5 tracks. The gaps between tiles in a row
are 8.016 um. The channel and the strip carry every horizontal net of the
top, so they take 9.984 um, the most that the 10 um limit allows on that
pitch.

.. code-block:: text

    +---------+---------+---------+   north band, 12 um
    | u_tile3 | u_tile4 | u_tile5 |
    |   MX    |   MX    |   MX    |   notch: router port
    +=========+=========+=========+ ====rtr_ pins=====+==================+
    fft_ <-      channel, 10 um           inner     strip, 10 um     ->
    +---------+---------+---------+ corner+---------+---------+---------+
    | u_tile0 | u_tile1 | u_tile2 |       | shared  | u_tile6 | u_tile7 |
    |   R0    |   R0    |   R0    |       |  slot   |   R0    |   R0    |
    +---------+---------+---------+       +---------+---------+---------+
                                           axil_, clk, aclk

The tiles stand in two rows with the channel between them at
mid-height, margins of 4 um on the west, east and south edges and a band
of 14 um on the north edge. The band makes the notch exactly half the
width and half the height of the box, and leaves a strip as wide as the
channel between the southeastern row and the notch. The northern row is mirrored about x so that every tile's ports
face the channel. Tiles are never rotated.

The shared logic fills the slot at the west end of the southeastern row,
under the notch's south edge. The router pins sit on that edge above the
slot and drop to it on vertical layers. The import queue lies at the
slot's north edge, the filter and B-spline unit below it, and the
register file beside the AXI4-Lite pins on the south edge. The
dispatcher and drain collector sit at the slot's northwest corner, at
the inner corner. The spine and the drain chain run in the channel and
strip, with registers at most 150 um apart. The drain chain's last stage
in the channel hands its word across the northwestern tile to a band
stage in the north band, directly above it, which feeds the output FIFO. The FFT pins stand on the west edge
of the band, and the FIFO's head, pointers and output slice stand in a
compact group beside them; only the queue's store spreads along the
band, one bit after another, with each bit's entries together.

The partitions own M1 to M6. The top routes signals on M1 to M7, with
M7 vertical, so every horizontal top-level signal runs on M2, M4 or M6
inside the channel or the strip. M8 and M9 carry power.

Inside the tile the eight macros stand in two columns of four against
the west and east edges. The west column is mirrored so that every
macro's pin edge faces the middle. Lanes and crossbar sit between the
columns, each bank pipeline beside its macro, and the tile's ports on its
north edge.

Power grid
----------

The tile has M1 followpins, M5 and M6 straps, a macro grid to the
macros' supply pins, and its supply pins on M6. The top has M8 and M9
straps fed from a regular bump array on M9, via stacks down to each
tile's M6 pins, and a grid of its own down to M1 in the shared slot and
the channels.

The power at 1.10 GHz is about 192 mW in the 64 macros (3 mW each) and
about 140 mW of logic, about 3 W/mm2 over the die. At 1.15 GHz the
logic rises to about 146 mW. The drops of the two levels add, so the
2.5% limit is split as 0.5% inside the tile and 2.0% at the top, and a
script of the project holds each level to its share, and their sum to
the limit, in both revisions.
The grid is sized for the 1.15 GHz power with room for the ECO's
upsizing, which needs bumps no more than about 40 um apart on each rail.
The sign-off sources are the bumps themselves, never whole straps.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 0.909 ns
   * - Accumulate loop, A stage
     - 240 ps of macro and at most 540 ps of logic and wire
   * - Grant: lane register, bank decode, select, bank register
     - One cycle, about 40 um of wire
   * - Lane multipliers
     - One multiply per stage
   * - B-spline axis unit
     - Seven stages, no product wider than 12 by 4 bits in one stage
   * - Spine hop
     - At most 150 um per cycle
   * - Router inputs
     - 60% of the period inside, first register within 20 um of the pins
   * - FFT outputs and ``fft_ready``
     - 50% of the period, registers at the west edge; ``fft_ready``
       enables only the output slice
   * - AXI4-Lite
     - 55% of 1.818 ns
   * - Tile ports
     - Registered at the pin, 40% of the period inside the tile

Every budget includes the 25 ps setup uncertainty and derates of 5% on
cells and nets. Hold has 8 ps of uncertainty. Paths between ``clk`` and
``aclk`` carry 75 ps of setup and 58 ps of hold uncertainty instead,
which covers up to 50 ps of skew between the two clocks at the pins in
either direction. The A stage at 869 ps has 844 ps after uncertainty,
less 240 ps of macro and 36 ps of setup, less derates. The raise to
1.15 GHz takes about 40 ps from every path, and the ECO may touch only
5% of each level's instances, so the 1.10 GHz closure repairs setup with
a margin and leaves few endpoints within 40 ps of zero. The SLVT limit of 32% of cells at each level bounds how much of
that margin can come from the threshold voltage.

RTL changes and the freeze
--------------------------

The tile's RTL is frozen at commit ``c8f92bf`` and the top's at
``6fd5983``. The first full pass of both levels called for the changes
below, each by a line of a placement, global-route, final or sign-off
report. The last three are made together in commit ``c8f92bf``.

.. list-table::
   :header-rows: 1

   * - Change
     - Report line that called for it
     - Commit
   * - The output FIFO's store is written on every push, so that
       ``fft_ready`` enables only the head and pointers
     - top-05 placement: ``fft_ready`` enabled all 1,040 flops of the
       FIFO, -74.8 ps
     - ``08511b7``
   * - A seventh stage in the B-spline axis unit, with the cube split
       into 4-bit digit products
     - top-06 placement: the partial cubes and the seven-term sum of
       ``w0`` in one axis unit, -43.1 ps
     - ``3f09474``
   * - A reset register of its own for each tile, and the tiles'
       overflow pulses registered before they are counted
     - top-08 global route: the merged reset flop, -137.6 ps; top-08
       placement: the overflow count, -40.4 ps
     - ``7148897``
   * - The output FIFO's two-word output slice
     - top-09 placement: ``fft_ready ->
       u_output_fifo/u_queue/out_data[62]``, -161.0 ps
     - ``41b9f6f``
   * - The link stages, the return stage, the drain stages and the output
       FIFO take their synchronous reset from a register copy of their
       own
     - top-10 final report: ``u_reset/u_core_register/reset_n ->
       u_return_stage/data_out[0]``, -91.0 ps, through about 600 um of
       reset net
     - ``c8f92bf``
   * - A band stage registers the drained word in the north band before
       the output FIFO
     - top-10 final report: ``u_drain_west2/out_data[59] ->
       u_output_fifo/u_queue/out_data[59]``, -33.7 ps, across the
       northwestern tile
     - ``c8f92bf``
   * - The dispatcher's credits, the FIFO store and the axis unit's cube
       digits and parts are packed arrays, so that synthesis infers no
       memory for them
     - top-10 sign-off ``rtl``: 941 of 7,646 registers unproved, among
       them ``u_dispatch.credits`` paired across tiles and 13 copies of
       the FIFO read pointers with generated names
     - ``c8f92bf``

The band stage is one cycle of the drain's credit round trip (Credit
loops), which the output FIFO's 17 credits cover.

After the freeze an RTL change needs a reason from a report, a review or
a failing test, named in its commit. The outlines and pins are fixed
with it: the tile is 77.76 by 162.0 um with its ports on the north edge
and its supply pins on M6, and the top is the L of the floorplan section,
514.704 by 352.032 um less the notch of 257.352 by 176.016 um, a die of
135,894 um2, with the pin sides that its floorplan check enforces.
