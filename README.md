# Jekabpils-CMU

Jekabpils-CMU is the charge mapping unit of a molecular dynamics node
ASIC, in ASAP7. It takes atoms from the torus router, computes their
order-4 B-spline weights, spreads each charge over a 4x4x4 stencil of
the node's 16x16x32 mesh block in eight hardened tiles with eight SRAM
banks each, and streams the finished mesh to the FFT engine at the end
of every time step. The top is an L-shaped block: the router port takes
the northeast quarter of its bounding box.

![The routed tile (tile-09), macros in red and cells in blue, drawn without the power grid](runs/tile-09-tile.png)

![The routed top (top-14), drawn the same way, with each tile from its own GDS](runs/top-14-top.png)

The design is **not signed off**. The RTL is frozen at commit `c8f92bf`
(specification, RTL changes and the freeze). The tile rebuilt from it
gives SIGNOFF PASS in both modes (tile-09, rebuilt with the same figures
as tile-10, runs/signoff.csv), and so does its 1.15 GHz revision, which
needs no repair at 869.6 ps (eco-tile-01, eco-tile-02). The top of record,
top-14, is built on that tile and routed to GDS with no overflow and no
routing violation. Its whole sign-off run in both modes passes 25 checks,
among them setup at every corner, port skew (`clocks`, open since top-10),
`power`, `rtl`, `drc`, `lvs`, `levels` and `goals`. It is not signed off:
hold misses by 33.4 ps at FF on 60 scan and queue endpoints, 173 pins miss
the slew limit on the drain's climb to the north band and along it, and
VDD drops 3.90% in one row of the strip (top-13: 1.91%). The global
routes' estimate showed none of these misses, and a repair on the routed
wires (top-15) traded them for a setup miss. Every miss stands in
`signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile, routed at SS | 909 ps | setup +68.8 ps, hold +10.4 ps at FF | runs/tile-09 and runs/tile-10, sign-off |
| A stage at 869 ps, routed tile (DR-11) | met | +49.8 ps (+89.8 ps at 909 ps) | runs/tile-09 |
| Core clock, tile, placed at SS | WNS no worse than -45 ps | +81.9 ps (+41.9 ps at 869 ps) | runs/tile-05 |
| Core clock, top, placed at SS | WNS no worse than -45 ps | -43.1 ps on the frozen RTL (top-13: -27.9 ps) | runs/top-14 |
| Core clock, top, routed | 909 ps | setup met at every corner (+31.1 ps at SS); hold -33.4 ps at FF on 60 endpoints, -19.2 ps at TT on 5: open (top-13: -69.4 ps on 117) | runs/top-14, sign-off |
| Top global route (DR-4) | no overflow in the channel and strip | 0 on every layer after 11 extra rounds (top-13: 25; top-11: 406 at the corner drain stage) | runs/top-14 |
| Tile sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record and goals among them | runs/tile-09, runs/tile-10 (runs/tile-10-signoff.txt) |
| Top sign-off, both modes | SIGNOFF PASS | 25 checks pass (drc, lvs, levels, goals, power and rtl among them) and clocks passes too; slack (hold), electrical (slew), ir and record open. The run read SIGNOFF FAIL because clocks still had its pending row, now removed, and ir had none | runs/top-14 (runs/top-14-signoff.txt) |
| Port skew at the top | at most 45.5 ps | met at every corner: clk port registers 465.8 to 517.9 ps at SS against a mean of 494.1 ps (top-13: 61.9 ps over) | runs/top-14, sign-off |
| IR drop split (DR-10, R2-1) | tile 0.5%, top 2.0%, sum 2.5% | at 1.10 GHz VDD 0.41% + 3.90% = 4.31%: fail, in one row of the strip (top-13: 1.91%, sum 2.32%); VSS 0.36% + 1.14% = 1.49%; the 1.15 GHz top is not run | runs/tile-10, runs/top-14, `scripts/ir_budget.py` |
| Sustained import rate | 350 atoms per 1,000 cycles | 373 at 5 lanes | bench run `workload` |
| Tile size | about 27,000 cells | 35,408 cells routed, 31,781 synthesized, at 5 lanes | runs/tile-09 |
| Top size | about 16,000 cells | 42,927 synthesized from the frozen RTL; 46,495 cells routed without taps and fill (with the tree and repair buffers) | runs/top-14 |
| Tile utilization | 52% | 55.0% routed | runs/tile-08 |
| SLVT share | at most 32% of cells at each level | 0.2% in the routed tile, 3.9% in the routed top | runs/tile-10, runs/top-14 |
| Channel and strip width | at most 10 um | 9.984 um | runs/top-10 |
| Testbench | every run passes | 9 of 9 | `signoff run --only bench` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | passed at both levels; survivors listed in doc/verification.rst | `signoff run --only mutants` |
| Four-state reset | no unknown control output after reset | RTL: none, in three reset runs. Routed netlists: every output known but `scan_out`, whose chains end on registers without reset (four of six chains), so the netlist check fails | `make fourstate`, `make fourstate-netlist` (doc/verification.rst) |
| Scan shift | every chain shifts | the tile's 4 chains and the top's 6 pass on the routed databases | `make scan-shift-top`, runs/tile-09, runs/top-14 |
| Flat timing | met at both corners | fails on the top's own hold misses at FF (-33.4 ps); met at SS; into the tiles setup +30.7 ps at SS (the tile view reads +50.8 ps) and hold +6.5 ps at FF (view +9.9 ps) | `make flat-timing`, runs/top-14 |
| Clock report | latency and skew at ports and tile pins | tile pins within 19.3 ps at SS; clk port registers 465.8 to 517.9 ps at SS | `make clock-report-top`, runs/top-14 |
| 1.15 GHz ECO, tile | SIGNOFF PASS at 869.6 ps, at most 5% of instances touched | SIGNOFF PASS, 30 checks: setup +29.4 ps, hold +10.4 ps, 0 instances touched | runs/eco-tile-01, runs/eco-tile-02 |
| 1.15 GHz ECO, top | SIGNOFF PASS at 869.6 ps | not run (`make eco-top` and signoff/cmu_eco.toml are written); 4 setup endpoints of the routed top lie within 40 ps of zero at SS, against 2,324 cells that 5% allows | runs/top-14 |

## Using it

You need the machine's installed tools: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and the sign-off command `signoff`, which judges every level and
which the project needs but does not contain.

| Command | What it does |
|---|---|
| `make check` | The checks of every landing: the test command that CI runs |
| `make signoff` | Both levels of both revisions from a clean checkout to GDS, their sign-off runs, the project's own checks and the hand-off (hours); `make signoff RELEASE=1` signs off with `--release` |
| `make synth-tile`, `make place-tile`, `make gds-tile` | Tile synthesis, placement through global placement, and the whole flow to GDS |
| `make views-tile` | The routed tile's abstract and timing views, one corner a session |
| `make synth-top`, `make place-top`, `make grt-top`, `make final-top` | The top on the tile's views, through placement, global routing or to GDS, with the routed tile's GDS merged |
| `make picture-routed-top` | The picture of the routed top from its GDS |
| `make picture-small-tile`, `make picture-small-top` | Small pictures of each level from its GDS: macros, cells and channels without the power grid |
| `make handoff` | Both revisions' GDS, tile abstract and timing views, netlists, SPEF and SDC by mode, and the ECO scripts, under `build/handoff` |
| `make fourstate`, `make fourstate-netlist`, `make scan-shift-tile`, `make scan-shift-top` | The four-state reset runs on the RTL and on the routed netlists, and the scan shift simulations |
| `make flat-timing`, `make clock-report-tile`, `make clock-report-top` | Flat timing across the tiles, clock latency and skew |
| `make floorplan-check`, `make floorplan-check-top` | The floorplan and scan targets of each level |
| `make slvt-tile`, `make slvt-top` | The SLVT share of each level |
| `make near-critical-tile`, `make near-critical-top` | The setup endpoints within 40 ps of zero at SS, the load of the 1.15 GHz ECO |
| `make eco-tile` | The tile's 1.15 GHz timing ECO on its routed database, as the flow variant `eco`, with the share of touched instances, the SLVT share and the timing before and after |
| `make eco-top` | The top's 1.15 GHz timing ECO on its routed database and the ECO tile's views, as the flow variant `eco` (written, not yet run) |
| `signoff run signoff/cmu_tile_eco.toml` | Sign-off of the ECO tile at 869.6 ps against the frozen tile |
| `signoff run signoff/cmu_eco.toml` | Sign-off of the ECO top at 869.6 ps against the frozen top |
| `python3 model/gen_cases.py` | Regenerates the test vectors |
| `signoff run signoff/cmu.toml --only bench` | The testbench on the RTL |

Build results go to `build/`, which is never committed. Every miss of a
sign-off run or of the project's own checks stands in `signoff/pending`
with its figure. None of its rows is a fault of the command itself.

The top of the 1.15 GHz revision has not been run, nor has `make signoff`
over both revisions. The repair on the routed top
(`flow/cmu/route_repair.tcl`) is not a flow step: its one run (top-15)
left setup at -25.9 ps. top-14 is the top of record. The committed flow
is top-14's, but for the scan-input delay loop of
`flow/cmu/post_global_route.tcl`, which was moved into a shared proc
after top-14 ran and found no scan input to delay there; a `make
final-top` rebuild has not been run to show that it gives top-14 again.

## Documents

- `doc/specification.rst`: structure, pipelines, clocks, floorplan and budgets
- `doc/interface.rst`: ports, formats, registers and the outcome where requests meet
- `doc/verification.rst`: the reference model, the testbench and its runs
- `doc/integration.rst`: outline, pins, supplies, clocks, budgets, reset and scan for chip integration, and the hand-off
- `doc/design_review.rst`: the faults found in the plan and what covers them
- `runs/`: the table of runs and a record of each run that decided something
