# Jekabpils-CMU

Jekabpils-CMU is the charge mapping unit of a molecular dynamics node
ASIC, in ASAP7. It takes atoms from the torus router, computes their
order-4 B-spline weights, spreads each charge over a 4x4x4 stencil of
the node's 16x16x32 mesh block in eight hardened tiles with eight SRAM
banks each, and streams the finished mesh to the FFT engine at the end
of every time step. The top is an L-shaped block: the router port takes
the northeast quarter of its bounding box.

![The routed tile from the release run's GDS (release-1.0, the same layout as tile-10 and tile-11), macros in red and cells in blue, drawn without the power grid](runs/release-1.0-tile.png)

![The routed top from the release run's GDS (release-1.0, the same layout as top-19), drawn the same way, with each tile from its own GDS](runs/release-1.0-top.png)

The RTL is frozen at commit `c8f92bf` (specification, RTL changes and the
freeze). Both revisions are signed off at both levels, each database in a
run of its own:

- 1.10 GHz: the tile (tile-10, rebuilt as tile-11, whose views and GDS
  top-19 uses) gives SIGNOFF PASS in both modes, and the top of record,
  top-19, gives SIGNOFF PASS in both modes
  (runs/top-19). top-19 is the top rebuilt from synthesis with a
  `test_mode` gate at each `scan_out` port, taken through the flow's
  closing round on the routed database (`flow/cmu/close.tcl`) and the
  swap stage on the final extraction (`flow/cmu/close_swap.tcl`, commit
  `ca66ab5`), which swapped 8 cells to another threshold voltage.
- 1.15 GHz: the tile's ECO (eco-tile-02, rebuilt as eco-tile-03) passes
  with nothing to repair, and the top's ECO on top-19 (eco-top-03) gives
  SIGNOFF PASS in both modes with `frozen` among the passed checks,
  touching 69 of 61,304 instances (0.11%). Two of them are the clock
  repeaters that eco-top-02 moved off the end of an IR-limited rail,
  which the sign-off configuration's `[frozen]` table lists under
  `except`, with its reason (runs/eco-top-03, runs/eco-top-02).

With the gates, the four-state reset run on the routed netlists of both
revisions passes, so `signoff/pending` holds no row. Open is the release
run (below). top-18, the top of record before top-19, and its ECO
eco-top-02 stay in runs/ with their sign-off runs.

The tile was rebuilt from committed files on a new machine (tile-11) and
gave tile-10's figures and sign-off figures to the last digit, as did its
ECO (eco-tile-03) those of eco-tile-02 (runs/tile-11).

## Release 1.0

Release 1.0 is commit `0ca2aa1`: the flow of the databases of record, with
every stage of `make signoff` keyed by content so that the run resumes
across working sessions. The release is declared once
`make signoff RELEASE=1`, from a clean checkout of that commit and resumed
only through the keys, has ended with every step passed: both levels of
both revisions SIGNOFF PASS with `--release`, the project's own checks and
the hand-off. It has not ended yet, so release 1.0 is not declared
(runs/release-1.0.rst).

Part 1 of the run (2026-12-25, from an empty build folder, 4 hours 3
minutes) made the tile, its views, its sign-off with `--release` (SIGNOFF
PASS, 28 passed, `record` among them), its own checks, its ECO and the
ECO's views, and the top from synthesis through the global route. Part 2
(2026-12-26, from 02:00 UTC) took all of those as made by their keys and
made the top's detailed route (173 minutes), closing round (80), swap
stage (12) and GDS, and the top's floorplan, SLVT and four-state
netlist checks. Every
database of the tile and the ECO tile is byte for byte tile-11's and
eco-tile-03's. The top's GDS, SPEF, netlist and SDC are top-19's byte for
byte, less the writers' dates, and its databases from the global route on
differ from top-19's in their bytes alone: the same DEF and the same
global-route guides, with the guides' internal ids shifted
(`scripts/compare_builds.py --dump`). The final report repeats top-19's
+7.1 ps setup at SS and +8.8 ps hold at FF. The tile figures of the table
below are the release run's as well; the top's sign-off figures, the ECO
top's and the hand-off come in the next part. Both pictures above are
drawn from the release run's GDS. The top's and the ECO tile's sign-off
runs, the top's remaining checks and the ECO top were still running when
part 2's records landed; any that did not end before the session's stop
keeps no key and runs again whole in the next part (runs/release-1.0.rst).

To resume it, clone `0ca2aa1` afresh at the same path, link `build/` to
the same build folder and run `make signoff RELEASE=1` again: stages whose
keys and outputs are in the build folder are taken as made, and the run
goes on at the first stage not made. Should the build folder be lost, the
run starts again from empty.

## Targets and results

Each figure names the run that made it and the commit of the flow that
built that run's database. The 1.10 GHz revision is tile-10 (tile-11)
and top-19; the 1.15 GHz revision is their ECO, eco-tile-02 (eco-tile-03)
and eco-top-03. A
revision's sign-off runs are the ones with `--record`, whose rows stand in
`runs/signoff.csv`.

| Target | Specification | 1.10 GHz revision | 1.15 GHz revision (ECO) | Runs and commits |
|---|---|---|---|---|
| Core clock, tile, routed | 909 ps; 869.6 ps in the ECO | setup +68.8 ps at SS, hold +10.4 ps at FF | setup +29.4 ps, hold +10.4 ps (nothing repaired) | runs/tile-10 (`c0036bd`), runs/eco-tile-02 (`825b5b5`) |
| Core clock, top, routed, both modes | 909 ps; 869.6 ps in the ECO | setup +7.4 ps at SS, hold +8.8 ps at FF (top-18: +13.2 ps, +7.7 ps) | setup +12.0 ps at SS, hold +8.5 ps at FF (eco-top-02: +11.3 ps, +10.0 ps) | runs/top-19 (`ca66ab5`), runs/eco-top-03 (`ca66ab5`) |
| Tile sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record and goals among them; rebuilt as tile-11, 28 passed with `--record`, figures unchanged | SIGNOFF PASS, 30 checks, frozen among them; rebuilt as eco-tile-03, 29 passed with `--record`, figures unchanged | runs/tile-10-signoff.txt, runs/eco-tile-02-signoff.txt, runs/tile-11-signoff.txt, runs/eco-tile-03-signoff.txt |
| Top sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 passed with `--record`, goals among them; a second run without it, 30 passed, record and goals among them | SIGNOFF PASS, 30 passed with `--record`, frozen and goals among them; a second run without it, 31 passed, record and goals among them | runs/top-19-signoff.txt and -confirm.txt, runs/eco-top-03-signoff.txt and -confirm.txt |
| Instances touched by the ECO | at most 5% at each level | | tile 0 of 37,251 (0.00%); top 69 of 61,304 (0.11%): 25 added, 42 swapped, 2 moved | runs/eco-tile-02, runs/eco-top-03, `scripts/eco_share.py` |
| Port skew at the top | at most 5% of the period (45.5 ps; 43.5 ps) | 30.6 ps at SS | 30.9 ps at SS | sign-off `clocks` |
| Slew | at most 0.32 ns data, 60 ps clock | 0.280 ns; clock 31.3 ps | 0.282 ns; clock 31.3 ps | sign-off `electrical`, `clocks` |
| IR drop split (DR-10, R2-1) | tile 0.5%, top 2.0%, sum 2.5% on each rail | VDD 0.41% + 1.38% = 1.79%, VSS 0.36% + 1.98% = 2.34% | VDD 0.42% + 1.09% = 1.51%, VSS 0.36% + 1.51% = 1.87% (eco-top-01: VSS top 2.07%) | `scripts/ir_budget.py` on the sign-off reports |
| Power on the workload, TT | (estimate 332 mW) | 460.3 mW | 472.0 mW | sign-off `power` |
| SLVT share | at most 32% of cells at each level | tile 0.2%, top 2.2% | tile 0.2%, top 2.3% | `make slvt-tile`, `make slvt-top`, `make eco-slvt-top` |
| Flat timing | met at SS and FF | setup +7.4 ps at SS, hold +6.2 ps at FF | setup +12.0 ps at SS, hold +8.5 ps at FF | runs/top-19-flat.txt, runs/eco-top-03-flat.txt |
| Scan shift | every chain shifts | tile 4 chains, top 6 chains | top 6 chains on the ECO netlists | `make scan-shift-top`, runs/top-19-checks.txt, runs/eco-top-03-checks.txt |
| Four-state reset | no unknown control output after reset | RTL: none, in three reset runs. Routed netlists of tile-11 and top-19, with the `scan_out` gates: none, in three reset runs (top-18 without the gates: `scan_out` unknown) | ECO netlists: none, in three reset runs (eco-top-02: `scan_out` unknown) | `make fourstate`, `make fourstate-netlist`, runs/top-19-checks.txt, runs/eco-top-03-checks.txt |
| Clock report | latency and skew at ports and tile pins | tile pins within 38.2 ps at SS; clk port registers 459.8 to 502.3 ps at SS | tile pins within 38.2 ps at SS; clk port registers 459.8 to 502.7 ps at SS | runs/top-19-checks.txt, runs/eco-top-03-clock.txt |
| Load of the ECO | setup endpoints within 40 ps of zero at SS | 129 at the top (2,910 cells is 5%) | | `make near-critical-top`, runs/top-19-checks.txt |
| A stage at 869 ps, routed tile (DR-11) | met | +49.8 ps (+89.8 ps at 909 ps) | | runs/tile-09 |
| Core clock, tile, placed at SS | WNS no worse than -45 ps | +81.9 ps (+41.9 ps at 869 ps) | | runs/tile-05 |
| Core clock, top, placed at SS | WNS no worse than -45 ps | -43.1 ps on the frozen RTL (top-13: -27.9 ps) | | runs/top-14 |
| Top global route (DR-4) | no overflow in the channel and strip | 0 on every layer after 5 extra rounds, without the slot's region adjustments (top-14: 11) | | runs/top-16 |
| Sustained import rate | 350 atoms per 1,000 cycles | 373 at 5 lanes | 373 at the raised clock | bench run `workload` |
| Tile size | about 27,000 cells | 35,408 cells routed, 31,781 synthesized, at 5 lanes | unchanged | runs/tile-09 |
| Top size | about 16,000 cells | 42,927 synthesized from the frozen RTL; 61,304 cells routed without fill | 61,329 | runs/top-19, runs/eco-top-03 |
| Tile utilization | 52% | 55.0% routed | | runs/tile-08 |
| Channel and strip width | at most 10 um | 9.984 um | unchanged | runs/top-10 |
| Testbench | every run passes | 9 of 9 | 9 of 9 | sign-off `bench` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | the same | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | passed at both levels; survivors listed in doc/verification.rst | passed | sign-off `mutants` |

## Using it

You need the machine's installed tools: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and the sign-off command `signoff`, which judges every level and
which the project needs but does not contain.

| Command | What it does |
|---|---|
| `make check` | The checks of every landing: the test command that CI runs |
| `make signoff` | Both levels of both revisions from a clean checkout to GDS, their sign-off runs, the project's own checks and the hand-off (hours); `make signoff RELEASE=1` signs off with `--release` |
| `make synth-tile`, `make place-tile`, `make legal-tile`, `make gds-tile` | Tile synthesis, placement through global placement, through legal placement, and the whole flow to GDS |
| `make views-tile` | The routed tile's abstract and timing views, one corner a session |
| `make synth-top`, `make place-top`, `make grt-top`, `make close-top`, `make swap-top`, `make final-top` | The top on the tile's views, through placement, global routing, the closing round on the routed database, the swap stage, or to GDS with the routed tile's GDS merged |
| `python3 scripts/stage.py list` | The stages made in `build/`, with their keys, thread counts and wall times |
| `python3 scripts/compare_builds.py A B --level cmu_tile/base [--dump]` | Every stage file of two build folders compared byte for byte, without the SPEF's and GDS's time stamps; with `--dump`, a database whose bytes differ is compared by its DEF and every net's global-route guides (`scripts/odb_dump.tcl`), which do not carry the guides' internal ids; `tests/compare_builds/probe.sh BUILD` shows it fail on a moved instance and on a removed guide, and shows its limit: a block property, in neither dump, is reported as a difference in the bytes alone (runs/compare-builds-probe.txt) |
| `python3 scripts/route_passes.py LOG` | The detailed router's passes in a `5_2_route` log, with their violations and time |
| `make picture-routed-top` | The picture of the routed top from its GDS |
| `make picture-small-tile`, `make picture-small-top` | Small pictures of each level from its GDS: macros, cells and channels without the power grid |
| `make handoff` | Both revisions' GDS, tile abstract and timing views, netlists, SPEF and SDC by mode, and the ECO scripts, under `build/handoff` |
| `make fourstate`, `make fourstate-netlist`, `make scan-shift-tile`, `make scan-shift-top` | The four-state reset runs on the RTL and on the routed netlists, and the scan shift simulations |
| `make flat-timing`, `make clock-report-tile`, `make clock-report-top` | Flat timing across the tiles, clock latency and skew |
| `make floorplan-check`, `make floorplan-check-top` | The floorplan and scan targets of each level |
| `make slvt-tile`, `make slvt-top` | The SLVT share of each level |
| `make near-critical-tile`, `make near-critical-top` | The setup endpoints within 40 ps of zero at SS, the load of the 1.15 GHz ECO |
| `make eco-tile` | The tile's 1.15 GHz timing ECO on its routed database, as the flow variant `eco`, with the share of touched instances, the SLVT share and the timing before and after |
| `make eco-top` | The top's 1.15 GHz timing ECO on its routed database and the ECO tile's views, as the flow variant `eco`, with 8 threads as eco-top-03 (`ECO_TOP_CORES`) |
| `signoff run signoff/cmu_tile_eco.toml` | Sign-off of the ECO tile at 869.6 ps against the frozen tile |
| `signoff run signoff/cmu_eco.toml` | Sign-off of the ECO top at 869.6 ps against the frozen top |
| `python3 model/gen_cases.py` | Regenerates the test vectors |
| `signoff run signoff/cmu.toml --only bench` | The testbench on the RTL |

Build results go to `build/`, which is never committed. A miss of a
sign-off run or of the project's own checks on a database of record
stands in `signoff/pending` with its figure; the file holds no row now.

Every flow stage of both levels, the views, the closing round, the swap
stage, both ECO stages, the hand-off, the sign-off runs and the project's
own checks in `make signoff` run through `scripts/stage.py`, which keys
each by content: a SHA-256 of its command (with the checkout's path as
`.`), the committed files it reads and the Tcl files they source, its
parents' stored keys, its pinned thread count (`TILE_CORES=8`,
`TOP_CORES=12`, `ECO_TOP_CORES=8`) and the versions of the tools, the
flow and the platform. The key is stored in the work folder's `keys/`
beside the outputs. A run takes a stage as made where its key and outputs
are there, whatever the files' dates say, and otherwise runs it and every
stage after it again; a stage cut off by a stop keeps no key and runs
again whole. A sign-off run's verdict is kept once the run has ended with
its `SIGNOFF` line, and a check's once it has passed. So `make signoff`,
run again from a fresh clone with the same `build/`, resumes at the first
stage not yet made. `tests/stages/run.py` (every landing) and
`tests/stages/tile_demo.sh` on the tile through legal placement show the
cases (runs/stages-tile-demo.txt).

From an empty `build/` the run rebuilds the tile (85 minutes to its
views, release-1.0) and the top from synthesis (5 hours 10 minutes to the
end of the detailed route for top-19, of which the global route's hold
repair took 87 minutes and the detailed route 157) before the closing
round, the ECO and the sign-off runs, more than a working session, so it
runs in parts. The databases of record were each built and signed off in
runs of their own from committed files; top-19 in steps, its route kept
from an earlier session, its closing round at commit `200f571` and its
swap stage at `ca66ab5` (runs/top-19). The repair on the routed top of
`flow/cmu/route_repair.tcl` is not a flow step (top-15); the closing round
of `flow/cmu/close.tcl` is, and top-19 is the top of record.

## Documents

- `doc/specification.rst`: structure, pipelines, clocks, floorplan and budgets
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet
- `doc/verification.rst`: the reference model, the testbench and its runs
- `doc/integration.rst`: outline, pins, supplies, clocks, budgets, reset and scan for chip integration, and the hand-off
- `doc/design_review.rst`: the faults found in the plan and what covers them
- `runs/`: the table of runs and a record of each run that decided something
