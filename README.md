# Jekabpils-CMU

Jekabpils-CMU is the charge mapping unit of a molecular dynamics node
ASIC, in ASAP7. It takes atoms from the torus router, computes their
order-4 B-spline weights, spreads each charge over a 4x4x4 stencil of
the node's 16x16x32 mesh block in eight hardened tiles with eight SRAM
banks each, and streams the finished mesh to the FFT engine at the end
of every time step. The top is an L-shaped block: the router port takes
the northeast quarter of its bounding box.

![The routed tile from the release run's GDS (release-1.0, the same layout as tile-10 and tile-11), macros in red and cells in blue, drawn without the power grid](runs/release-1.0-tile.png)

![The routed top-21 from its GDS, on the repaired RTL, drawn the same way, with each tile from its own GDS](runs/top-21-top.png)

The tile's RTL is frozen at commit `c8f92bf` and the top's at `6fd5983`
(specification, RTL changes and the freeze). `6fd5983` repairs three
faults of the top: an unaligned write to 0x005, 0x006 or 0x007 acted as a
`CMD` write, tile 7 drained its 512 words in 543 cycles, and the B-spline
unit took 6 atoms per 13 cycles. Every credit loop of the top now holds
as many credits as its round trip carries at full rate (specification,
Credit loops), and the bench runs `unaligned`, `drain` and `interleaved`
fail on the earlier RTL and pass on this one. The same commit sets the
ECO revision's period to 869.5 ps, within the 869.565 ps that 1.15 GHz
allows, and the top's constraints now carry up to 50 ps of skew between
`clk` and `aclk` at the pins, in either direction.

Where each level stands:

- Tile, 1.10 GHz: tile-12, the layout of tile-10 and tile-11 built again
  on a new machine with the same stage keys, gives SIGNOFF PASS with the
  twelve bench runs (runs/tile-12).
- Tile, 1.15 GHz: its ECO at 869.5 ps, eco-tile-04, repairs nothing and
  gives SIGNOFF PASS (runs/tile-12).
- Top, 1.10 GHz: top-21, the top from synthesis on the repaired RTL and
  tile-12's views, with top-19's outline, pins, grid and flow, gives
  SIGNOFF PASS with `--record`, 29 passed: setup +8.5 ps at SS and hold
  +3.5 ps at TT. Every own check of the project passes on it, the IR
  budget among them (VSS 0.356% + 1.123% = 1.479%) (runs/top-21).
  top-21 is top-20 closed again with one more rule in the closing round:
  no rail of a repeater island carries more than two clock drivers.
  top-20's sign-off run had read 2.157% of VSS drop on such a rail,
  against the top's 2.0% (runs/top-20).
- Top, 1.15 GHz: the ECO on top-21 (eco-top-05) at 869.5 ps touches 105
  of 64,438 instances (0.16%), with +3.3 ps setup at SS in its final
  report. It gives SIGNOFF PASS with `--record`, 30 passed, `frozen`
  against top-21 and the 0.8695 ns period goal among them: setup +3.3 ps
  at SS and hold +7.8 ps at FF. Its own checks pass, the IR budget among
  them (VSS 0.362% + 1.172% = 1.534%) (runs/top-21).

The ECO's move list, derived by the same rule from top-21's database, is
empty, so the ECO moves no cell and its `[frozen]` section lists no
exception. top-19's list (`eco/cmu_eco_moves.tcl`, two clock repeaters
moved off an IR-limited rail, runs/eco-top-02) ran at commit `ca66ab5`
and names top-19's cells. It stays in the tree, outside the build, and
the top's ECO takes a move list only when `ECO_TOP_MOVES` names one.
top-19 and its ECO eco-top-03 were signed off on the top's RTL before
`6fd5983`; they stay in runs/ with their sign-off runs.

The sign-off runs and the project's own checks of these four databases
ran by their own commands and `make` targets, not through `make
signoff`, so none of them holds a key in the build folder; the hand-off
(`make handoff`) was written from them as a keyed stage.

## Release 1.0

Release 1.0 has not been declared. Its run, `make signoff RELEASE=1` from
a clean checkout of commit `0ca2aa1`, made in two parts both levels of
both revisions through the top's GDS, the tile's sign-off with
`--release` and part of the project's own checks, and repeated the
databases of record byte for byte or, for the top's databases from the
global route on, in everything but the global-route guides' internal ids
(runs/release-1.0.rst). `0ca2aa1` holds the top's RTL before the repairs
of `6fd5983`, so it will not be released, and the machine that held its
build folder was replaced before the run could end. Both revisions of
both levels on the repaired RTL are now signed off (tile-12, eco-tile-04,
top-21, eco-top-05), each by runs of its own; the release run at a
commit that holds them has not been made.

`make signoff` keys every stage by content, so a run cut off by the end
of a working session resumes: clone the same commit afresh at the same
path, link `build/` to the same build folder and run the same command.
Stages whose keys and outputs are in the build folder are taken as made,
and the run goes on at the first stage not made. Should the build folder
be lost, the run starts again from empty.

