Verification
============

The function of ``cmu`` is verified by one self-checking top-level
testbench, ``cmu_tb`` in ``tb/cmu_tb.sv``, against a reference model,
``model/cmu_model.py``. Both are written from the interface
specification (Jekabpils-CMU interface) and from nothing else. The model
computes every mesh point of a step exactly, in the specification's fixed
point, so the bench compares each of the 4,096 FFT words of every step
bit for bit and never applies a tolerance.

Reference model and vectors
---------------------------

The model takes router beats one at a time. It decodes the beat type,
checks the range, applies the filter with its periodic wrap, computes the
B-spline weights and the charge scaling by the integer formulas of the
specification, and adds the lane values of every tile in the atom's mask
modulo 2\ :sup:`32`, counting each overflow. A marker returns the step's
words in FFT order and clears the mesh. The model also keeps ``ATOMS``,
``DROPS``, ``STEPS``, ``OVERFLOWS``, ``ERRORS`` and ``FLAGS``. It needs
only the Python 3 standard library. Run ``python3 model/cmu_model.py`` to
check it against the figures that the specification states (the weights
at fraction 0, the sum of 4096, the bounds of the scaled weights, and the
2,485,513 and 865 of a full-charge point).

``model/gen_cases.py`` writes the vectors that the bench reads into
``tests/cases/``. Every file begins with a comment that names the script,
and you must not edit the files by hand. To regenerate them, run this
from the repository's root:

.. code-block:: sh

   python3 model/gen_cases.py

The seeds are fixed, so the output is the same on every run. Each bench
run has three files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.beats.hex``
     - Router beats, 128 bits a line, in the order that the bench offers
       them
   * - ``NAME.mesh.hex``
     - Expected FFT words, 64 bits a line, 4,096 for each step
   * - ``NAME.info.hex``
     - A header (segments, steps, beats) and twelve 32-bit words for each
       segment: ``ORIGIN``, ``MESH``, first beat, beats, markers, the
       increments of the five counters, the flags that the segment sets,
       and a parameter of the run

A segment is a group of beats that the bench sends with one ``ORIGIN``
and ``MESH``. The bench adds a segment's increments to its expected
counters and clears them when it resets the block or writes ``CMD``. It
checks the counters after a segment's last step has drained, or, for a
segment without a marker, after the router link has been idle for 1,000
cycles, which is longer than the queues and tile FIFOs take to empty.

Testbench
---------

The bench instantiates ``cmu`` once as ``dut`` and drives only its ports.
It reads the clock period from ``+period_ns`` and runs ``aclk`` at twice
that period with rising edges aligned to ``clk``. Inputs change half a
period after the rising edge and outputs are sampled a quarter period
later. The run is chosen by ``+test=NAME``, and ``+seed=N`` seeds the
generator that places stalls and gaps (1 by default). The bench programs
``ORIGIN``, ``MESH`` and ``CTRL.ENABLE`` over AXI4-Lite in every run. After
it changes ``ORIGIN`` or ``MESH`` between steps, it offers the next beat
no earlier than four cycles after the write's ``aclk`` edge, the time that
the specification allows for the new value to take effect.

In the reset checks below, E is the first ``clk`` edge with ``rst_n`` low,
L the last, and H = L + 1 the first edge with ``rst_n`` high again. The
shared logic is in reset at every edge up to L + 6. Counted from the start
of the run, the ``aclk`` edges are the odd ``clk`` edges. An output is
judged at an edge by the value that the edge samples.

Every run checks the following, whatever else it does:

- every FFT word and ``fft_last`` against the model, and that a stalled
  word is held with its data until it moves
- that no FFT word appears before the marker of its step and that the
  link ends on the last word of the last step
- the counters and ``FLAGS`` against the model, read with the block idle
- all 32 bits of every register read, so bits that the register table does
  not name must read 0
- in the first cycle with ``rst_n`` high after every reset, an AXI access
  and a router beat are offered. ``STATUS.READY`` must then read 0, and
  the beat must be accepted only after ``CTRL.ENABLE`` is written
- a router beat may still be accepted at E, and ``rtr_ready`` must be 0
  at every edge from E + 1 to L + 78, because the interface specification
  (Step sequence) allows the first beat at L + 79
