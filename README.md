# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile routed on the L-53 and L-54 partition views, run L-55 (drawn by flow/scripts/image.py)](runs/img/bonefish_ipt_l55.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and the notes for placing the tile in the switch in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

The design is not signed off. The figures below come from one clean `make signoff` at commit 40aeac0
(runs L-53 to L-55), with every level built from synthesis in an empty build folder, unless a row
names another run. Both partitions sign off in that build. The tile fails on 4 routing markers,
flat timing misses hold by 5.9 ps, and the tile has no record row.

| Run | Level | Flow commit | Reached |
|---|---|---|---|
| L-59 | `bonefish_ipt` | 24fd76f | L-55's routed tile through the ECO with the M7 edge strip in a copy: 1 router marker, at the notch (`runs/top_layout.rst`) |
| L-57, L-58 | `bonefish_ipt` | b173b41 | L-50's routed tile through the current ECO in copies: 0 markers with the M7 edge strip, 16 without it (`runs/top_layout.rst`) |
| L-55 | `bonefish_ipt` | 40aeac0 | clean `make signoff`: SIGNOFF FAIL with 27 checks passed; levels fails only on its stale pending row and passes with it removed; routing open on 4 markers; setup +41.6 ps, hold +8.4 ps; flat timing -5.9 ps hold on a tile input; clock boundary passes at 27.0 ps (`runs/top_layout.rst`) |
| L-54 | `ipt_rtab` | 40aeac0 | clean `make signoff`: SIGNOFF PASS with 29 checks (`runs/rtab_layout.rst`) |
| L-53 | `ipt_port` | 40aeac0 | clean `make signoff`: SIGNOFF FAIL with 28 checks passed, slack on its stale pending row alone; SIGNOFF PASS with 29 checks on the same build with the pending list of commit e4e55a4 (`runs/port_layout.rst`) |
| L-50 | `bonefish_ipt` | f7802ee | clean `make signoff`: SIGNOFF FAIL with 25 checks passed, 3 routing markers, flat hold -6.0 ps inside the route table, clock boundary 45.5 ps (`runs/top_layout.rst`) |

Earlier runs are in `runs/runs.rst`.

Closed:
- RTL of every unit at full size, with SRAM, clock-gate and synchronizer wrappers. `BUF_DEPTH` is 64.
- The workload's rate goals: 128.000 Gb/s and 2.000 cycles a decision on every port, no row-bus cycle
  lost with a sendable flit in the `workload` run, and the buffer no fuller at the end of the window
  than at its start (`runs/workload_rate.rst`). The tile's sign-off on L-55 passes all four goals,
  the die at 127,775 um2 among them. Every bench run passes at each level, nine at the top with
  `fairness`, mutants catch 27 of 30 over all modules and 19 of 20 in control logic, and coverage is
  99.7% of lines and 99.6% of branches.
- Both partitions sign off from the clean build. The port (L-53) passes setup at +9.9 ps, after the
  ECO put its link clock gate behind an SLVT `BUFx2`, since the gate's enable path is the input buffer
  alone. The route table (L-54) passes with the test controls freed for every slew repair.
- The clock arrival at the partition boundaries passes at 27.0 ps at SS and 12.6 ps at FF (L-55),
  with every partition pin behind a buffer of its own. The route table's SRAM write data no longer
  misses hold in flat timing.
- The tile's setup (+41.6 ps), hold (+8.4 ps), port skew (29.1 ps), LVS, clock slew, the DRC deck,
  IR drop (1.255%) and the goals pass on L-55. The own checks pass for scan shift through every chain
  of the three levels (8, 8 and 12 chains), the four-state check, SLVT share (1.83%), starting
  utilization (53.32% and 52.65%), channels (10.80 um), the IR sum (1.754%) and the clock boundary.
- Two Rumur models (`make model`), which pass and run in CI.
- The specification, the interface document, the integration notes and the design review, including
  the reviews of the clock aims and pin buffers (CA-1 to CA-25) and of the M7 edge strip (ES-1 to
  ES-8).

Open:
- The tile's routing: 4 markers on M6 (L-55). Three are ECO vias whose M6 pads lie in the
  obstructions at the right edges of port 0 and port 2, and one is a wire beside the tile's notch
  obstruction. The ECO now blocks M7 in a strip at each partition's side edges (commit 24fd76f), which
  cleared the port-edge markers on copies of L-50 and L-55 (L-57, L-59). No clean build has the strip,
  and the notch marker remains on L-59.
- Flat timing misses hold at FF by 5.9 ps in shift mode, from `xb1_cr_valid` into the row-bus 1
  credit register, and by 3.8 ps in func mode, from a port 0 link input into its SRAM write-data
  register. The budget's reference register sits 14.4 ps earlier at FF in flat timing (291.1 ps)
  than in the tile's own sign-off (305.5 ps), which reads +8.4 ps of hold. The flat mean likely
  counts the partitions' registers, which the aims put 22 to 42 ps before the top's mean at SS. Every
  interface between instances has non-negative boundary slack.
