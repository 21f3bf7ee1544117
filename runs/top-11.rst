top-11: the frozen RTL's changes and an early clock branch for the FFT registers
==================================================================================

This run took the top from synthesis through the clock tree to a global
route that failed, to judge the changes that top-10's final and sign-off
reports called for. It used the tile-08 views, ``TOP_CORES`` = 8 and the
flow of top-10 with the changes below.

Changes
-------

- RTL (``c8f92bf``, the freeze): reset copies for the link, return and
  drain stages and the output FIFO; a band stage (``u_drain_band``)
  between the drain chain and the FIFO; the dispatcher's credits, the FIFO
  store and the axis unit's cube digits and parts as packed arrays.
- ``channel.tcl``: the band stage stands in the north band above
  ``u_drain_west2`` (66 registers, 3 columns from x = 60.3 um), and the
  FIFO store's bit order comes from the packed store's flat index.
- ``post_cts.tcl``: the leaf buffers of the FFT port registers move to an
  earlier node of the register tree, reached through a driver beside the
  node, a repeater every 40 um along the channel and two repeaters in the
  column gap between tiles 3 and 4. Delay buffers then tune the branch.
  Every output that a cell drives directly gets a port buffer.

The run was synthesized while the axis unit's stage 3 was still written as
a loop. Icarus could not elaborate that loop over the packed array, so the
commit writes its four assignments out. The logic is the same, but a
synthesis of the committed RTL gives a different gate mix, so top-11's
netlist is not the committed RTL's. top-12 repeats the run from the
committed RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Instances
   * - legal placement, ideal clocks
     - -42.9 (top-10: -36.7)
     - -12.5 (top-10: -8.5)
     - 45,908
   * - clock tree, repaired (``post_cts.tcl``)
     - +36.2 (top-10: +31.7)
     - -19.7 (top-10: -53.8)
     - 46,865
   * - global route
     - failed: 406 overflow
     -
     -

Placement. The worst path at legal placement runs inside the B-spline
axis unit, ``s5_cube_high[24] -> s6_weight0[11]`` (-42.9 ps), and the
repair after the tree closes it.

Clock tree. ``post_cts.tcl`` found the 134 FFT port registers on three of
the band's eight branches, 55.6 ps after the registers' mean at SS and
51.7 ps at FF on placement parasitics. Their leaf buffers moved from the
branches' last channel nodes to ``clkbuf_2_1_0_clk_regs``, and the
registers then sat 1.3 ps from the mean at SS and 5.8 ps at FF, with no
delay buffer needed::

    post_cts: 8 band branches, registers' mean 516.7 ps, 134 FFT port registers 55.6 ps late, 51.7 ps at the fast corner
    post_cts: 2 leaf buffers of wire9881 move from wire9898 to clkbuf_2_1_0_clk_regs
    post_cts: FFT port registers 1.3 ps from the mean, 5.8 ps at the fast corner

A first version moved each band branch's top buffer with a single driver
across the tile, tried on top-10's tree. The 165 um wire then made the
branch about 25 ps later at FF than at SS, and the longer branches came
out later than before. The repeaters and the move of the leaf buffers
alone are what left SS and FF within 5 ps of each other.

Hold repair stopped at ``u_clear_counters/pulse/SI`` (-17.5 ps with the
10 ps margin, RSZ-0064), a scan hop. ``scan_out[4]`` and ``scan_out[5]``
got their port buffers.

``make clock-report-top`` on the tree, with the platform's clock wire
estimate rather than M5, put the clk port registers at 566.8 to 653.7 ps
against a mean of 605.3 ps at SS (top-10 on the same estimate: 769.1 ps
against 607.9 ps).

Global route failed after 25 minutes (GRT-0116). After 30 rounds it took
the non-default rules off ``clknet_0_clk`` and ``clknet_0_clk_regs`` and
ran 30 more each, and ended with 406 overflow, 356 of it on M6::

    M4             1108305        166844           15.05%             3 /  0 / 27
    M6             1264751         74089            5.86%             3 /  0 / 356
    Total          6600733        676147           10.24%             7 /  3 / 406
    [ERROR GRT-0116] Global routing finished with congestion.

The congested boxes are horizontal and lie in the channel at x = 220 to
300 um, 38 of the 53 at x = 229 to 231 um, where the drain chain's corner
stage stands in the spine's path. Their nets are the spine's
``dsp_data`` (257 entries), the corner stage's ``merged_data`` (81) and
the tiles' drain buses. top-10 had converged there after 23 rounds, with
two boxes left at its 20th round, so the channel at the corner stage has
had almost no margin in either run. None of top-11's own changes stands
at that spot (the clock's new repeaters lie west of x = 160 um), so the
cause is taken to be the narrow margin rather than a change; spreading the
corner stage along the channel is the next step.

Not run
-------

Detailed routing, the final report and sign-off were not run on top-11,
since its global route failed. top-12 repeats the flow from the committed
RTL. A one-off proof outside the flow, ABC ``pdr`` on a miter of the
synthesized dispatcher and its RTL from reset, held. It showed that the
three ``rtl`` items that differed on top-10 were credits paired across
tiles by their memory names. That script is not part of the project.
