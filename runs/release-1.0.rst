release-1.0: the release run from a clean checkout, resumed by content keys
===========================================================================

The release run is ``make signoff RELEASE=1`` from a fresh clone of the
release commit, with ``build/`` linked to a folder that was empty when
the run began, resumed in later working sessions from a fresh clone of the
same commit with the same build folder, through the stages' content keys
alone (``scripts/stage.py``). This record grows with each part of the run.

Release commit: ``0ca2aa1`` (the content keys; the flow, constraints and
scripts of the databases of record otherwise unchanged since ``ca66ab5``).

Clone and build folder, each part: ``/var/cache/release-1.0/src`` (a
fresh clone of ``0ca2aa1``) and ``/var/cache/release-1.0/build``, which
was empty at the start of part 1. Threads as the databases of record:
``TILE_CORES=8``, ``TOP_CORES=12``, ``ECO_TOP_CORES=8``; sign-off runs
with the command's own default number of cores.

The keys
--------

Each stage's key is a SHA-256 of its command line (the checkout's path
written as ``.``), the content of the committed files it reads and of the
Tcl files they source, its parents' stored keys, its thread count, and the
versions of OpenROAD, Yosys, KLayout, ``signoff``, Icarus Verilog and
Verilator with the flow's scripts and Makefile by content and the
platform's files by name and size. It is stored as JSON in the keys folder
of the stage's work folder (``build/cmu_tile/keys``, ``build/cmu/keys``,
``build/signoff/keys``, ``build/checks/keys``, ``build/handoff/keys``).
Every decision goes to ``build/stages.log``.

On the tile through legal placement (``tests/stages/tile_demo.sh`` at
``0ca2aa1``, 4 threads, runs/stages-tile-demo.txt), all five cases passed:

.. list-table::
   :header-rows: 1

   * - Case
     - Stages that ran
   * - Empty build folder
     - all four: ``tile-synth``, ``tile-floorplan``, ``tile-place-gp``,
       ``tile-place-dp`` (857 s)
   * - A fresh clone that keeps the build folder
     - none
   * - ``touch`` on every file of the clone
     - none
   * - One byte appended to ``flow/cmu_tile/post_global_place.tcl``
     - ``tile-place-gp`` and ``tile-place-dp`` (481 s)
   * - The floorplan's stored key corrupted by hand
     - ``tile-floorplan``, ``tile-place-gp``, ``tile-place-dp`` (577 s):
       the check that nothing runs fails, as it should

``tests/stages/run.py``, in every landing's checks, runs ten cases on a
chain of three small stages, among them a stage cut off by a signal
(no key kept), a failed check (no verdict kept) and a source line that the
key can't follow (the stage stops).

Part 1: 2026-12-25, from 20:55 UTC
----------------------------------

The run started at 20:55 UTC from an empty build folder. Each stage below
ran once, in this part, and its key is stored (``scripts/stage.py list``,
key shown to 16 digits; end times in UTC; the checks and sign-off runs
pin no thread count of their own; runs/release-1.0-stages.txt):

