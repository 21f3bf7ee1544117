Jekabpils-CMU interface
=======================

This page gives everything that you can see at the ports and registers of
the two levels, ``cmu`` and ``cmu_tile``. A testbench can be written from
it alone. Every figure here is binding on the RTL and on the reference
model in ``model/``.

Top-level ports
---------------

Every port of ``cmu`` is synchronous to ``clk`` unless the table says
``aclk``. There is no asynchronous input.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.10 GHz (909 ps), or 1.15 GHz (869.5 ps) in the ECO
       revision
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, half the core clock, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Active-low reset of both domains and all tiles
   * - ``rtr_valid``
     - in
     - 1
     - ``clk``
     - Router beat valid
   * - ``rtr_data``
     - in
     - 128
     - ``clk``
     - Router beat (see Router beat)
   * - ``rtr_ready``
     - out
     - 1
     - ``clk``
     - The import queue accepts a beat in this cycle
   * - ``fft_valid``
     - out
     - 1
     - ``clk``
     - Mesh word valid
   * - ``fft_data``
     - out
     - 64
     - ``clk``
     - Mesh word (see Mesh word)
   * - ``fft_last``
     - out
     - 1
     - ``clk``
     - Last word of the node's mesh for this step
   * - ``fft_ready``
     - in
     - 1
     - ``clk``
     - The FFT engine accepts the word
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - ``aclk``
     - Write address handshake
   * - ``axil_awaddr``
     - in
     - 12
     - ``aclk``
     - Write byte address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - ``aclk``
     - Write data handshake
   * - ``axil_wdata``, ``axil_wstrb``
     - in
     - 32, 4
     - ``aclk``
     - Write data and byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - ``aclk``
     - Write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - ``aclk``
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - ``aclk``
     - Read address handshake
   * - ``axil_araddr``
     - in
     - 12
     - ``aclk``
     - Read byte address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - ``aclk``
     - Read data handshake
   * - ``axil_rdata``, ``axil_rresp``
     - out
     - 32, 2
     - ``aclk``
     - Read data and response
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - Test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - ``clk``, ``aclk``
     - Scan chains (see Scan)

The AXI4-Lite ports carry no ``prot`` signals. Otherwise the slave
follows the whole protocol. The address and data channels are
independent, and either may come first. The read channel never waits for
the write channel, nor the reverse.

Tile ports
----------

``cmu_tile`` is hardened once and placed eight times. Every input is
registered next to its pin and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and the tile's reset (active low, synchronous)
   * - ``dsp_valid``
     - in
     - 1
     - One atom or end-of-step marker on ``dsp_data``
   * - ``dsp_data``
     - in
     - 164
     - Dispatch word (see Dispatch word)
   * - ``dsp_credit``
     - out
     - 1
     - One pulse for each atom FIFO entry freed
   * - ``drn_valid``
     - out
     - 1
     - Mesh word valid
   * - ``drn_data``
     - out
     - 64
     - Mesh word
   * - ``drn_last``
     - out
     - 1
     - Last of the tile's 512 words
   * - ``drn_credit``
     - in
     - 1
     - One pulse allows the tile one more drain word
   * - ``ctl_tile_id``
     - in
     - 3
     - The tile's index ``tx + 2*ty + 4*tz``, tied at the top
   * - ``sts_ready``
     - out
     - 1
     - Out of reset and the post-reset clear is done
   * - ``sts_overflow``
     - out
     - 1
     - One pulse for each accumulate that overflowed
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The tile's scan chains

Every output but ``drn_data`` and ``scan_out`` falls to 0 at the ``clk``
edge after the first edge that samples ``rst_n`` low, and stays 0 until
the reset ends.
``sts_ready`` rises at the 65th ``clk`` edge after the first edge that
samples ``rst_n`` high.

The tile has one parameter, ``LANES``, the number of stencil points that
it multiplies and accumulates each cycle, from 4 to 8. The top passes no
parameter, so the default sets the design.