- an AXI handshake may still complete at the first ``aclk`` edge at or
  after E. The transfer is then lost, so the bench expects no response
  and offers it again after the reset. ``axil_awready``, ``axil_wready``
  and ``axil_arready`` must be 0 at every later ``aclk`` edge up to the
  first one after L + 6, and must all be 1 just after that edge
- an FFT word may still move at E, E + 1 and E + 2. It is compared with
  the model as the next word of the lost step, and a stalled word must be
  held up to E + 2 as at any other edge. ``fft_valid`` must be 0 from
  E + 3 up to L + 6, and ``axil_bvalid`` and ``axil_rvalid`` from five
  edges after the first ``aclk`` edge at or after E up to L + 6
- the AXI4-Lite responses: no ``bvalid`` or ``rvalid`` without a transfer
  outstanding, and a response held while ``bready`` or ``rready`` is low
- in a reset, the checks of the FFT link pause from E + 3 and those of
  the AXI4-Lite responses from E, and both resume at L + 7

The first reset holds ``rst_n`` low from time 0, so its E is edge 1, and
it is judged like any other, except that FFT words at its edges 1 to 3
are not compared, because a netlist starts from random state. A run
passes when its last line is ``BENCH PASS``. Any failed check prints
``ERROR`` with the cycle, and the run ends with ``BENCH FAIL``. A
watchdog ends a run after 300,000 cycles.

Runs
----

Each run compares the first step after every reset in full, which covers
DR-1 at gate level, where the banks start random or all ones.

.. list-table::
   :header-rows: 1
   :widths: 14 60 10 16

   * - Run
     - What it checks
     - Finding
     - Cycles
   * - ``workload``
     - 3,000 atoms spread evenly over the region whose stencils reach the
       node, in random order, with ``rtr_valid`` held high. The node sits
       at origin (48, 112, 224), so the region wraps in y and z. The
       import rate is measured from the first to the last accepted atom.
     - throughput
     - 12,500
   * - ``mix``
     - Neutral-territory traffic on a 64x64x128 machine mesh: misses, the
       closest hits and misses on both sides of every axis, beats of bad
       type, range errors (also ones that the wrap formula would place on
       the node), and a run of 40 consecutive misses, checked against
       ``DROPS``.
     - DR-8
     - 5,100
   * - ``sorted``
     - 600 atoms sorted by tile and position, which load one tile at a
       time. The rate is reported and has no target.
     - throughput
     - 11,300
   * - ``backpressure``
     - Two steps with the second right behind the first and random gaps
       in ``rtr_valid``. In the first drain ``fft_ready`` is low for 1, 2,
       7 and 20 cycles at 16 random words and at words 0, 511, 512, 2048
       and 4095. In the second it is low at random in half the cycles.
     - DR-3
     - 15,500
   * - ``steps``
     - Three steps back to back with ``rtr_valid`` held high. The first
       ends with the atom at (126.5, 127.5, 254.5), origin 0 and mesh
       128x128x256. The second starts with atoms on the last drain word
       of each tile and ends with eight atoms whose only point in each
       tile is the last point of the stencil, so it falls in the last
       lane group for any ``LANES``. The third step is empty.
     - DR-2
     - 14,300
   * - ``reset``
     - A reset of eight cycles while a step streams in, with an AXI read
       and write open, then a clean step. A one-cycle pulse of ``rst_n``
       at an edge without an ``aclk`` edge, in the middle of a drain and
       after three ``CMD`` writes, with an AXI read offered at the next
       ``aclk`` edge, then every register read back at its reset value and
       a clean step. The drained step must not resume.
     - DR-1, R2-2
     - 17,100
   * - ``axi``
     - Every register at reset, ``SLVERR`` outside the map and at
       unaligned addresses, byte strobes, writes to bits that the table
       does not name, address before data and data before address, writes
       to read-only registers. During a step every register is read, and
       ``CTRL.ENABLE`` is cleared. No beat may then be accepted later than
       the third edge after the write's ``aclk`` edge. ``STATUS.DRAINING``
       is read while the first, a middle and the last word of the drain
       wait on ``fft_ready``, and must read 0, 1 and 1. ``CMD`` written
       with ``axil_wstrb[0]`` at 0, or with only unnamed bits set, must do
       nothing. Each command is written alone and must act once, including
       ``CLEAR_COUNTERS`` while misses count every cycle. A read and a
       write of ``ORIGIN`` in one cycle must return the old value.
     - DR-8
     - 11,800
   * - ``overflow``
     - Full positive and negative charge at fraction 0 on tile edges and
       the node's edge, with no overflow. Then 865 full contributions on
       one point in each of tiles 3, 5 and 6, and full charge at fraction
       0.5 in x and y at two positions of tile 0, two points apart in x.
       Each position loads four points of equal weight in four banks,
       which overflow together at the 1,673rd atom, so every bank of tile
       0 overflows. The counters and ``FLAGS`` are read after every atom
       that overflows, 11 ``OVERFLOWS`` in all, and each command then
       clears its own part.
     - DR-7
     - 53,000
   * - ``wrap``
     - Atoms at the wrap of the machine's mesh and at full charge, with
       fractions 0, 1, 2048 and 4095: origin 0, the last node at
       (112, 112, 224), and a 20x23x37 mesh on which the node itself
       straddles the wrap, with range errors. A last step at origin 0
       carries the fractions whose weights lie closest to a rounding
       step (Weight rounding below).
     - filter, weights
     - 20,800
   * - ``unaligned``
     - An atom and a beat of bad type set ``ATOMS``, ``ERRORS`` and
       ``FLAGS.BAD_TYPE``. A write of both command bits with
       ``axil_wstrb[0]`` at 1 to each of 0x005, 0x006 and 0x007 must get
       ``SLVERR`` and leave the counters, ``FLAGS``, ``CTRL``, ``ORIGIN``
       and ``MESH`` unchanged. The same write to ``CMD`` must then clear
       the counters and ``FLAGS``.
     - registers
     - 5,600
   * - ``drain``
     - One empty step on an idle node, drained with ``fft_ready`` held
       at 1. Each tile's 512 words must move in 512 consecutive cycles,
       with at most 14 idle cycles between the last word of one tile and
       the first of the next (interface specification, Step sequence).
       The RTL drains the step in 4,178 cycles, with gaps of 11, 11, 11,
       11, 11, 13 and 14 cycles.
     - credit loops
     - 4,400
   * - ``interleaved``
     - 600 atoms, each with its stencil inside one tile, sent to the
       tiles in turn with ``rtr_valid`` held high. Atoms 100 to 500 must
       be accepted in exactly 800 cycles, the B-spline unit's rate of one
       atom per two cycles. The RTL meets it, at 500 atoms per 1,000
       cycles.
     - credit loops
     - 5,600

