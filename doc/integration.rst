Jekabpils-CMU integration
=========================

The block that you place on the chip is ``cmu``, an L-shaped hard macro.
It holds the shared logic and eight placed copies of the hardened tile
``cmu_tile``, each with eight ``fakeregfile_64x64`` bank macros. The
ports, formats and registers are in the interface specification
(Jekabpils-CMU interface), and the structure, floorplan and budgets in
the specification (Jekabpils-CMU specification). This guide gives what
the block needs from the chip around it and what the hand-off contains.

The tile is signed off in both revisions, tile-12 at 1.10 GHz and its
ECO eco-tile-04 at 1.15 GHz. The top laid out from the repaired RTL of
commit ``6fd5983`` is signed off in both revisions, top-21 at 1.10 GHz
and its ECO eco-top-05 at 1.15 GHz. The README's targets table
gives the state of every target and the run that measured it.

Outline and pins
----------------

The block's bounding box is 514.704 by 352.032 um with its origin at the
southwest corner. The northeast quarter of the box, 257.352 by
176.016 um, is cut out for the node's router port, so the die is an L of
135,894 um2. These figures are fixed by the specification (Floorplan, and
RTL changes and the freeze). The block's database blocks the notch on
every layer, and nothing of the block lies inside it.

The tiles stand in two rows of 77.76 by 162.0 um partitions, with a
channel between the rows, a strip along the notch's south edge and the
shared logic in the slot at the west end of the southeastern row. The
northern row is mirrored about x. Every pin sits on a track of its
layer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer, pitch
   * - ``rtr_valid``, ``rtr_data[127:0]``, ``rtr_ready``
     - The notch's south edge, which faces north, above the shared slot
     - M5, 0.48 um
   * - ``fft_ready``, ``fft_valid``, ``fft_last``, ``fft_data[63:0]``
     - West edge, at the height of the north band
     - M4, 0.096 um
   * - ``axil_*``, ``clk``, ``aclk``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[5:4]``, ``scan_out[5:4]``
     - South edge, below the shared slot
     - M5, 0.48 um, with two free pitches on each side of a clock
   * - ``scan_in[3:0]``
     - South edge, below ``u_tile0``
     - M5, 0.48 um
   * - ``scan_out[3:0]``
     - South edge, below ``u_tile7``
     - M5, 0.48 um
   * - ``VDD``, ``VSS``
     - Bumps over the whole die (below)
     - M9

Every signal pin is 0.024 um wide and reaches 0.192 um into the die. The
block routes signals on M2 to M7, with M7 vertical, and uses M8 and M9
for its power grid. You must not route over the block on M1 to M9.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and takes both from
its own bumps on M9. The bumps are 4 um pads on a 20 um lattice centred
on the die, VDD and VSS in a checkerboard, so each rail's bumps stand
40 um apart along either axis and 28 um apart on the diagonal. Each pad
sits on the nearest M9 strap of its rail and stays 6 um clear of the die
edge and the notch. The lattice is written by ``flow/cmu/bumps.tcl``, and
the same bumps are the sources of the drop analysis in
``signoff/cmu.toml`` (``[power]``, three points along the strap under
each pad), which lists the pads below.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Grid
   * - ``VDD``
     - 175 pads
     - M9 and M8 straps at 8 um pitch, M7 straps at 10.8 um, via stacks
       to each tile's M6 pins, own grid to M1 in the slot and channels
   * - ``VSS``
     - 176 pads
     - As ``VDD``

Your bump plan must put a bump of the right rail on every pad. The
specification's budget for static drop is 2.5% per rail, split as 0.5%
inside the tile and 2.0% on the top, and its estimate of the power is
about 192 mW in the 64 macros and 140 mW of logic at 1.10 GHz, with the
logic at about 146 mW at 1.15 GHz. The tile's own drop is 0.41% on VDD and
0.36% on VSS (tile-12, runs/tile-12). From this bump array the routed
top of the 1.10 GHz revision drops 0.94% on VDD and 1.12% on VSS with
461.5 mW on the workload (runs/top-21), and that of the 1.15 GHz
revision 0.99% and 1.17% with 473.2 mW (runs/top-21, eco-top-05), so
the sum stays within 2.5% on each rail in both. The drop was worst where
clock drivers shared an M1 rail of a repeater island between the
northern tiles, each of whose rails one M5 strap feeds: the closing
round keeps each such rail to at most two clock drivers.

The library corners are those of the ASAP7 standard cells.

