top-12: the frozen RTL through placement
==========================================

This run repeats top-11 from the committed RTL (``c8f92bf``) with the
flow of ``9b87556``, the tile-08 views and ``TOP_CORES`` = 8. It is the
run that is to be routed and signed off.

.. image:: top-12-top.png

The picture shows the legal placement. The band stage stands in the north
band at x = 60 um above the drain chain's last stage, and the FIFO's head
group stands at the band's west end beside the FFT pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Instances
   * - synthesis
     -
     -
     - 42,935 cells
   * - legal placement, ideal clocks
     - -19.9 (top-11: -42.9, top-10: -36.7)
     - -12.8
     - 46,497
   * - clock tree, repaired (``post_cts.tcl``)
     - +39.1
     - -9.7
     -

The worst setup path at legal placement runs inside the B-spline axis
unit, ``u_axis_b/s5_cube_high[8] -> s6_weight0[8]``, at -19.9 ps
(total -169.7 ps).

After the tree, ``post_cts.tcl`` moved the leaf buffers of two band
branches (9 leaves) to ``clkbuf_1_0_1_clk_regs`` and
``clkbuf_2_1_1_clk_regs``, and put the 134 FFT port registers 5.1 ps from
the registers' mean at SS and 7.7 ps at FF, on placement parasitics::

    post_cts: 16 band branches, registers' mean 517.0 ps, 134 FFT port registers 69.1 ps late, 62.1 ps at the fast corner
    post_cts: FFT port registers 5.1 ps from the mean, 7.7 ps at the fast corner

Repair after the tree left setup at +39.1 ps and hold at -9.7 ps. Global
routing, detailed routing and sign-off have not been run on top-12. Its
global route is the next step, with top-11's congestion at the corner
drain stage to watch.