Router beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:0
     - ``x``
     - Unsigned Q8.24 in machine mesh units
   * - 63:32
     - ``y``
     - Unsigned Q8.24
   * - 95:64
     - ``z``
     - Unsigned Q8.24
   * - 111:96
     - ``q``
     - Charge, signed Q1.15
   * - 127:112
     - ``type``
     - 0 for an atom, 1 for the end-of-step marker

A beat of any other type is dropped, counted in ``ERRORS`` and sets
``FLAGS.BAD_TYPE``. An atom with the integer part of a coordinate at or
above the machine mesh size of its axis is dropped the same way and sets
``FLAGS.RANGE``. Such a beat counts in ``ERRORS`` only, never in
``ATOMS`` or ``DROPS``. The fields of a marker other than ``type`` are
ignored.

Stencil and filter
------------------

For each axis the filter takes the integer part ``i`` (bits 31:24) and
the 12-bit fraction ``f`` (bits 23:12) of the coordinate. Bits 11:0 are
ignored. The stencil covers the mesh points ``i - 1`` to ``i + 2``. With
the node origin ``o`` and the machine mesh size ``M`` of the axis, the
filter computes the node-relative base

``d = (i - 1 - o) mod M``

and the axis overlaps the node when ``d <= N - 1`` (base ``r = d``) or
``d >= M - 3`` (base ``r = d - M``, from -3 to -1). ``N`` is 16 for x
and y and 32 for z. The atom is dropped, and counted in ``DROPS``, when
any axis misses. Otherwise it goes on with the base ``(x0, y0, z0)``.
``M`` must be at least ``N + 4`` on every axis, or the stencil can touch
the node twice, and each field of ``ORIGIN`` must be less than ``M``. The
node's block may straddle the wrap of the machine mesh, and the formula
applies unchanged.

The tiles split the node's 16x16x32 block into eight 8x8x16 tiles. Tile
``t = tx + 2*ty + 4*tz`` owns node points ``x`` from ``8*tx`` to
``8*tx + 7``, ``y`` from ``8*ty`` to ``8*ty + 7`` and ``z`` from
``16*tz`` to ``16*tz + 15``. An atom is sent to every tile whose box its
4x4x4 stencil touches.

Weights
-------

For a fraction ``f`` (0 to 4095) the B-spline unit computes four
unsigned 12-bit weights, exactly as follows, with ``>>`` an arithmetic
shift right that rounds toward minus infinity.

.. list-table::
   :header-rows: 1

   * - Weight
     - Stencil point
     - Value
   * - ``w0``
     - ``i - 1``
     - ``((4096 - f)**3 * 2731 + 2**37) >> 38``
   * - ``w1``
     - ``i``
     - ``((2**38 - 3 * 2**13 * f**2 + 3 * f**3) * 2731 + 2**37) >> 38``
   * - ``w2``
     - ``i + 1``
     - ``4096 - w0 - w1 - w3``
   * - ``w3``
     - ``i + 2``
     - ``(f**3 * 2731 + 2**37) >> 38``

These are the order-4 B-spline values in units of 1/4096, with 1/6 taken
as 2731/16384. The four weights of an axis always sum to exactly 4096,
and each lies from 0 to 2731. The x weights are then scaled by the charge
into signed 12-bit values

``qw = (q * w + 2**15) >> 16``

which lie from -1365 to 1365. At fraction 0 the weights are 683, 2731,
682 and 0.

Dispatch word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``12*k+11 : 12*k``
     - ``qwx[k]``, k = 0 to 3
     - Signed 12-bit, stencil point ``x0 + k``
   * - ``48+12*k+11 : 48+12*k``
     - ``wy[k]``
     - Unsigned 12-bit, point ``y0 + k``
   * - ``96+12*k+11 : 96+12*k``
     - ``wz[k]``
     - Unsigned 12-bit, point ``z0 + k``
   * - 149:144
     - ``x0``
     - Signed, -3 to 15, node-relative
   * - 155:150
     - ``y0``
     - Signed, -3 to 15
   * - 162:156
     - ``z0``
     - Signed, -3 to 31
   * - 163
     - ``marker``
     - 1 for the end-of-step marker, whose other bits are 0