.. list-table::
   :header-rows: 1

   * - Corner
     - Libraries
     - Supply
     - Temperature
     - Used for
   * - slow
     - SS
     - 0.63 V
     - 100 C
     - Setup, and hold
   * - typical
     - TT
     - 0.70 V
     - 25 C
     - Power, slew at the clock pins, the tile's typical view
   * - fast
     - FF
     - 0.77 V
     - 0 C
     - Hold, and setup

Clocks
------

Drive ``clk`` and ``aclk`` from one source, with ``aclk`` at half the
frequency and its rising edges aligned with those of ``clk``. The block
times the two as related clocks with no exception. Registers of each
clock take data from the other, so the skew between the two at the
block's pins comes out of every path between them. The constraints
charge up to 50 ps of that skew in either direction to every such path,
as inter-clock uncertainty, so a chip may deliver ``aclk`` up to 50 ps
late, as a divider flop does, or early. ``make clock-report-top`` gives
the skew that the routed top's timing covers in each direction, the 50 ps
plus the worst slack of the checks that the skew hurts. On top-21's final
database and extraction, in mode ``func``, that is ``aclk`` up to 54.4 ps
later than ``clk`` at the pins, set by hold from ``clk`` to ``aclk`` at
the fast corner (+4.4 ps), and up to 106.0 ps earlier, set by hold from
``aclk`` to ``clk`` at the fast corner (+56.0 ps) (runs/top-21-checks.txt).
On eco-top-05 it is ``aclk`` up to 57.8 ps later and up to 80.9 ps
earlier (runs/eco-top-05-checks.txt). A chip that serves both revisions
keeps ``aclk`` within 54.4 ps later and 80.9 ps earlier than ``clk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``, base revision
     - ``func``, ECO revision
     - ``shift``
   * - ``clk``
     - ``clk``
     - 909 ps (1.10 GHz)
     - 869.5 ps (1.15 GHz)
     - 10 ns
   * - ``aclk``
     - ``aclk``
     - 1,818 ps
     - 1,739 ps
     - 10 ns

Every mode has 25 ps of setup and 8 ps of hold uncertainty within a
clock, 75 ps and 58 ps between ``clk`` and ``aclk``, and derates of 5%
early and late on cells and nets. The clock trees inside the block
are built and propagated, so the block presents each clock pin with its
own insertion delay. The top balances each tile's clock pin to the top's
registers with a buffer and a delay chain, and the tile's registers are
balanced to the tile's clock pin.

In runs/top-21 the mean latency of ``clk`` over all 7,891 registers of
the top is 476.7 ps at the slow corner and 311.9 ps at the fast corner.
The ``clk`` port registers range from 445.4 to 499.4 ps at the slow
corner, within the specification's port skew at every corner, and the
``aclk`` port registers from 508.7 to 515.9 ps. The eight tile clock
pins lie within 28.5 ps of each other at the slow corner and 20.8 ps at
the fast corner (runs/top-21-checks.txt).

Port budgets
------------

The constraints give the chip the following share of each period outside
the block. Each budget counts from the mean clock arrival at the block's
registers, not from the clock pin, so your launch and capture registers
must be balanced to the block's insertion delay. Every input has a
minimum delay of 0 from the same reference, so your side must hold each
input at least until the reference edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, ``func``
     - Outside the block, ``shift``
   * - ``rtr_*``
     - ``clk``
     - 40% of the period
     - 50%
   * - ``fft_*``
     - ``clk``
     - 50% of the period
     - 50%
   * - ``axil_*``
     - ``aclk``
     - 45% of the period
     - 50%
   * - ``rst_n``
     - ``clk``
     - 50% of the period
     - 50%
   * - ``scan_en``, ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - 50% of the period
     - 50%
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``aclk``
     - 50% of the period
     - 50%

Every input is modelled as driven by ``BUFx4_ASAP7_75t_R`` and every
output as loaded with 10 fF. The limits stand in
``signoff/cmu.limits.toml`` and the constraints in ``flow/cmu/cmu.sdc``
and ``flow/cmu/cmu_scan.sdc``. In mode ``func`` the constraints hold
``scan_en`` and ``test_mode`` at 0, so no path from them is timed there.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. A register at the pin
samples it, and it resets both clock domains and every tile. There is no
reset of one domain alone. A pulse of one cycle is enough. After every
reset each tile clears its banks in 64 cycles, and the router link
accepts beats once ``STATUS.READY`` is 1 and ``CTRL.ENABLE`` has been
set. A reset in the middle of a step loses that
step. The interface specification (Reset) gives the behaviour of every
port through a reset.

Scan
----

