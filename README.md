# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile routed on the L-36 and L-37 partition views, run L-38 (drawn by flow/scripts/image.py)](runs/img/bonefish_ipt_l38.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and the notes for placing the tile in the switch in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

The design is not signed off. One `make signoff` from a clean checkout of commit f5b5d3e (runs L-36
to L-38) rebuilt every level. Both partitions end SIGNOFF PASS on the revised budgets, the port with
setup +3.0 ps and hold +9.7 ps and the route table with +23.0 ps and +7.9 ps, and both pass
`--release`. The tile ends SIGNOFF FAIL. Its setup (+28.0 ps), hold (+9.1 ps), port skew
(41.7 ps against 50), clock slew (34.3 ps at TT), DRC, LVS, IR drop and the levels check pass, and it fails routing on one M4 and one M6 spacing marker at two buffers 0.14 um from port 1's right edge.
It stays open on the workload's two rate goals, which miss by 0.2%, and so on its record. Flat timing
of the three levels passes (+4.4 ps setup, +6.9 ps hold on L-35, the same tree; L-38's own checks had not ended at this commit), and of the project's own checks only the clock arrival at the
partition boundaries fails (38.1 ps at SS on L-35 against 30). The RTL is frozen at commit 37e4f70 (see below).
The figures come from these runs:

| Run | Level | Flow commit | Reached |
|---|---|---|---|
| L-38 | `bonefish_ipt` | f5b5d3e | clean `make signoff` on the L-36 and L-37 views, GDS, whole sign-off run, SIGNOFF FAIL: 27 checks passed, port skew 41.7 ps, setup +28.0 ps, hold +9.1 ps; failed routing (2 spacing markers); open goals and record (`runs/top_layout.rst`) |
| L-36, L-37 | `ipt_port`, `ipt_rtab` | f5b5d3e | clean `make signoff`, every figure as L-31 and L-30, SIGNOFF PASS with 29 checks each, and `--release` passed (`runs/port_layout.rst`, `runs/rtab_layout.rst`) |
| L-33 to L-35 | all three | 96b12e0 | the first clean `make signoff`: partitions as L-31 and L-30, SIGNOFF PASS; tile port skew 41.7 ps, setup +26.3 ps, hold +9.1 ps, two ECO spacing markers at port 1's right edge, SIGNOFF FAIL on a stale pending row; flat timing +4.4 ps setup, +6.9 ps hold (`runs/top_layout.rst`) |
| L-32 | `bonefish_ipt` | c6b9c79 | on the L-31 and L-30 views, SIGNOFF OPEN with 26 checks passed: port skew 59.0 ps, one M4 spacing marker; flat timing -17.6 ps setup, -3.7 ps hold; clock boundary check 48.2 ps (`runs/top_layout.rst`) |
| L-31 | `ipt_port` | feafca3 | on the revised budgets, the link gate swapped to SLVT by the ECO stage; the run with `--record` ended SIGNOFF PASS, setup +3.0 ps, hold +9.7 ps (`runs/port_layout.rst`) |
| L-30 | `ipt_rtab` | c15c645 | rebuilt on a new machine, SIGNOFF PASS, 29 checks passed, every figure as L-28 (`runs/rtab_layout.rst`) |
| L-28 | `ipt_rtab` | ae8764c | on the revised budgets, the run with `--record` ended SIGNOFF PASS (`runs/rtab_layout.rst`) |
| L-27 | `bonefish_ipt` | c90322e | on the L-25 and L-26 views, SIGNOFF FAIL with 22 checks passed: port skew 63.9 ps, clock slew 76.4 ps at TT, 30 nets on M8 (`runs/top_layout.rst`) |

Earlier runs are in `runs/runs.rst`.

Closed:
- RTL of every unit at full size, with SRAM, clock-gate and synchronizer wrappers. `BUF_DEPTH` is 64.
- The specification, the interface document, the integration notes and the design review, including
  the reviews of the pin, clock and hold changes, of the clock-tree changes, of the late-register
  moves and ECO stage, of the top's slew limit, hold pad and late-leaf feed, and of a ready-first
  buffer fill that was withdrawn.
- Two Rumur models (`make model`).
- A self-checking top-level testbench of eight runs, all passing, with a reference model, bench tests
  of both model counterexamples, a count of row-bus cycles lost with a sendable flit, and a
  four-state X check in Icarus (`make xcheck`, passed in L-35's own checks). Mutants at the top catch 27
  of 30 over all modules and 19 of 20 in control logic. Line and branch coverage at the top is 99.7%
  and 99.6%, and CI runs it.
- The flow from synthesis to GDS as make stages with checkpoints: scan replacement, floorplan, power
  grid, placement, scan stitching by location, clock trees with the small gated trees collapsed and
  each partition's clock pin delayed to the top's registers, hold repair at SS and FF, routing, fill,
  an ECO stage on the routed database, GDS and the partitions' final views. `make signoff` runs the
  partitions' sign-off beside the top's build.
- Both partitions signed off on the revised budgets from a clean build (L-36, L-37), with `--release`.
- The tile's setup, hold, port skew, clock slew, DRC, LVS, IR drop and levels pass (L-38).
- Flat timing of the assembled tile on the one revised constraint set, with all four port sites at
  non-negative boundary slack at SS and FF in both modes (L-35, on the same tree as L-38).
- The project's own checks on L-35: SLVT share, channels, the IR sum and the starting utilization
  pass, and with the bench fix of 22e8eba the scan shift simulation flushes every chain of all three
  levels with no mismatch.
- Every stage after synthesis hashes the budget values of `flow/budgets.tcl`, so a rebudget starts a
  rebuild, and each level's ECO edits stand in `flow/eco/LEVEL.tcl`.
- The one rebudget from flat timing (06545a5): the port's link inputs take 30 ps more at every site,
  and the route table's inputs credit 50 ps of hold to the far side.
- Hand-off: `make handoff` copies and checks the views with a manifest, and `doc/integration.rst`
  gives the outline, pins, clocks, resets, scan, power and open items.

Open:
- The tile's routing check fails on two spacing markers beside port 1's right edge (L-38), at
  buffers placed there before the ECO; a halo on the partitions' side edges is the fix, not yet built.
- The workload misses two locked goals: 127.77 Gb/s against 128 and 2.004 cycles a decision against
  2, with 9 row-bus cycles lost in the window while a flit could be sent. A fourth attempt, a
  ready-first fill, reached 127.87 and was withdrawn after its review showed that a VC could starve
  (`runs/workload_rate.rst`, `signoff/pending`). The tile therefore stays SIGNOFF OPEN, and
  `runs/signoff.csv` has no tile row, since `--record` is made once the tile passes.
- The clock arrival at the partition boundaries fails at 38.1 ps at SS on L-35 against 30 (own check on L-38):
  port 2's first scan registers clock 38.1 ps after port 1's boundary registers, and the route table's 31.3 ps before port 3's, where L-32 read 48.2 ps with the route table late.
- The scan shift simulation in f5b5d3e's `make signoff` stopped on the port's SLVT clock gate, which
  its bench did not model. With the model added (22e8eba) every chain passed on L-35's netlists.
- The reviews left RV-1, RV-2, RV-4 to RV-7, RV-10, RV-11, RV-13 to RV-15, RV-19, RV-21, RV-24 to
  RV-26, RV-29, RV-30, RV-32, FR-4, PR-2, PR-3, CB-3, CB-4, CB-9, CB-12, CB-14, CB-16, CB-17, CB-20 and
  CB-21 open or partly fixed (`doc/design_review.rst`). The tile's setup and slew margins are blanket
  values.
- The port is about 1.6 times its estimate of 24,000 cells, so the tile is 406.51 x 312.66 um.
- A one-cycle core reset can leave a cut packet on the row bus, because the row-bus stages take the
  reset two cycles before the ports; the bench ignores the row bus for 8 cycles after the reset pin
  falls, and the plan states it.

RTL freeze: the RTL is frozen at commit 37e4f70, whose last change retimed the port's buffer fetch
path after the placed timing of run L-03 (-117.2 ps at placement, -57.3 ps after). A later RTL change
needs a reason from a report, a review or a failing test, and CI runs coverage from here on. One such
change followed: commit e3c820f arms the top's round-trip check, which is not synthesized, only on a
reset held four cycles, because gate-level simulation of the route table failed with seed 1 on a
power-up value (L-24).

## Release

Release 1.0 is not cut, and no commit is tagged. `signoff run --release` passed at both partitions on
L-36 and L-37. It was not run on the tile, whose two rate goals are open, since `--release` fails any
open item.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, route-table partition | 0 ps, with 30 ps uncertainty and 5% derates | +35.8 ps on the first budgets, +23.0 ps on the revised ones | L-26, L-37 |
| Hold at SS and FF, route-table partition | 0 ps, with 10 ps uncertainty | +7.8 ps, +7.9 ps | L-26, L-37 |
| Setup at SS, port partition | 0 ps | +4.3 ps on the first budgets, +3.0 ps on the revised ones | L-25, L-36 |
| Hold at SS and FF, port partition | 0 ps, with 10 ps uncertainty | +12.2 ps, +9.7 ps | L-25, L-36 |
| Port register skew, port and route table | at most 50 ps | 34.7 ps, 21.8 ps | L-36, L-37 |
| Setup and hold, tile | 0 ps | +28.0 ps setup, +9.1 ps hold | L-38 |
| Port register skew, tile | at most 50 ps | 41.7 ps | L-38 |
| Clock slew at TT, tile | at most 60 ps | 34.3 ps | L-38 |
| Flat timing of the tile, setup and hold | 0 ps | +4.4 ps setup at SS, +6.9 ps hold at FF (L-35; L-38 not ended at this commit) | own check on L-36 to L-38 |
| Clock arrival at the partition boundaries | within 30 ps | 38.1 ps at SS, 29.0 at FF (open, L-35) | own check on L-38 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 127.77 Gb/s (open) | `workload` |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.004 (open) | `workload` |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | `workload` |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run |
| Starting utilization of each partition | 54% | 52.65% route table, 53.37% port (L-35) | own check on L-38 |
| Channels between partitions | at most 12 um | 10.82 um widest (L-35) | own check on L-38 |
| Routing layers | M6 partitions, M7 top | M2 to M6 in the partitions, M2 to M7 at the top; one M4 and one M6 spacing marker at the top (open) | L-36 to L-38 |
| SLVT share | at most 28% | 1.52% top, 1.17% port, 0.49% route table (L-35) | own check on L-38 |
| Static IR drop | 2.0% top, 0.5% a partition, 2.5% a rail summed | top 1.45%, port 0.438%; VDD sum 1.888% | L-36 to L-38 |
| Outline | tile 130,000 um2, port 13,500, route table 8,300 | 127,100, 13,056, 8,088 um2 | L-36 to L-38 |
| Cells as placed | about 125,000 | 148,848 in the three levels' netlists as sign-off counts them | L-38 |

## Building

You need the machine's `signoff` command (the project's sign-off tool), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Rumur (Debian package
`rumur`, for `make model` only) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make -j 3 --output-sync=target ci` | the test command: the sign-off checks lock, design and bench at every level with mutants and coverage at the top, the flow of `ipt_port` through placement, `signoff run --early` at every level, and the floorplan check, which traces every scan chain, with its two failing cases |
| `make STAGE-LEVEL` | one flow stage (`synth`, `scan`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `route`, `eco`, `final`, `gds`) of `ipt_port`, `ipt_rtab` or `bonefish_ipt`, with a checkpoint in `build/flow/LEVEL/` |
| `make abstract-LEVEL` | a partition's LEF and its SS, TT and FF Liberty views, one corner a session, from the stage that `ABSTRACT_STAGE` names (`3_place` by default, `6_final` for the top's real build) |
| `make signoff` | every level rebuilt to GDS, the top on the partitions' final views, then the whole `signoff run` at each level and the project's own checks |
| `make handoff` | copies the views of the last build, sign-off runs and flat timing into `build/handoff/` with `MANIFEST.tsv`, and fails on a view that is missing, empty, unstamped or of another commit; it builds nothing, and `HANDOFF_FLOW`, `HANDOFF_SIGNOFF`, `HANDOFF_SIGNOFF_LEVEL`, `HANDOFF_CHECKS` and `HANDOFF_RUNS` point it at other results (`doc/integration.rst`) |
| `make handoff-case` | runs the hand-off on stamped stand-in views, which must pass, and again with `tests/cases/handoff_other_commit.sed` applied to one stamp, which must fail |
| `make scan-shift-LEVEL`, `make xcheck` | the scan shift simulation and the four-state X check |
| `make checks` | the project's own checks of SLVT share, utilization, channels, clock arrival at the partition boundaries, the IR-drop sum and flat timing, on the whole runs' results |
| `make model` | the two Rumur models |

A stage runs again when the content of its inputs changes. `THREADS` (default 4) and `ROUTE_THREADS`
(default 8, for the clock-tree, routing and final stages) set the thread counts, so that runs repeat
exactly. CI runs `.ci/run`, which calls the test command above.