.. list-table::
   :header-rows: 1

   * - Stage
     - Key
     - Threads
     - Ended
     - Wall time
   * - ``tile-synth``
     - ``e3cd6dca1c1cef92``
     - 8
     - 12-25 20:58
     - 3.0 min
   * - ``tile-floorplan``
     - ``c08be593034e9e2d``
     - 8
     - 12-25 21:01
     - 2.4 min
   * - ``tile-place-gp``
     - ``f4cbc51bd580f1bb``
     - 8
     - 12-25 21:07
     - 6.5 min
   * - ``tile-place-dp``
     - ``0f5fd29f44d52d8a``
     - 8
     - 12-25 21:09
     - 2.0 min
   * - ``tile-cts``
     - ``acd961c9827cbcb4``
     - 8
     - 12-25 21:13
     - 3.8 min
   * - ``tile-grt``
     - ``9781f76f0e811cdf``
     - 8
     - 12-25 21:20
     - 7.0 min
   * - ``tile-route``
     - ``460263afae022d5f``
     - 8
     - 12-25 22:13
     - 52.6 min
   * - ``tile-final``
     - ``c0e6458cdcfe4dda``
     - 8
     - 12-25 22:16
     - 3.0 min
   * - ``tile-views``
     - ``57f0ba7d77c41b91``
     - 8
     - 12-25 22:18
     - 1.9 min
   * - ``tile-timing-routed``
     - ``44868c474d6d5780``
     - 8
     - 12-25 22:20
     - 2.4 min
   * - ``tile-picture``
     - ``70f9f083218003fd``
     - 8
     - 12-25 22:20
     - 0.1 min
   * - ``top-synth``
     - ``4d8faec5ab5f7169``
     - 12
     - 12-25 22:24
     - 4.0 min
   * - ``tile-eco``
     - ``bcd96d4d0bbfd29b``
     - 8
     - 12-25 22:27
     - 6.0 min
   * - ``top-floorplan``
     - ``24b17a89eecea4d1``
     - 12
     - 12-25 22:27
     - 3.0 min
   * - ``tile-eco-views``
     - ``4f77d15be76f23ba``
     - 8
     - 12-25 22:33
     - 2.4 min
   * - ``signoff-cmu_tile``
     - ``b14f63531752dc51``
     - -
     - 12-25 22:34
     - 14.1 min
   * - ``check-tile-floorplan``
     - ``a415902144cc54b5``
     - -
     - 12-25 22:34
     - 0.1 min
   * - ``check-tile-slvt``
     - ``47632b3363357896``
     - -
     - 12-25 22:34
     - 0.1 min
   * - ``top-place-gp``
     - ``9c24ebf06af7ad36``
     - 12
     - 12-25 22:36
     - 8.8 min
   * - ``check-fourstate``
     - ``3deccd3da66355ca``
     - -
     - 12-25 22:38
     - 3.3 min
   * - ``check-scan-shift-tile``
     - ``933f174018023910``
     - -
     - 12-25 22:40
     - 1.8 min
   * - ``top-place-dp``
     - ``c16fd9270279910b``
     - 12
     - 12-25 22:40
     - 4.3 min
   * - ``check-clock-report-tile``
     - ``59803242d9b661e0``
     - -
     - 12-25 22:41
     - 1.3 min
   * - ``top-cts``
     - ``680425f3a7dbb2e0``
     - 12
     - 12-25 22:55
     - 14.1 min
   * - ``top-grt``
     - ``e954ed961635bca4``
     - 12
     - 12-26 00:58
     - 122.9 min

Before them, ``tests/stages/run.py`` (10 of 10 cases), the scan gate's test
and ``signoff lock`` passed; the lock check was not applicable in the
release clone, which has no locked limits beside it to compare.

The top's detailed route, ``top-route``, started at 00:58 and was stopped
by hand a minute later: it takes about 2.5 hours (top-19: 152 minutes of
router passes, 157 in all), which would not have ended before this part
had to land. It kept no key, so the next part runs it whole. The tile ECO's
sign-off, the top's own checks and sign-off, the ECO top and the rest wait
on the top's final stage in ``make signoff``'s order, so none of them ran.

A fresh clone of ``0ca2aa1`` at the same path, with the same build
folder, then took every stage above as made in
``make grt-top gds-tile views-tile timing-routed-tile picture-tile
eco-views-tile``: 19 stages, none run (the ECO tile's share, SLVT and
timing reports, which follow its stage outside any key, ran again).

Byte for byte against the databases of record
---------------------------------------------

``scripts/compare_builds.py`` compared every stage file of the release
build with the build folder that holds tile-11, eco-tile-03 and top-19
(SHA-256, without the SPEF's ``*DATE`` line and the GDS's dates;
runs/release-1.0-compare.txt):

* the tile (``cmu_tile/base``): all 36 stage files, from ``1_synth.odb``
  to ``6_final.odb``, ``6_final.spef``, ``6_final.v`` and the GDS, the
  same as tile-11's;
* the ECO tile (``cmu_tile/eco``): all 8 files the same as eco-tile-03's,
  and the tile's views, of both revisions, the same file for file;
* the top (``cmu/base``): every file from synthesis through the clock tree
  (``4_cts.odb``) the same as top-19's, and ``5_1_grt.sdc`` too, but
  ``5_1_grt.odb`` differs. The global route's log is top-19's line for
  line but for one runtime (53 s against 56 s), with the same figures at
  every step of the hook (``post_global_route: repaired slow setup WNS
  -40.3 ps, TNS -80.2 ps, hold WNS 50.1 ps``, 2,111 delay buffers), and
  the DEF and the Verilog netlist written from both databases, and the
  route guides, are the same byte for byte. What differs lies in data that
  DEF does not carry; it was not found in part 1. At the start of part 2,
  a dump of every net's guides from both databases (layer, via layer,
  rectangle and the congested, jumper and terminal flags, in the order the
  database lists them; ``getTracks`` lists none in either) was the same
  line for line, 505,601 guides. The first differing byte of the two files
  is a net's first-guide index: from net ``band_word[11]`` on, the guides'
  internal ids in the release database are 3 higher than top-19's
  (501,074 against 501,071), the guides themselves unchanged. Why the ids
  differ was not shown; a likely cause is that the hook reroutes nets
  after each repair, freeing and making guides as it goes, so that the
  ids its table hands out depend on the order of that work while what
  each net holds does not. ``scripts/compare_builds.py --dump`` now makes
  this comparison (``scripts/odb_dump.tcl``: the DEF, and the guides
  without their ids); it was seen to fail on a database with one
  instance moved and on one with one guide removed, and to report a
  block property that neither dump carries as a difference in the bytes
  alone, which is its limit (``tests/compare_builds/probe.sh``,
  runs/compare-builds-probe.txt). The detailed route reads each net's
  guides, not their ids; part 2 below shows its result.