The block has full scan with six chains and two test inputs. Hold
``scan_en`` and ``test_mode`` at 0 in operation. In mode ``shift`` both
are 1, every clock gate is open and both clocks run at 10 ns.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Flops in runs/top-13
   * - 0 to 3
     - ``clk``
     - Chain ``k`` of ``u_tile0`` to ``u_tile7`` in index order
     - 9,064, 9,072, 9,064 and 9,072
   * - 4
     - ``clk``
     - The top's own ``clk`` registers
     - 7,525
   * - 5
     - ``aclk``
     - The top's ``aclk`` registers
     - 129, inverting

No chain crosses from one clock to the other, so none needs a lock-up
latch. The chains are stitched after placement in the order of their
flops' positions (``flow/cmu/scan_stitch.tcl``), so the order of the
released database is written to ``scan_chains.txt`` in its results
folder. A chain that inverts delivers the complement of what you shift
in. The bank macros are written only while ``scan_en`` is 0 and are not
in any chain, and after a shift you must reset the block, which clears
them again. The chain lengths of the released database come from
``make scan-shift-top``, which shifts a pattern through every chain.

Several of the chains end on registers without reset. The flow therefore
gates each top ``scan_out`` port with ``test_mode`` in the closing round
(``flow/cmu/scan_out_gate.tcl``), which makes the ports 0 while
``test_mode`` is 0, as in the RTL, and shows the chain in mode ``shift``;
the gates take ``test_mode`` through buffers of their own along the south
edge, and each port stays behind a buffer. Every top since top-19 carries
the gates. In the earlier top-18 and eco-top-02,
without them, each ``scan_out`` port showed the last flop of its chain in
every mode and was unknown after reset, outside mode ``shift``, until
those registers were first loaded.

Typical-only macro view
-----------------------

The kit gives ``fakeregfile_64x64`` a single Liberty view, at the typical
corner (``lib/NLDM/fakeregfile_64x64.lib`` of the ASAP7 platform).
``flow/cmu_tile/config.mk`` adds it to both the slow and the fast library
lists, and the constraints derate its arcs by 10% early and late. The
following figures therefore rest on it and are estimates:

* the setup and hold slack of every path that starts or ends at a macro
  pin, at either corner, among them the A-stage slack of runs/tile-09
  (89.8 ps at 909 ps, 49.8 ps at 869 ps), and
* the tile's worst slack wherever its worst path touches a macro, and
  the flat timing inside the tiles.

Every tile port is registered at its pin, so no arc of the tile's
Liberty views passes through a macro, and the top's own timing does not
rest on the typical-only view. The macros have no layout, so the GDS
holds each of them as an empty cell. You must merge the memory's own
layout before any chip-level DRC or LVS.

Revisions
---------

Both revisions are delivered, because the 1.15 GHz bin waits for the
package's thermal qualification.

.. list-table::
   :header-rows: 1

   * - Revision
     - Core clock
     - Database
   * - ``base``
     - 1.10 GHz (909 ps)
     - The frozen design, built by the flow from the frozen RTL
   * - ``eco``
     - 1.15 GHz (869.5 ps)
     - The routed ``base`` databases after the timing ECO of ``eco/``,
       the flow variant ``eco`` in the same work folders

The ECO may resize, swap the threshold voltage of, buffer and move cells
on at most 5% of each level's instances over all its rounds. Logic,
macro placement, pins, the power grid and the clock-tree topology stay
as frozen, so the outline, pins, bumps, chains and budgets above hold
for both revisions, and every round is proved equivalent to the frozen
netlist. The port budgets are shares of the period, so they shrink with
it. The ECO's share of touched instances and its sign-off figures are
given in the README's targets table.

Hand-off
--------

``make handoff`` writes both revisions into ``build/handoff``, one
folder each. It reads the routed databases of the tile and the top from
the work folders ``TILE_WORK`` and ``TOP_WORK`` (``build/cmu_tile`` and
``build/cmu`` by default), and writes its logs to
``build/handoff/logs/REVISION``. ``make handoff-base`` and
``make handoff-eco`` write one revision.

.. code-block:: text

   build/handoff/REVISION/
       SHA256SUMS
       cmu_tile/
           cmu_tile.gds
           cmu_tile.lef
           cmu_tile_slow.lib  cmu_tile_typical.lib  cmu_tile_fast.lib
           cmu_tile.v
           cmu_tile.spef
           cmu_tile_func.sdc  cmu_tile_shift.sdc
       cmu/
           cmu.gds
           cmu.v
           cmu.spef
           cmu_func.sdc  cmu_shift.sdc
       eco/                 (ECO revision only)

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - The level's final layout. The top's contains the routed tile's
       layout in each of its eight copies.
   * - ``cmu_tile.lef``
     - The tile's abstract, with its occupied layers bloated
   * - ``cmu_tile_CORNER.lib``
     - The tile's timing model at each corner, each written in an
       OpenROAD session of its own from the routed tile and its
       parasitics, in mode ``func`` and without the ports' driving cell
   * - ``LEVEL.v``
     - The final netlist, written from the final database without fill,
       tap and decap cells and without supply connections
   * - ``LEVEL.spef``
     - The parasitics, extracted from the final database with the
       platform's rules
   * - ``LEVEL_MODE.sdc``
     - The constraints of each mode as sign-off reads them, written out
       after they were read on the routed database with its parasitics,
       so that each budget's reference register is named
   * - ``eco/``
     - A copy of the ECO scripts
   * - ``SHA256SUMS``
     - Checksums of every file of the revision

