Design review
=============

The plan was reviewed against the requirements before design work began.
Each fault below was shown with a concrete case, and the plan was fixed.
A second review of the plan added R2-1 and R2-2. The last column names
the test or run that covers the fault and whether it has run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The banks were zeroed only by the drain, so the first step after
       reset added onto power-up contents, and in scan shift the open
       bank clocks and shifting W-stage flops wrote random data.
     - high
     - Each tile clears its banks after every reset before it pops an
       atom. Macro writes are off while ``scan_en`` is 1, and leaving
       shift requires a reset.
     - Bench run ``reset`` (mid-step reset, then a clean step compared
       in full). Every run compares its first step in full, and gate
       simulation starts memories random and all ones.
   * - DR-2
     - The marker left the FIFO one cycle after the last atom's last
       group, which still had multiply stages ahead of G. The atom at
       (126.5, 127.5, 254.5) with origin 0 has its only tile 0 points in
       group 7 and moved into the next step.
     - high
     - The marker passes the lanes as an empty group, and the first
       drain read enters G after it.
     - Bench run ``steps``: that atom as the last of a step, and a last
       atom whose only points are in the last group of every tile.
   * - DR-3
     - With 3 to 5 words in the registered drain chain, words were
       overwritten when ``fft_ready`` fell.
     - high
     - An output FIFO at the west edge, and credits from it to the
       collector. Its 17 words cover the longest credit round trip, that
       of tile 7 (Credit loops in the specification).
     - Bench run ``backpressure``: ``fft_ready`` low for 1, 2, 7 and 20
       cycles at random points of the drain.
   * - DR-4
     - Router pins near the inner corner lay against a tile with no
       horizontal layer, and pins on the south edge put about 371 nets
       through 291 tracks of the strip.
     - high
     - The shared slot sits at the west end of the southeastern row,
       and every router pin sits on the notch's south edge above it.
     - The top's global route with no overflow in the strip, and the
       floorplan check of the pin sides. The flow's global route of
       runs/top-08 has no overflow on any layer, in the channel, the
       strip and under the router pins, and the pins pass. The congestion
       check of the placement alone, with ten rounds of rip-up and the
       platform's margins, still counts 9 in the strip by the dispatcher
       register. The global route of runs/top-10, the first top routed in
       detail, again has no overflow on any layer, and its detailed route
       ends with no violation; its congestion check of the placement
       counts 14 in the strip and none elsewhere. On the frozen RTL,
       top-11's global route overflowed by 406 at the corner drain stage
       in the channel, and runs/top-13, with the drain stages spread over
       their tiles' drain pins, routed with no overflow on any layer and
       no violation in detail, after 25 extra rounds. runs/top-14, which
       keeps the channel's margins over the slot's northwest corner where
       those last rounds were spent, converged after 11 rounds and routed
       in detail with no violation. On top-16's denser slot the slot's
       region adjustments left 3-track cells along their edges and global
       routing did not converge; without them runs/top-16 converged after
       5 rounds and routed in detail with no violation, after eight passes
       at the corner drain stage. runs/top-17 keeps that route; its
       closing round routed 50 nets again with no violation, and that of
       runs/top-18 51 with no violation. runs/top-19, the top of record,
       rebuilt from committed files, repeated top-16's flow up to the
       route and routed in detail with no violation; its sixth closing
       round routed 118 nets again with no violation.
   * - DR-5
     - With equal rows and an 8 um channel the notch was 24.3% of the
       bounding box.
     - high
     - A 12 um band on the north edge against 4 um on the south makes
       the notch exactly half the height and half the width.
     - The top's floorplan check computes the notch against the box.
       Passed in runs/top-05.
   * - DR-6
     - 3,900 scan flops took half of a 2,700 um2 tile, which left less
       area per other cell than the smallest NAND2.
     - high
     - The tile's outline is fixed from its first synthesis: 77.76 x
       162.0 um at 5 lanes.
     - The first synthesis and placement of the tile, with utilization
       measured by the floorplan check: 51.5% (runs/tile-05).
   * - DR-7
     - ``-2048 * 2731 * 2731`` overflowed a 32-bit point.
     - medium
     - The lane value is the product rounded and shifted right by 12,
       the add wraps, and a sticky flag counts overflows.
     - Bench run ``overflow``: full positive and negative charge at
       fraction 0, and 865 contributions on one point.
   * - DR-8
     - ``aclk`` samples every second ``clk`` edge, so one-cycle events
       counted half and a command acted twice.
     - medium
     - Counters and flags count in ``clk``, and commands cross as
       toggles.
     - Bench runs ``mix`` (consecutive misses against ``DROPS``) and
       ``axi`` (a command that acts once).
   * - DR-9
     - No two lanes ever request one bank, so an arbiter and lane hold
       could never act.
     - medium
     - Each bank's grant is a one-hot select of its requesting lane.
     - An assertion in the crossbar, active in every run, that no bank
       has two requests.
   * - DR-10
     - At about 3 W/mm2 the top alone would exceed a 1.5% share of the
       drop.
     - medium
     - 0.5% in the tile and 2.0% at the top, bumps at most about 40 um
       apart on each rail, the bumps as sign-off sources.
     - ``signoff run`` with ``power`` and ``ir`` at both levels on the
       routed databases. The routed tile dropped 1.81% on VDD in
       runs/tile-07, above its 0.5% share, and 0.41% on VDD and 0.36% on
       VSS in runs/tile-08 with straps over the macro columns. On the
       routed top (runs/top-10) the sign-off command stopped ``power``
       and ``ir`` on a limit that named the bank macro at the top. With
       the limits that count each tile at its own run's power, the routed
       top of runs/top-13 drops 1.908% on VDD and 0.795% on VSS from the
       bump array, within its 2.0%, on the tile of runs/tile-09 (0.412%
       and 0.355%). On the same grid runs/top-14 drops 3.899% on VDD, in
       the strip's first row above tiles 6 and 7, and 1.139% on VSS. The
       tile grid's halo had stopped the M5 straps above that row's VDD
       rail. With the halo at 0.27 um, runs/top-16 drops 1.38% on VDD and
       1.98% on VSS, both worst in the repeater island between the
       northern tiles.
   * - DR-11
     - At 869 ps the A stage has less time than the plan's 600 ps,
       which did not say whether it included the macro.
     - medium
     - 240 ps of macro and at most 540 ps of logic and wire at SS
       before derates.
     - The tile's worst A-stage path at 0.869 ns and 0.909 ns: +41.9 ps
       and +81.9 ps after global placement (runs/tile-05), +58.0 ps and
       +98.0 ps routed with extracted parasitics (runs/tile-07), +54.6 ps
       and +94.6 ps in runs/tile-08, and +49.8 ps and +89.8 ps on the
       frozen RTL in runs/tile-09, whose whole tile meets 869 ps with
       +28.8 ps of setup. runs/tile-10 rebuilt it with the same figures,
       and its ECO stage (runs/eco-tile-02) needed no repair.
   * - R2-1
     - Both limits files accept 2.5% of drop, so a tile at 1.0% and a
       top at 2.0% each pass while the cells see 3.0%. A grid that just
       meets the split at 1.10 GHz drops about 2.55% at 1.15 GHz
       (338 mW against 332 mW), after the grid is frozen.
     - medium
     - A script of the project holds the tile's drop to 0.5%, the
       top's to 2.0% and their sum to 2.5% on each rail, in both
       revisions. The grid is sized for the 1.15 GHz power with the
       ECO's upsizing on top.
     - ``scripts/ir_budget.py`` on the sign-off reports of both levels,
       in both revisions. It failed on the tile of runs/tile-07
       (1.81%). The tile of runs/tile-08 meets its share (0.41%), and
       the script failed for want of a top report on runs/top-10. At
       1.10 GHz it passes on runs/tile-09 and runs/top-13: 0.412% and
       1.908% sum to 2.320% on VDD. On runs/tile-10 and runs/top-14 it
       failed: 0.412% and 3.899% sum to 4.311% on VDD. On runs/top-16 it
       passes with 1.79% on VDD and 2.34% on VSS, and on runs/top-17
       and runs/top-18 with the same figures, and on runs/top-19, the top
       of record, with VDD 0.412% + 1.381% = 1.793% and VSS 0.355% +
       1.980% = 2.335%. At 1.15 GHz, on
       eco-tile-02 and runs/eco-top-01, VDD passed (1.86%) and the top's
       VSS share missed, 2.066% against 2.0% (sum 2.428%), at the east
       end of one VSS rail in the repeater island between the northern
       tiles, where two clock repeaters stood. runs/eco-top-02 moves
       those two repeaters to decap-only rows at the island's west end
       and passes: VDD 0.42% + 1.10% = 1.52%, VSS 0.36% + 1.51% = 1.87%.
       runs/eco-top-03, the same moves on top-19, passes with VDD 0.42% +
       1.09% = 1.51% and VSS 0.36% + 1.51% = 1.87%.
       On the repaired RTL, runs/top-20 missed on VSS: 0.356% + 2.157%
       = 2.512%, on the same rail, which held six clock drivers. The
       closing round now keeps every island rail to at most two clock
       drivers, swapping the others with cells of the same outline
       nearer the island's strap (``flow/cmu/island_rails.tcl``), and
       ``make island-rails-top`` fails on a database where the rule
       would still move a cell. runs/top-21, top-20 closed again with
       the rule, passes with VDD 0.412% + 0.945% = 1.357% and VSS
       0.356% + 1.123% = 1.479%, and its ECO eco-top-05 (runs/top-21)
       with VDD 0.420% + 0.986% = 1.406% and VSS 0.362% +
       1.172% = 1.534%.
       The grid itself was not widened.
   * - R2-2
     - ``rst_n`` low for one ``clk`` cycle at an edge without an
       ``aclk`` edge reset the ``clk`` copy of a command toggle but not
       the ``aclk`` toggle, so a command that nobody wrote executed,
       and the ``aclk`` registers kept their settings.
     - medium
     - With L the last ``clk`` edge at which ``rst_n`` is low, the
       shared logic is in reset at every ``clk`` edge up to L + 6 (Reset
       in the interface specification), so the reset covers at least two
       ``aclk`` edges, and one pulse resets both domains and every tile.
     - Bench run ``reset``: a one-cycle pulse of ``rst_n`` after an odd
       number of commands, then every register read back at its reset
       value.