So the keyed stages, which call the flow's ``do-`` targets, give the
same databases as the targets of record did. The tile's detailed route,
53 minutes with 8 threads, repeated byte for byte with the landing checks'
dry run beside it.

Figures so far
--------------

.. list-table::
   :header-rows: 1

   * - README figure
     - Record
     - Release run
   * - Core clock, tile, routed: setup at SS, hold at FF
     - +68.8 ps, +10.4 ps (tile-10, tile-11)
     - +68.8 ps, +10.4 ps (final report and sign-off)
   * - Tile sign-off
     - SIGNOFF PASS, 28 passed with ``--record`` (tile-11)
     - SIGNOFF PASS with ``--release``, 28 passed, ``record`` among them
       (19 of 19 figures equal to the rows of tile-10 and tile-11);
       ``lock`` not applicable in the release clone, which has no locked
       limits beside it to compare
   * - Tile ECO (eco-tile-02, eco-tile-03)
     - nothing to repair, 0 of 37,251 touched
     - nothing to repair: every ECO file byte for byte eco-tile-03's
   * - Tile size: cells routed, synthesized; utilization
     - 35,408, 31,781; 55.0%
     - 35,408, 31,781; 55.2% (sign-off figure)
   * - SLVT share, tile
     - 0.2%
     - 0.2% of 35,408 cells
   * - A stage, routed tile, at 869 ps and 909 ps
     - +49.8 ps, +89.8 ps (tile-09)
     - +49.8 ps, +89.8 ps
   * - Tile IR drop, VDD
     - 0.41%
     - 0.412%
   * - Tile power on the workload, TT
     - 54.2 mW (tile-11)
     - 54.2 mW
   * - Sustained import rate
     - 373 atoms per 1,000 cycles
     - 373
   * - Own checks of the tile
     - pass
     - floorplan, SLVT share, four-state reset on the RTL (three runs),
       scan shift of 4 chains, clock report: all passed

   * - Core clock, top, routed: the final report (release run, part 2)
     - +7.1 ps setup at SS, +8.8 ps hold at FF, 61,304 cells, 0 routing
       violations (top-19, final report)
     - +7.1 ps, +8.8 ps, 61,304 cells, 0 violations
   * - SLVT share, top (part 2)
     - 2.2%
     - 2.2% of 58,213 cells

The top's sign-off figures (setup and hold in both modes, port skew,
slew, IR drop, power), the ECO top's, the flat timing, the IR budget and
the hand-off come in the next part.

Where the time goes
-------------------

Part 1 took 4 hours 3 minutes to the end of the top's global route.
The tile took 85 minutes from synthesis to its views, 53 of them in the
detailed route. The tile's sign-off with ``--release`` took 14 minutes
beside the top's build, its ECO with its reports and the ECO's views 12.

The top's global route took 123 minutes (top-19: 121), 117 of them in its
hook, ``post_global_route.tcl``, as the log shows:

* ``repair_timing -setup_margin 40 -hold_margin 30``: 87 minutes for both
  its setup pass (1,020 iterations on 276 endpoints) and its hold pass
  (8,518 endpoints within the 30 ps margin, about 9,350 iterations). The
  hold pass works on one endpoint at a time: the worst hold slack read
  5.5 ps from about iteration 570 to 8,540 while the pass worked through
  the others, then 22.0 ps to the end, short of the margin (RSZ-0064).
  Most of this runs on one thread (172% CPU over the whole stage);
* ``scan_hold``: 2,111 delay buffers ahead of 1,176 scan inputs, in three
  rounds (2,067, 44 and 0), to take the scan inputs to the margin that
  the hold pass left short.

top-19's detailed route (``scripts/route_passes.py`` on its log) took
152 minutes in 15 passes:

.. code-block:: text

   pass  0 (optimization):  16466 violations,  19.5 min wall,  208.3 min CPU (10.7 threads busy)
   pass  1 (optimization):   2540 violations,  20.8 min wall,  223.8 min CPU (10.7 threads busy)
   pass  2 (optimization):   1547 violations,   9.1 min wall,   79.6 min CPU (8.8 threads busy)
   pass  3 (optimization):    180 violations,  10.7 min wall,   44.3 min CPU (4.1 threads busy)
   pass  4 (optimization):     74 violations,   4.2 min wall,    6.0 min CPU (1.4 threads busy)
   pass  5 (guides tiles):     44 violations,  19.2 min wall,   19.2 min CPU (1.0 threads busy)
   pass  6 (guides tiles):     33 violations,  17.8 min wall,   17.8 min CPU (1.0 threads busy)
   pass  7 (guides tiles):     26 violations,   7.6 min wall,    7.8 min CPU (1.0 threads busy)
   pass  8 (guides tiles):     26 violations,   7.6 min wall,    7.6 min CPU (1.0 threads busy)
   pass  9 (stubborn tiles):     10 violations,  15.6 min wall,  115.9 min CPU (7.4 threads busy)
   pass 10 (guides tiles):      9 violations,   4.9 min wall,    5.0 min CPU (1.0 threads busy)
   pass 11 (guides tiles):      7 violations,   3.7 min wall,    3.7 min CPU (1.0 threads busy)
   pass 12 (guides tiles):      3 violations,   3.9 min wall,    3.9 min CPU (1.0 threads busy)
   pass 13 (guides tiles):      3 violations,   0.7 min wall,    0.8 min CPU (1.0 threads busy)
   pass 14 (stubborn tiles):      0 violations,   6.8 min wall,   59.4 min CPU (8.8 threads busy)
   route_passes: 15 passes, 152.2 min wall, 803.0 min CPU, last count 0

The first two passes take 40 minutes on about 11 threads; the eight
guides-tiles passes after them take 65 minutes on one thread, to clear the
last 74 violations. So
more threads would shorten the first two passes alone, and would make a
new top, which this release does not.

Part 2: 2026-12-26, from 02:00 UTC
----------------------------------