## Targets and results

Each figure names the run that made it and the commit of the flow that
built that run's database. The 1.10 GHz revision is tile-12 and top-21;
the 1.15 GHz revision is eco-tile-04 and eco-top-05, the ECO on top-21.
top-21's closing round ran at commit `4ef112a`; later commits change
only the comments of `flow/cmu/island_rails.tcl` and `flow/cmu/close.tcl`
(the figures of top-20's island rails and of the first attempt), which
still changes the closing round's key, so a run resumed at a later
commit in the same build folder closes the top again. A revision's
sign-off runs are the ones with `--record`, whose rows stand in
`runs/signoff.csv`.

| Target | Specification | 1.10 GHz revision | 1.15 GHz revision (ECO) | Runs and commits |
|---|---|---|---|---|
| Core clock, tile, routed | 909 ps; 869.5 ps in the ECO | setup +68.8 ps at SS, hold +10.4 ps at FF | setup +29.3 ps, hold +10.4 ps (nothing repaired) | runs/tile-12 (`2c5e221`; the layout of tile-10 at `c0036bd`) |
| Core clock, top, routed, both modes | 909 ps; 869.5 ps in the ECO | top-21: setup +8.5 ps at SS, hold +3.5 ps at TT, +4.4 ps at FF (final report +5.8 ps, +4.4 ps) | eco-top-05: setup +3.3 ps at SS, hold +7.8 ps at FF (final report +3.3 ps, +7.8 ps) | runs/top-21 (`4ef112a`), runs/top-21-signoff.txt, runs/eco-top-05-signoff.txt |
| Tile sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 28 passed with `--record`, on the twelve bench runs and the repaired top RTL | SIGNOFF PASS, 29 passed with `--record`, frozen and the period goal among them | runs/tile-12-signoff.txt, runs/eco-tile-04-signoff.txt |
| Top sign-off, both modes | SIGNOFF PASS | top-21: SIGNOFF PASS, 29 passed with `--record`, goals among them | eco-top-05: SIGNOFF PASS, 30 passed with `--record`, `frozen` and the period goal among them | runs/top-21-signoff.txt, runs/eco-top-05-signoff.txt |
| Instances touched by the ECO | at most 5% at each level | | tile 0 of 37,251 (0.00%, eco-tile-04); top 105 of 64,438 (0.16%, eco-top-05) | runs/tile-12, runs/top-21, `scripts/eco_share.py` |
| Port skew at the top | at most 5% of the period (45.5 ps; 43.5 ps) | top-21: 30.7 ps at SS | eco-top-05: 30.6 ps at SS | sign-off `clocks` |
| Slew | at most 0.32 ns data, 60 ps clock | top-21: 0.263 ns at SS, 0.278 ns at FF; clock 34.4 ps | eco-top-05: 0.263 ns at SS, 0.278 ns at FF; clock 34.4 ps | sign-off `electrical`, `clocks` |
| IR drop split (DR-10, R2-1) | tile 0.5%, top 2.0%, sum 2.5% on each rail | tile-12 and top-21: VDD 0.41% + 0.94% = 1.36%, VSS 0.36% + 1.12% = 1.48% | eco-tile-04 and eco-top-05: VDD 0.42% + 0.99% = 1.41%, VSS 0.36% + 1.17% = 1.53% | `scripts/ir_budget.py` on the sign-off reports, runs/top-21-signoff.txt, runs/eco-top-05-signoff.txt |
| Power on the workload, TT | (estimate 332 mW) | tile-12 54.3 mW; top-21 461.5 mW | eco-tile-04 55.6 mW; eco-top-05 473.2 mW | sign-off `power` |
| SLVT share | at most 32% of cells at each level | tile-12 0.2%; top-21 1.9% of 61,347 cells | eco-tile-04 0.2%; eco-top-05 2.0% of 61,365 | `make slvt-tile`, `make slvt-top`, `make eco-slvt-top` |
| Flat timing | met at SS and FF | top-21: setup +8.5 ps at SS, hold +4.4 ps at FF | eco-top-05: setup +3.3 ps at SS, hold +7.8 ps at FF | runs/top-21-flat.txt, runs/eco-top-05-flat.txt |
| Scan shift | every chain shifts | tile-12 4 chains; top-21 6 chains | eco-top-05 6 chains | `make scan-shift-top`, runs/top-21-checks.txt, runs/eco-top-05-checks.txt |
| Four-state reset | no unknown control output after reset | RTL at `2c5e221`: none, in three reset runs. Routed netlists of tile-12 and top-21: none, in three reset runs | netlists of eco-tile-04 and eco-top-05: none, in three reset runs | `make fourstate`, `make fourstate-netlist`, runs/top-21-checks.txt, runs/eco-top-05-checks.txt |
| Clock report | latency and skew at ports and tile pins | top-21: tile pins within 28.5 ps at SS; clk port registers 445.4 to 499.4 ps at SS; the timing covers `aclk` up to 54.4 ps later than `clk` and 106.0 ps earlier at the pins | eco-top-05: the timing covers `aclk` up to 57.8 ps later than `clk` and 80.9 ps earlier at the pins | runs/top-21-checks.txt, runs/eco-top-05-checks.txt |
| Load of the ECO | setup endpoints within 40 ps of zero at SS | tile-12 0; top-21 93 (3,067 cells is 5%) | | `make near-critical-top`, runs/top-21-checks.txt |
| A stage at 869 ps, routed tile (DR-11) | met | +49.8 ps (+89.8 ps at 909 ps) | | runs/tile-09 |
| Core clock, tile, placed at SS | WNS no worse than -45 ps | +81.9 ps (+41.9 ps at 869 ps) | | runs/tile-05 |
| Core clock, top, placed at SS | WNS no worse than -45 ps | -43.1 ps on the frozen RTL (top-13: -27.9 ps) | | runs/top-14 |
| Top global route (DR-4) | no overflow in the channel and strip | 0 on every layer after 5 extra rounds, without the slot's region adjustments (top-14: 11) | | runs/top-16 |
| Sustained import rate | 350 atoms per 1,000 cycles | 374 at 5 lanes | 374 at the raised clock | bench run `workload`, runs/tile-12-signoff.txt |
| Tile size | about 27,000 cells | 35,408 cells routed, 31,781 synthesized, at 5 lanes | unchanged | runs/tile-09 |
| Top size | about 16,000 cells | top-21: 44,086 synthesized from the repaired RTL, 64,438 routed without fill | eco-top-05: 64,456 | runs/top-20, runs/top-21 |
| Tile utilization | 52% | 55.0% routed | | runs/tile-08 |
| Channel and strip width | at most 10 um | 9.984 um | unchanged | runs/top-10 |
| Testbench | every run passes | 12 of 12 | 12 of 12 | sign-off `bench`, runs/tile-12-signoff.txt |
| Coverage | 90% of lines and branches | top 99.7% of lines, 99.6% of branches; tile 99.2%, 98.6% | the same | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | top 28 of 30, 19 of 20 control (a run with `--only bench,mutants` at `5ce07a7`); tile 28 of 30, 17 of 20 control (tile-12); survivors in doc/verification.rst | the same | sign-off `mutants` |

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
| `make flat-timing`, `make clock-report-tile`, `make clock-report-top` | Flat timing across the tiles, clock latency and skew; at the top also the worst slacks between `clk` and `aclk` and the skew at the pins that they cover in each direction, which fails where none is covered (runs/clock-report-probe.txt) |
| `make floorplan-check`, `make floorplan-check-top` | The floorplan and scan targets of each level |
| `make island-rails-top` | The closing round's rule on a final database of the top (`ISLAND_ODB`): fails where a rail of a repeater island carries more than two clock drivers (runs/island-rails-probe.txt) |
| `make slvt-tile`, `make slvt-top` | The SLVT share of each level |
| `make near-critical-tile`, `make near-critical-top` | The setup endpoints within 40 ps of zero at SS, the load of the 1.15 GHz ECO |
| `make eco-tile` | The tile's 1.15 GHz timing ECO on its routed database, as the flow variant `eco`, with the share of touched instances, the SLVT share and the timing before and after |
| `make eco-top` | The top's 1.15 GHz timing ECO on its routed database and the ECO tile's views, as the flow variant `eco`, with 8 threads as eco-top-03 (`ECO_TOP_CORES`) |
| `signoff run signoff/cmu_tile_eco.toml` | Sign-off of the ECO tile at 869.5 ps against the frozen tile |
| `signoff run signoff/cmu_eco.toml` | Sign-off of the ECO top at 869.5 ps against the frozen top |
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

From an empty `build/` the run rebuilds the tile (39 minutes to its
views for tile-12) and the top from synthesis (top-20: 20 minutes to the
clock tree, then 112 minutes in the global route's hook, mostly its hold
repair; top-19's detailed route took 157 minutes on a slower machine)
before the closing round, the ECO and the sign-off runs, more than a
working session, so it runs in parts. The repair on the routed top of
`flow/cmu/route_repair.tcl` is not a flow step: top-15 ran it, and the
script stands as it was at commit `256bd68`, which took it out of the
flow. The closing round of `flow/cmu/close.tcl` is a flow step.

## Documents

- `doc/specification.rst`: structure, pipelines, clocks, floorplan and budgets
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet
- `doc/verification.rst`: the reference model, the testbench and its runs
- `doc/integration.rst`: outline, pins, supplies, clocks, budgets, reset and scan for chip integration, and the hand-off
- `doc/design_review.rst`: the faults found in the plan and what covers them
- `runs/`: the table of runs and a record of each run that decided something