The cycle counts are those of the RTL at 5 lanes, the design's setting.
The twelve runs take about 5 s together in an RTL simulation with
Verilator.

The design review's DR-9 check is an assertion in ``cmu_tile``, beside
the crossbar, that no bank has more than one request from the lanes and
the sequencer in any cycle. It is active in every run once the tile has
been in reset. With the bank mapping cut to ``x mod 4`` in a scratch copy
of the RTL, it failed in the first atoms of the ``workload`` run
(``bank 0 has two requests``). In the top's gate-level runs of sign-off,
which start every register at a random value, it first fired at the first
clock edge, before the tile's reset had come through the spine's link
stages (runs/top-10, seeds 2 and 3); it now starts once the tile has been
in reset, and those runs pass.

Three mutants of the scan controls survive every run: ``scan_en`` stuck
at 0 or ``~scan_en`` stuck at 1 in the macro write enable, and
``test_mode`` stuck at 1 in a clock gate. They change the design only in
scan shift, which the bench never enters, or only its power. After a
shift the block must be reset, and the reset's clear rewrites every
macro word, so no run can observe them. ``scan_en`` inverted in the test
enable of a bank's clock gate keeps the gate open in functional mode.
That changes only power, because the bank registers without a reset are
used only under a valid that the gate does not change.