- `runs/signoff.csv` has no tile row, and release 1.0 is not cut. `make handoff` ran on the L-53 to
  L-55 build and passed with 37 files from commit 40aeac0, but those views are of a tile that is not
  signed off.
- The scheduler's direct path is not work-conserving under a backlog of several VCs (SR-4). The
  `fairness` run passes its starvation bound (worst 39 cycles against 46) but counts 485 cycles over
  the four ports in which the row bus idled while a flit could be sent, and reports them as a miss,
  listed in `signoff/pending`. The `workload` run counts none.
- The clock aims rest on a model that has read 3 to 23 ps low on past builds. L-55 came within 3 ps
  of the 30 ps limit at SS (review row CA-15).
- The reviews left RV-1, RV-2, RV-4 to RV-7, RV-10, RV-11, RV-13 to RV-15, RV-19, RV-21, RV-24 to
  RV-26, RV-29, RV-30, RV-32, PR-2, PR-3, CB-3, CB-4, CB-9, CB-12, CB-14, CB-16, CB-17, CB-20, CB-21,
  AR-2, AR-4, AR-5, SR-4, CA-1, CA-2, CA-5, CA-7, CA-13, CA-15, CA-18, CA-20 and ES-1 to ES-6 and ES-8
  open or partly fixed (`doc/design_review.rst`). The tile's setup and slew margins rest on single
  runs (L-10, L-13).
- The port is about 1.6 times its estimate of 24,000 cells, so the tile is 406.51 x 312.66 um.
- A one-cycle core reset can leave a cut packet on the row bus, because the row-bus stages take the
  reset two cycles before the ports; the bench ignores the row bus for 8 cycles after the reset pin
  falls, and the plan states it.

RTL freeze: the RTL was frozen at commit 37e4f70. A later RTL change needs a reason from a report, a
review or a failing test. Two such changes followed: commit e3c820f arms the top's round-trip check
only on a reset held four cycles (L-24), and commit 6fccde7 adds the scheduler's direct path, for the
two failing rate goals.

## Release

Release 1.0 is not cut, and no commit is tagged. `signoff run --release`, each with its own `--out`,
gave SIGNOFF PASS with 29 checks at both partitions of the clean build at commit 40aeac0 (L-53 and
L-54, with the pending list of commit 61b9090). It was not run on the tile, which does not sign off.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, route-table partition | 0 ps, with 30 ps uncertainty and 5% derates | +18.7 ps | L-54 |
| Hold at SS and FF, route-table partition | 0 ps, with 10 ps uncertainty | +8.1 ps | L-54 |
| Slew, route-table partition | 320 ps | no pin over | L-54 |
| Setup at SS, port partition | 0 ps | +9.9 ps | L-53 |
| Hold at SS and FF, port partition | 0 ps, with 10 ps uncertainty | +6.5 ps | L-53 |
| Port register skew, port and route table | at most 50 ps | 34.8 ps, 20.4 ps | L-53, L-54 |
| Setup and hold, tile | 0 ps | +41.6 ps setup, +8.4 ps hold | L-55 |
| Port register skew, tile | at most 50 ps | 29.1 ps | L-55 |
| Flat timing of the tile, setup and hold | 0 ps | +9.9 ps setup at SS, -5.9 ps hold at FF on a tile input (open); every interface between instances non-negative | own check on L-55 |
| Clock arrival at the partition boundaries | within 30 ps | 27.0 ps at SS, 12.6 ps at FF | own check on L-55 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 128.000 Gb/s | L-55 |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.000 | L-55 |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | L-55 |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run |
| Starting utilization of each partition | 54% | 52.65% route table, 53.32% port | own check on L-55 |
| Channels between partitions | at most 12 um | 10.80 um widest | own check on L-55 |
| Routing layers | M6 partitions, M7 top | M2 to M6 in the partitions with no marker; the tile has 4 markers (open) | L-53 to L-55 |
| SLVT share | at most 28% | 1.83% worst level | own check on L-55 |
| Static IR drop | 2.0% top, 0.5% a partition, 2.5% a rail summed | top 1.255%, port 0.499%, route table 0.150%; worst rail sum 1.754% | L-53 to L-55 |
| Outline | tile 130,000 um2, port 13,500, route table 8,300 | 127,775, 13,131, 8,088 um2 | L-53 to L-55 |
| Cells as placed | about 125,000 | 150,052 in the three levels' netlists as sign-off counts them | L-55 |

## Building

You need the machine's `signoff` command (the project's sign-off tool), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Rumur (Debian package
`rumur`, for `make model`, which CI runs) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make -j 3 --output-sync=target ci` | the test command: the sign-off checks lock, design and bench at every level with mutants and coverage at the top, the flow of `ipt_port` through placement, `signoff run --early` at every level, and the floorplan check, which traces every scan chain, with its two failing cases, and the two Rumur models |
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