The tile takes any field values in the ranges of Weights (``qwx`` from
-1365 to 1365, ``wy`` and ``wz`` from 0 to 2731), whether or not the
weights of an axis sum to 4096.

Lane value and accumulation
---------------------------

The 64 stencil points of an atom are numbered ``p = a + 4*b + 16*c``
for the offsets ``a``, ``b`` and ``c`` (0 to 3) in x, y and z, so x is
fastest. Each point contributes the lane value

``v = (qwx[a] * wy[b] * wz[c] + 2**11) >> 12``

a signed 24-bit value (the product needs 35 bits). A point with local
coordinates ``x = x0 + a - 8*tx``, ``y = y0 + b - 8*ty`` and
``z = z0 + c - 16*tz`` outside 0 to 7, 0 to 7 and 0 to 15 is masked and
contributes nothing to this tile. Each mesh point is a 32-bit two's
complement value, and the add ``point + v`` wraps. When the add
overflows (both operands of one sign and the sum of the other), the tile
pulses ``sts_overflow`` once, the top counts the pulse in ``OVERFLOWS``
and sets ``FLAGS.OVERFLOW``. A full-charge atom at fraction 0 adds at most
2,485,513 in magnitude to a point, so a point holds 864 such
contributions and overflows at the 865th.

The result is exact and independent of arrival order, because every add
is an integer add modulo 2**32.

Mesh word
---------

A word holds two points of one ``x``, ``y``: ``z`` even in bits 31:0 and
``z`` odd in bits 63:32. Inside a tile the point lives in bank
``(x mod 4) + 4*(y mod 2)``, at word address
``{x[2], y[2:1], z[3:1]}``.

The FFT link sends the node's 4,096 words for each step in this order:
tile 0 to tile 7, and inside a tile ``x`` slowest, then ``y``, then the z
pair ``z[3:1]`` fastest. Word ``n`` of tile ``t`` therefore holds
``x = n[8:6]``, ``y = n[5:3]`` and ``z = {n[2:0], 0}`` and
``{n[2:0], 1}``, all local to the tile. ``fft_last`` is 1 on the last
word of tile 7 only.

Transfers
---------

``rtr_`` and ``fft_`` are valid/ready links: a beat moves in a cycle in
which both are 1. The sender holds valid and data until the beat moves.
``rtr_ready`` comes from a register and may fall in any cycle. The FFT
engine may hold ``fft_ready`` low for any number of cycles, and no word
is lost or repeated.

Inside the node the dispatch and drain links use credits. The top starts
with eight dispatch credits for each tile (the depth of its atom FIFO),
spends one for each word sent, and gets one back for each ``dsp_credit``
pulse. The drain collector sends ``drn_credit`` pulses only to the tile
that it is draining, exactly 512 for each step, and the tile sends one
word for each credit. A tile counts ``drn_credit`` pulses from the first
``clk`` edge at which its ``rst_n`` is high, also before the step's marker
arrives, and holds up to 512 outstanding.

Step sequence
-------------

.. list-table::
   :header-rows: 1

   * - Phase
     - Behaviour
   * - Reset
     - Both clock domains and every tile are in reset. ``rtr_ready``,
       ``fft_valid`` and the AXI ``ready`` and ``valid`` outputs are 0.
   * - Clear
     - Each tile writes zero to every word of its eight banks (64
       cycles) and then raises ``sts_ready``. ``STATUS.READY`` rises
       when all eight have. No beat is accepted until then. With
       ``CTRL.ENABLE`` already 1, the first beat can be accepted at the
       79th ``clk`` edge after L (see Reset).
   * - Accumulate
     - Atoms are filtered, weighted, dispatched and accumulated. Atoms
       of one step reach a tile in arrival order.
   * - End of step
     - The marker passes every unit in order behind the step's last
       atom. In each tile it passes the lanes as an empty group, and the
       tile's first drain read enters the bank pipeline only after it.
   * - Drain
     - The collector drains tile 0 to tile 7 in order. Each tile reads
       every word, sends it and writes zero in its place. A tile pops no
       atom from its FIFO from its marker until its last drain read is
       issued, so the next step's atoms wait there and the router link
       backs up once the FIFOs and queue are full.