ASAP7 has one set of extraction rules, which the flow's final report and
sign-off both read at every corner, so one SPEF of each level serves the
slow, typical and fast corners alike. The SDC files are complete in
themselves and need none of the project's scripts. Their budgets name a
register of the level as the reference pin, so they fit only the
database of the same revision.

Each revision starts from an empty folder and stops at its first missing
input or failed session, with a line that starts with ``handoff: FAIL``
or with the failing tool's error. ``SHA256SUMS`` is written last, so a
revision folder without it is incomplete. The ECO revision fails in the
same way when its databases or ``eco/`` are missing, so ``make handoff``
fails until the ECO has been run on both levels. Both revisions were
last written from tile-12 and top-21 and from eco-tile-04 and
eco-top-05, each ending with its ``SHA256SUMS`` (14 minutes for both,
with the default ``TILE_CORES=8 TOP_CORES=12``).

Release 1.0
~~~~~~~~~~~

Release 1.0 will be the hand-off that ``make signoff RELEASE=1`` writes
from a clean checkout of the release commit: the two folders above,
``build/handoff/base`` and ``build/handoff/eco``, each with the files
listed and its ``SHA256SUMS``. The run resumes across working sessions
through the stages' content keys. A first run at commit ``0ca2aa1`` did
not reach the hand-off (runs/release-1.0.rst), and that commit holds the
top's RTL before the repair, so no release has been made.

Checking the integration
------------------------

The top's sign-off times each tile copy by the tile's Liberty view, so it
leaves out the paths inside the tiles. ``make flat-timing`` times the top
flat, with every tile's netlist and parasitics under its instance, and
compares the result with the same top on the tile's views. It reads the
sign-off outputs of both levels.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``FLAT_TILE_DIR``
     - ``build/signoff/cmu_tile``
     - Sign-off output folder of the tile
   * - ``FLAT_TOP_DIR``
     - ``build/signoff/cmu``
     - Sign-off output folder of the top
   * - ``FLAT_TILE_VIEWS``
     - ``build/cmu_tile/views``
     - Tile views for the comparison
   * - ``FLAT_WORK``
     - ``build/checks/flat``
     - Logs, figures and lists of unconstrained endpoints

In runs/top-14 the tile's view was optimistic at the tile inputs by
20.1 ps of setup at the slow corner and 3.4 ps of hold at the fast
corner, against the flat netlists (runs/top-13: 20.9 ps and 0.8 ps;
runs/top-10: 21.7 ps and 2.0 ps), and in runs/top-18 by 21.2 ps of
setup at the slow corner and 11.1 ps of hold at the fast corner
(runs/top-18-flat.txt), and in runs/top-19 by 21.3 ps and 11.1 ps
(runs/top-19-flat.txt), and in runs/top-21 by 20.8 ps and 10.4 ps
(runs/top-21-flat.txt). Leave that much margin at the tile boundary when
you time the top on the tile's views. top-21 meets both flat: setup
+8.5 ps at SS and hold +4.4 ps at FF; eco-top-05 meets both at
869.5 ps: setup +3.3 ps at SS and hold +7.8 ps at FF
(runs/eco-top-05-flat.txt).

``make clock-report-top`` reports the latency of each clock at the
top's port registers and at every register, and the arrival of ``clk``
at each tile's pin. ``make scan-shift-top`` shifts a pattern through
every chain of the routed top.

What was not checked
--------------------

* Timing through the bank macros rests on the typical-only view (above).
* The extraction has one set of rules, so no RC corner is analysed
  beyond it.
* The sign-off has no crosstalk, electromigration or dynamic-drop
  analysis, and none was run.
* The top's DRC in its sign-off runs covers 375 of the die's 1,872
  windows (top-21 and eco-top-05 as runs/top-10 and runs/top-13).
* The hand-off has no abstract or timing model of the top itself.
* No release run (``make signoff RELEASE=1`` from a clean checkout) has
  ended; each database was built and signed off in runs of its own
  (README).