Four mutants of the tile also survive, and no test at the ports of
``cmu`` can reach them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no run observes it
   * - Reset of the tile's ``dsp_credit`` register lost
     - The register then loads the pop of the cycle before the tile's
       first reset edge. The tile's reset is the top's internal reset
       delayed by its link stages and its pin register, so that edge
       comes at most three cycles after the top's first reset edge. The
       leaked pulse reaches the link stages and the dispatcher while they
       are still in reset, which lasts at least five cycles, so the
       credit is never counted.
   * - Bit 26 of ``x & y`` stuck at 0 in the first compressor of partial
       rows 3 and 4 of a lane multiplier
     - The bit is ``a[3] & a[4] & b[23] & b[22]`` with ``b`` the row
       product ``wy * wz``. The weights are at most 2,731, so the product
       is at most 7,458,361, below 2\ :sup:`23`, and ``b[23]`` is always
       0. Only a tile driven with weights that the B-spline unit never
       produces could set it.
   * - The sequencer's valid of the drain read in A stuck at 1 in its
       busy signal
     - Busy only opens the tile's clock gate, so the mutant changes power
       alone.
   * - The sequencer's bank compare stuck at 1 for one bank
     - That bank then also receives the read-clear of every other bank
       at the same word address. Where the bank is the first of its
       group in the drain order (bank 0), the extra clears come after its
       own read, and no atom is popped until the drain ends, so the mesh
       is unchanged. For the other banks the premature clear would zero a
       word before it is read, which every step's comparison catches.

Weight rounding
~~~~~~~~~~~~~~~

Each B-spline weight is the top 12 bits of an exact 50-bit sum, so an
error in a low bit of that sum changes the weight only at the few
fractions whose sum lies that close to a rounding step. Random fractions
rarely reach them, and an atom that does must also land the changed
weights on points of the node. The last step of ``wrap`` therefore takes,
for each of w0, w1 and w3, the four fractions closest below a step and
the four closest above one, 24 fractions in all. Each is used on all
three axes at once, at full positive and at full negative charge, and
every atom gets a 4x4x4 box of the node to itself, so that the errors of
two atoms cannot cancel on a point.

The step was added because one mutant survived every run. It holds bit 23
of the cube at 1 in the unshifted cube term of the sum of w1 in lane a,
which computes the x and z weights, and so adds 2\ :sup:`23` to the sum
wherever that bit of f\ :sup:`3` is 0. Only fraction 2359 lies closer to
a step than that, 2,534,169 below it, so its w1 rounds up and w2, which
is 4096 less the other three, falls by one. The next closest fraction
of w1 (220) lies 130,516,544 below a step. Before the step was added, the
only atom in the vectors with x or z fraction 2359 was one of ``wrap`` at
full charge, whose stencil reached the node at its first x point alone,
where the weight is w0.

.. list-table::
   :header-rows: 1

   * - At fraction 2359
     - RTL
     - Mutant
   * - w0, w1, w2, w3
     - 52, 1,763, 2,151, 130
     - 52, 1,764, 2,150, 130
   * - x weights at charge 32767
     - 26, 881, 1,075, 65
     - 26, 882, 1,075, 65
   * - Lane values changed by one atom
     -
     - 37 of 64, by up to 1,389

In a scratch copy of the RTL with the mutant in lane a alone, the twelve
runs passed before the step was added. With it, ``wrap`` failed on 60
FFT words of its last step, and the other eleven runs passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``atoms_per_kcycle``
     - ``workload``
     - Accepted atoms times 1,000, divided by the cycles from the first
       to the last accepted atom, both included. The run fails below the
       specification's 350, or below the value of ``+min_rate``.
   * - ``sorted_atoms_per_kcycle``
     - ``sorted``
     - The same for atoms sorted by space, reported only
   * - ``drain_cycles``
     - ``drain``
     - Cycles from the first to the last word of the step, both
       included, reported only
   * - ``interleaved_atoms_per_kcycle``
     - ``interleaved``
     - 400 atoms times 1,000, divided by the cycles between the 100th
       and the 500th accepted atom
   * - ``window_start_ns``, ``window_end_ns``
     - ``workload``
     - The times of the first and last accepted atom, the window for
       power
   * - ``cycles``
     - every run
     - Clock cycles of the whole run

Running the bench
-----------------