A step's mesh contains exactly the atoms that arrived before its marker.
You can send the next step's atoms right behind the marker. The drain
runs at one word per cycle while ``fft_ready`` is 1, with at most 14 idle
cycles between the last word of one tile and the first word of the next.

Reset
-----

``rst_n`` is synchronous to ``clk`` and is sampled by a register at the
pin. It resets both the ``clk`` and the ``aclk`` domain and every tile.
There is no reset of one domain alone. With L the last ``clk`` edge at
which ``rst_n`` is low, the shared logic is in reset at every ``clk`` edge
up to L + 6, and the AXI readies rise at the first ``aclk`` edge after
L + 6, so the first handshake can be at the next ``aclk`` edge. The reset
therefore always covers at least two ``aclk`` edges, and a pulse one
cycle long resets everything. The tiles get the reset through registers
and leave it later than the shared logic.

Call E the first ``clk`` edge at which ``rst_n`` is low. A transfer on
the router link or the AXI4-Lite port at the first edge of the port's
clock at or after E may still complete, and is then lost. At every later
edge of that clock up to L + 6, ``rtr_ready``, ``axil_awready``,
``axil_wready`` and ``axil_arready`` are 0, and ``axil_bvalid`` and
``axil_rvalid`` fall to 0 within five ``clk`` edges of the first ``aclk``
edge at or after E. On the FFT link, words can still move at E,
E + 1 and E + 2, and ``fft_valid`` is 0 from E + 3. These words belong to
the lost step. The router link accepts beats once the clear is done and
``CTRL.ENABLE`` is 1. A reset in the middle of a step loses that step,
because the queue, FIFOs, pipelines and banks start empty and zero. Every
register returns to its reset value.

Registers
---------

The register file is an AXI4-Lite slave on ``aclk`` with 32-bit
registers at word addresses. Counters are 32 bits, count in the ``clk``
domain and wrap. A read of an address outside this table, or of an
unaligned address, returns 0 with ``SLVERR``. A write there is ignored
with ``SLVERR``, so an unaligned write within ``CMD`` (0x005 to 0x007)
acts on nothing. A write to a read-only register is ignored with
``OKAY``. Byte strobes apply to the read-write registers and to ``CMD``,
whose bits act only when ``axil_wstrb[0]`` is 1. Bits that the table does
not name read 0 and ignore writes. The aclk edge of a write is the edge
of the later of its address and data handshakes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``ENABLE``: the router link accepts beats
   * - 0x004
     - ``CMD``
     - W
     - 
     - bit 0 ``CLEAR_COUNTERS``, bit 1 ``CLEAR_FLAGS``. Writing 1 acts
       exactly once. Reads 0.
   * - 0x008
     - ``STATUS``
     - R
     - 0x0
     - bit 0 ``READY``: reset and clear done. bit 1 ``DRAINING``: a
       read returns 1 when, at its address handshake, the first word of
       a step has moved on the FFT link at an earlier ``clk`` edge and
       the step's last word has not.
   * - 0x00C
     - ``FLAGS``
     - R
     - 0x0
     - Sticky. bit 0 ``OVERFLOW``, bit 1 ``RANGE``, bit 2 ``BAD_TYPE``
   * - 0x010
     - ``ORIGIN``
     - RW
     - 0x0
     - Node origin: bits 7:0 ``x``, 15:8 ``y``, 23:16 ``z``
   * - 0x014
     - ``MESH``
     - RW
     - 0xFF7F7F
     - Machine mesh size minus one: bits 7:0 ``x``, 15:8 ``y``, 23:16 ``z``
   * - 0x020
     - ``ATOMS``
     - R
     - 0
     - Atoms that passed the filter
   * - 0x024
     - ``DROPS``
     - R
     - 0
     - Atoms dropped because their stencil misses the node
   * - 0x028
     - ``STEPS``
     - R
     - 0
     - Markers that passed the filter
   * - 0x02C
     - ``OVERFLOWS``
     - R
     - 0
     - Accumulates that overflowed, over all tiles
   * - 0x030
     - ``ERRORS``
     - R
     - 0
     - Beats dropped for their type or range