The same command, ``make signoff RELEASE=1``, ran from a fresh clone of
``0ca2aa1`` at the same path with the same build folder, on the same
machine. The landing checks passed again (``signoff lock``, the stage
tests, the scan gate's test). Every stage that part 1 made was taken as
made by its key: the 11 tile stages, the ECO tile and its views, the six
top stages through the global route, the tile's sign-off and its five
checks (each replaying its kept verdict). The first stage without a key,
``top-route``, ran; the stages below ran in this part (end times UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Key
     - Threads
     - Ended
     - Wall time
   * - ``top-route``
     - ``927107f64bbfa548``
     - 12
     - 12-26 04:53
     - 172.6 min
   * - ``top-close``
     - ``2b3c6ba4b22a714a``
     - 12
     - 12-26 06:13
     - 80.1 min
   * - ``top-swap``
     - ``f51aa466b9afa486``
     - 12
     - 12-26 06:25
     - 11.6 min
   * - ``top-gds``
     - ``ed27159f4150cae0``
     - 12
     - 12-26 06:25
     - 0.5 min
   * - ``check-top-floorplan``
     - ``a731443007985d19``
     - -
     - 12-26 06:26
     - 0.7 min
   * - ``check-top-slvt``
     - ``551ad5b2c5aff65f``
     - -
     - 12-26 06:26
     - 0.2 min
   * - ``check-fourstate-netlist``
     - ``f35a3db98e14fde6``
     - -
     - 12-26 06:41
     - 15.0 min

The top's detailed route took 15 passes with top-19's violation counts,
pass for pass (``scripts/route_passes.py`` on its log), in 167 minutes
against top-19's 152. The single-thread passes took longer here (pass 5:
24.0 against 19.2 minutes) on the same machine, with no other stage
running; the counts and the result are the same:

.. code-block:: text

   pass  0 (optimization):  16466 violations,  19.9 min wall,  214.4 min CPU (10.8 threads busy)
   pass  1 (optimization):   2540 violations,  24.0 min wall,  256.9 min CPU (10.7 threads busy)
   pass  2 (optimization):   1547 violations,  10.0 min wall,   88.5 min CPU (8.8 threads busy)
   pass  3 (optimization):    180 violations,  10.1 min wall,   40.5 min CPU (4.0 threads busy)
   pass  4 (optimization):     74 violations,   4.7 min wall,    6.4 min CPU (1.4 threads busy)
   pass  5 (guides tiles):     44 violations,  24.0 min wall,   24.0 min CPU (1.0 threads busy)
   pass  6 (guides tiles):     33 violations,  20.4 min wall,   20.3 min CPU (1.0 threads busy)
   pass  7 (guides tiles):     26 violations,   8.3 min wall,    8.5 min CPU (1.0 threads busy)
   pass  8 (guides tiles):     26 violations,   7.8 min wall,    7.8 min CPU (1.0 threads busy)
   pass  9 (stubborn tiles):     10 violations,  14.3 min wall,  113.2 min CPU (7.9 threads busy)
   pass 10 (guides tiles):      9 violations,   5.3 min wall,    5.3 min CPU (1.0 threads busy)
   pass 11 (guides tiles):      7 violations,   4.2 min wall,    4.2 min CPU (1.0 threads busy)
   pass 12 (guides tiles):      3 violations,   5.2 min wall,    5.2 min CPU (1.0 threads busy)
   pass 13 (guides tiles):      3 violations,   1.0 min wall,    1.0 min CPU (1.0 threads busy)
   pass 14 (stubborn tiles):      0 violations,   7.6 min wall,   65.7 min CPU (8.6 threads busy)
   route_passes: 15 passes, 166.8 min wall, 862.0 min CPU, last count 0

``scripts/compare_builds.py --dump`` against the build of record:
``5_route.spef`` is top-19's byte for byte (less its date), and
``5_2_route.odb``, ``5_3_fillcell.odb`` and ``5_route.odb`` differ in
their bytes alone: the DEF written from each, with every routed wire,
and every net's guides are the same, 58,534 nets and 505,601 guides, as
for ``5_1_grt.odb``. The global route's difference in guide ids did not
reach the route.

The closing round (``top-close``: the extraction, the round's four
steps, its detailed route and the final report) wrote top-19's log line
for line, less times and paths: the same 65 cells added, 7 swapped, 118
nets routed again, and the route's passes at 500, 225, 198, 6, 4, 4, 7
and 0 violations, in 59.5 minutes here against 41.8. Its final report read
``slow setup WNS -1.5 ps`` and ``fast ... hold WNS 8.8 ps``, as top-19's
sixth round. The swap stage then gave top-19's final report::

    final: slow setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 18.2 ps
    final: fast setup WNS 168.3 ps, TNS 0.0 ps, hold WNS 8.8 ps

``scripts/compare_builds.py --dump`` on the whole top
(runs/release-1.0-compare-top.txt) found no file whose content differs
from top-19's: ``6_final.gds`` (less its dates), ``6_final.spef`` (less
its date), ``6_final.v``, ``6_final.sdc`` and every other SPEF, netlist
and SDC are the same byte for byte, and the six databases from the
global route on (``5_1_grt.odb`` to ``6_final.odb``) differ in their
bytes alone: the same DEF and the same guides, 58,599 nets and 506,211
guides in the final database. The picture drawn from the release GDS
(``make picture-small-top``, runs/release-1.0-top.png) is top-19's
picture byte for byte.

After ``top-gds``, ``make signoff`` started beside one another, at
06:25: the top's sign-off with ``--release`` (``signoff-cmu``), the ECO
tile's (``signoff-cmu_tile_eco``), the top's own checks and, once the ECO
tile's group had run its reports again outside any key, the ECO top
(``top-eco``, from 06:35). The first three of the top's checks passed:
the floorplan check on ``6_final.odb`` (all passed), the SLVT share
(2.2% of 58,213 cells, limit 32%) and the four-state reset on the routed
netlists of the tile and the top (three reset runs, ``scan_out`` and every
other control output known after reset).

At 06:52 UTC this part stopped being recorded, so that the records could
land within the session; the run went on until the session's stop, which
ends it. Still running then, and keeping no key unless they ended before
the stop: the top's sign-off (``signoff-cmu``, from 06:25), the ECO
tile's (``signoff-cmu_tile_eco``, from 06:25), the top's scan-shift check
(from 06:41) with the clock report and the ECO move check after it, and
the ECO top (``top-eco``, from 06:35). The next part's ``stage.py list``
will show which, if any, ended; a stage that did not end runs again
whole.

Next part
---------

The next part runs ``make signoff RELEASE=1`` again from a fresh clone of
``0ca2aa1`` at ``/var/cache/release-1.0/src`` with ``build/`` linked to
``/var/cache/release-1.0/build``. By the keys, every stage through
``top-gds`` and the checks that passed are taken as made; it should run
beside one another the top's sign-off (top-19: 1.3 to 2.5 hours), the ECO
tile's sign-off, the top's remaining checks and the ECO top (eco-top-03:
about 1.5 hours) with its checks; then the ECO top's sign-off, flat
timing and the IR budget of both revisions, and the hand-off: about 4
hours, if nothing differs from the records. Its figures are compared with
the table above, row by row.