The sign-off command builds and runs the bench with the kit's cell models.
For a build of your own you need a behavioural model of the clock-gate
cell ``ICGx1_ASAP7_75t_R`` kept outside the repository, for example in
``/var/cache``:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
       --top-module cmu_tb -o cmu_tb rtl/cmu_pkg.sv $(ls rtl/*.sv | grep -v _pkg) \
       model/fakeregfile_64x64.v ICG_MODEL.v tb/cmu_tb.sv
   obj_dir/cmu_tb +test=workload +period_ns=0.909

The rate floor was seen to fail once. With ``+min_rate=400`` the
``workload`` run measured 373 and ended with ``sustained rate 373
atoms/kcycle is below 400`` and ``BENCH FAIL workload: 1 errors``, and at
the default floor the same build passed.

Four-state reset check
----------------------

Verilator has two states, so the bench cannot see a register that leaves
reset unknown. ``tb/cmu_fourstate_tb.sv`` therefore runs ``cmu`` in Icarus
Verilog with four states. Every input is driven to a known value from
time 0, while every register and macro word starts X. After the reset the
bench reads every word address from 0x000 to 0x030, waits for
``STATUS.READY``, sets ``CTRL.ENABLE`` and sends one end-of-step marker.
The empty step must then drain 4,096 words of zero with ``fft_last`` on
the last.

From the fourth edge after ``rst_n`` rises, while the shared logic is
still in reset, the bench samples every output three quarters of a period
after each ``clk`` edge until the run ends. A control output that is X or Z at any
sample fails the run. The control outputs are ``rtr_ready``,
``fft_valid``, ``fft_last``, the AXI readies and valids, ``axil_bresp``,
``axil_rresp`` and ``scan_out``. ``fft_data`` and ``axil_rdata`` may be X
only while ``fft_valid`` or ``axil_rvalid`` is low, and each must be
sampled at least once with its valid high.

Run it with ``make fourstate``. The script runs three resets: a pulse one
edge long at an ``aclk`` edge (edge 5), one at an edge without an ``aclk``
edge (edge 6), and a reset of eight edges. Icarus reads the RTL as it
stands, except the bank-request assertion of ``cmu_tile``, a concurrent
assertion that Icarus does not support, which ``-gsupported-assertions``
leaves out. The clock-gate cell comes from the PDK's model of its
sequential cells. The compile takes two to three minutes, and each run
about 10 s; the three runs go side by side, each in a ``vvp`` of its own,
and are judged in order once all have ended. A run passes when its log holds ``FOURSTATE PASS``, and the
script exits with 1 on any failure. To check another copy of the RTL,
give its folder with ``scripts/fourstate.sh --rtl DIR --out DIR``.

Every output was known from the fourth edge after ``rst_n`` rose in all
three runs, over about 4,320 samples each.

.. list-table::
   :header-rows: 1

   * - Output
     - Kind
     - Samples with X
     - X while its valid is low
   * - ``rtr_ready``, ``fft_valid``, ``fft_last``
     - control
     - 0
     -
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - control
     - 0
     -
   * - ``axil_bvalid``, ``axil_bresp``, ``axil_rvalid``, ``axil_rresp``
     - control
     - 0
     -
   * - ``scan_out``
     - control (0 in the RTL)
     - 0
     -
   * - ``fft_data``
     - data
     - 0
     - The first sample after the reset, in the two runs with a pulse
       one edge long
   * - ``axil_rdata``
     - data
     - 0
     - Four or five samples, until the first read returns

With the reset of ``axil_bvalid`` removed in a scratch copy of the
register file, all three runs failed. ``axil_bvalid`` was X from the first
sample until the first write response, and ``axil_awready`` and
``axil_wready``, which depend on it, were X with it (edges 17 to 104 in the
reset of eight edges).

``make fourstate-netlist`` makes the same three runs with the same bench on
the routed netlists: the top's ``6_final.v`` and the tile's, which the top
instantiates eight times, with ``model/fakeregfile_64x64.v`` for the bank
macros. The cell models are those of the scan shift simulation below,
renamed for every VT and with 50 ps from clock to output, and physical
cells that the PDK has no model for get empty ones. By default the
netlists are those of the base revision (1.10 GHz). For the 1.15 GHz
revision, set ``FOURSTATE_TOP_NETLIST`` and ``FOURSTATE_TILE_NETLIST`` to
the ``6_final.v`` files under ``eco/`` and ``FOURSTATE_NETLIST_WORK`` to a
folder of its own in place of ``build/checks/fourstate-netlist``. The
compile takes about 60 s and each run four to five minutes, the three
side by side. A run in
which X spreads is many times slower, so the script stops each netlist run
after 900 s (``--timeout``) and counts it as failed. For every output bit
that a failed run shows X, the script names the cell that drives it,
traced through buffers, inverters and the tile boundary.

On the base revision all three runs fail on ``scan_out`` alone. Every
other output is known at every sample, as in the RTL. Outside mode
``shift``, ``scan_out[k]`` shows the last flop of chain ``k``, and four
chains end on registers that take no reset. In the RTL ``scan_out`` is 0,
so the RTL runs cannot show this.

.. list-table::
   :header-rows: 1

   * - Bit
     - Last flop of the chain
     - Known from
   * - ``scan_out[0]``, ``scan_out[1]``, ``scan_out[2]``
     - ``dsp_data_q`` bits 76, 93 and 148 of ``u_tile7``, the spine input
       register
     - The first beat at tile 7, the end-of-step marker (edge 125 after a
       one-edge reset, edge 131 after eight edges)
   * - ``scan_out[5]``
     - ``axil_rdata[17]`` of ``u_regfile``, loaded only by a read
     - The first read data (edge 21 after eight edges)
   * - ``scan_out[3]``, ``scan_out[4]``
     - ``drn_data[43]`` of ``u_tile7``, ``overflows[25]`` of
       ``u_counters``
     - The end of the internal reset

The netlist check therefore failed on top-18 and on eco-top-02, the
databases signed off before the gates below, and on their 1.15 GHz
netlists alike (runs/eco-top-02).

The flow now keeps the RTL's value at the ports instead: step 0 of the
top's closing round (``flow/cmu/scan_out_gate.tcl``) puts an AND2 in front
of each ``scan_out`` port, with the chain on one input and ``test_mode``,
through a branch of buffers of its own, on the other, so that
``scan_out`` is 0 whenever ``test_mode`` is 0 and shows its chain in mode
``shift``. The gates go in on the routed top, so that synthesis,
placement, tree and route stay those that the closing round was tuned on.
A probe on the rebuilt top's placed database (``3_place.odb``, the same
database before and after) showed the effect first: with the six gates,
all three runs passed; without them, the same netlist failed on
``scan_out`` as top-18's did (runs/top-19). On top-19's fifth closing
round the gates drove the ports and its sign-off run failed the port
buffers; the gate now stands ahead of each port's buffer, or drives the
port through a new one. On the routed netlists of top-21 and of its ECO
eco-top-05, both signed off on the repaired RTL, with tile-12's and
eco-tile-04's, ``make fourstate-netlist`` passed all three runs with
every output, ``scan_out`` among them, known at every sample
(runs/top-21-checks.txt, runs/eco-top-05-checks.txt), as it did on
top-19 and eco-top-03 on the earlier RTL.

With the reset of ``axil_bvalid`` cut in a scratch copy of the top
netlist (the reset input of the gate ahead of its flop tied to 1), both
runs with a one-edge reset also failed on the write channel and the router
link. The reset of eight edges was not run. ``axil_bvalid`` was X from the
first sample and ``axil_awready`` and ``axil_wready`` from edge 13. The
write of ``CTRL`` that followed left ``axil_bresp`` and ``rtr_ready`` X
from edges 101 and 102, so the marker was never accepted. The script named
``u_regfile/axil_bvalid`` as the driver of ``axil_bvalid``. Unlike the
RTL run above, the netlist never recovered, because the gates keep an X
that an ``if`` in the RTL resolves. Both runs stopped at the time limit,
and without it the run at edge 5 took 54 minutes.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` checks every scan chain of a netlist that
OpenROAD writes from a database with chains. It first traces each chain
from its ``scan_in`` bit through buffers, inverters and scan flops (``SI``
to ``QN``), and at the top through the tiles' chains, to a ``scan_out``
bit. A chain that breaks, branches or loops fails, as does a chain flop
whose ``SE`` is not driven from ``scan_en`` through buffers. The trace
passes an AND2 only where its other input is ``test_mode`` through
buffers, as at the top's gated ``scan_out`` ports. ``tests/scan_gate``,
which every landing runs, checks both sides on two small netlists: a
chain gated by ``test_mode`` passes, and one gated by ``rst_n``, which the
bench also holds at 1, fails its trace (``the chain from scan_in[0] ends
after f1``). Before the tracer learned the gates, the first case failed
the same way. The trace
gives each chain's length and its inversion. Every SDFH inverts, because
it drives only ``QN``, and so does every inverter on the path.

The script then fills in the testbench template ``tb/scan_shift_tb.sv``
and runs it in Icarus with the PDK's cell models and
``model/fakeregfile_64x64.v``. The bench holds ``scan_en``, ``test_mode``
and ``rst_n`` at 1 and every other input at 0, and runs every clock at
10 ns in phase. Each chain gets a 127-bit pseudo-random sequence, 32
alternating bits, eight ones, eight zeros, 16 bits of ``0011`` and random
bits to the end, for the longest chain's length plus 200 cycles. From its
own length on, each ``scan_out`` must give its pattern with no X, or the
complement for an inverting chain. The flops start X, so the first bits
out are X until the pattern arrives.

The PDK has Verilog models for RVT only. The script writes renamed copies
for every VT in the netlist to its work folder, with a 50 ps delay at each
flop and latch output. Without that delay, a flop behind a deeper clock
tree would take its neighbour's new value in the same time step. The
simulation has no other timing, so hold on the shift paths is left to
static timing.

Run ``make scan-shift-tile`` for the newest tile database with chains
(3_3_place_gp onward), or name one with ``SCAN_TILE_ODB``.
``make scan-shift-top`` runs the tile first and then the top, where each
tile is simulated as its traced chains: one shift register a chain, of the
traced length and inversion, that shifts only while the tile's
``scan_en`` and ``test_mode`` are 1. ``SCAN_TOP_FLAT=1`` simulates the
tile netlists instead, which takes about an hour with Icarus. Netlists,
benches and logs go to ``build/checks/scan``.

Every chain of the tile passed on the placed database (3_5_place_dp) and
after clock tree synthesis (4_cts), where each chain passes through a few
hundred buffers that timing repair added.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inversion
     - Bits compared
     - Result
   * - 0
     - 1,133
     - inverts
     - 201
     - pass
   * - 1
     - 1,134
     - none
     - 200
     - pass
   * - 2
     - 1,133
     - inverts
     - 201
     - pass
   * - 3
     - 1,134
     - none
     - 200
     - pass

A run on the tile takes about two minutes, nearly all of it in the
simulation of 1,334 cycles.

Two broken copies of the placed netlist failed. With the ``SI`` of the
500th flop of chain 1 tied to 0, the trace stopped: ``the chain from
scan_in[1] ends after ... 499 flops``. With the clock of one flop of
chain 2 tied to 0, chains 0, 1 and 3 passed and chain 2 gave X at all 201
compared bits.

The trace through tiles and the tile shells were first run on a small
netlist with two tiles in series between two top flops and an inverter.
Shells and full tile netlists gave the same result there (2,268 flops,
inverting).

The top's six chains passed on the routed top of runs/top-10
(``6_final``), with the routed tile-08 traced for the shells. The first
run, on the same top after global routing, stopped at the script's
900 s limit for the simulation and failed; the top's limit is now
5,400 s, and the routed run took 1,174 s of simulation.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Path
     - Inversion
     - Result
   * - 0
     - 9,064
     - ``scan_in[0]``, the eight tiles, ``scan_out[0]``
     - none
     - pass
   * - 1
     - 9,072
     - ``scan_in[1]``, the eight tiles, ``scan_out[1]``
     - none
     - pass
   * - 2
     - 9,064
     - ``scan_in[2]``, the eight tiles, ``scan_out[2]``
     - none
     - pass
   * - 3
     - 9,072
     - ``scan_in[3]``, the eight tiles, ``scan_out[3]``
     - none
     - pass
   * - 4
     - 7,456
     - the top's ``clk`` flops
     - none
     - pass
   * - 5
     - 129
     - the top's ``aclk`` flops
     - inverts
     - pass