The reset value of ``MESH`` describes the machine's 128x128x256 mesh.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two points of one step on the same mesh point, in any cycles
     - Both are added. Back-to-back updates of one word are forwarded
       inside the bank pipeline, so the result does not depend on their
       distance in cycles.
   * - Two lanes of one group on one bank
     - Cannot happen: the bank mapping gives every lane of a group its
       own bank. A testbench assertion checks it in every cycle.
   * - The drain of step n and the atoms of step n+1
     - The tile starts step n+1's atoms only after its last drain read
       has entered the bank pipeline. Step n+1's updates then follow the
       zero writes of the drain and are forwarded like any other update.
       Step n's mesh never contains an atom of step n+1, nor the reverse.
   * - AXI write to ``ORIGIN`` or ``MESH`` during a step
     - Takes effect within four ``clk`` cycles of the write's ``aclk``
       edge. Atoms already past the filter keep their tiles and bases.
       Change them between steps.
   * - AXI write to ``CTRL.ENABLE`` during a step
     - After a write of 0, a beat can still be accepted at the first
       three ``clk`` edges after the write's ``aclk`` edge, and at none
       after them. Beats already in the queue go on. After a write of 1,
       a waiting beat can be accepted from the fourth ``clk`` edge after
       the write's ``aclk`` edge.
   * - ``CMD.CLEAR_COUNTERS`` while a counter increments
     - The command acts at the fourth ``clk`` edge after the write's
       ``aclk`` edge, on every counter at once. Each counter is zero
       after that edge and counts later events from zero. An event at
       that edge is lost. A beat changes its counter and flag four
       ``clk`` edges after it is accepted, or later if it waits in the
       import queue. A read of a counter accepted at the command's edge
       or earlier returns the value before the command, and one accepted
       later the value after it.
   * - ``CMD.CLEAR_FLAGS`` while a flag is set
     - The same. A flag set at the command's edge is cleared.
   * - AXI read of ``CTRL``, ``ORIGIN`` or ``MESH`` after a write to it
     - A read accepted at the write's ``aclk`` edge or at the next
       ``aclk`` edge returns the old value, and one accepted later
       returns the new value.
   * - ``rst_n`` low during a step or an AXI transfer
     - The step is lost, an unfinished AXI transfer is dropped without a
       response, and the link outputs fall to 0 for the reset.

Scan
----

In mode ``shift`` both ``scan_en`` and ``test_mode`` are 1 and every
clock runs at 10 ns. Each tile has four chains, ``scan_in[k]`` to
``scan_out[k]``. At the top, chains 0 to 3 thread chain ``k`` of tile 0
to tile 7 in index order, chain 4 holds the top's ``clk`` registers and
chain 5 its ``aclk`` registers. The SRAMs are written only while
``scan_en`` is 0, and after a shift you must reset the block, which
clears the banks again. Chains are inserted after synthesis, so in the
RTL ``scan_out`` of the tile is 0 and the top connects the tiles' chains
only as wires. The top's layout keeps that value outside test mode: each
of its ``scan_out`` ports is the AND of its chain and ``test_mode``, so it
is 0 while ``test_mode`` is 0 and shows its chain while ``test_mode`` is
1. The tile's own ``scan_out`` ports show their chains at all times;
inside the top they feed only the next tile's ``scan_in`` or a gated
port.
