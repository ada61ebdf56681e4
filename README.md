# Bonefish-IPT

Bonefish-IPT is the four-port input tile of a 64-port dragonfly switch, in ASAP7 at 1.0 GHz. Each
port takes one 128-bit flit a cycle from its link, hashes every packet's flow into a flowlet table,
chooses an output port among up to twelve route-table candidates weighted against egress
congestion, keeps the flits in a shared buffer of eight virtual channels and sends them on its row
bus toward the crossbar. The tile is built as a port partition (`ipt_port`, placed four times), a
route-table partition (`ipt_rtab`, four replicas of a 256 x 128 table) and a top (`bonefish_ipt`)
with the AXI4-Lite bridge, the congestion distribution and the row-bus stages.

![Tile routed on the L-48 and L-49 partition views, run L-50 (drawn by flow/scripts/image.py)](runs/img/bonefish_ipt_l50.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the
design review in `doc/design_review.rst` and the notes for placing the tile in the switch in
`doc/integration.rst`. Runs and their records are in `runs/`.

## Status

The design is not signed off. The figures below come from one clean `make signoff` at commit f7802ee
(runs L-48 to L-50), with every level built from synthesis in an empty build folder, unless a row
names another run. Two later flow changes were tried on copies of that build: freeing the test
controls for slew repair (route table from routing, L-51) and a 10 ps setup margin in the port's ECO
(port from the ECO, L-52). No clean build was made at them.

| Run | Level | Flow commit | Reached |
|---|---|---|---|
| L-52 | `ipt_port` | 0ec66c5 | L-48's routed port through the ECO again in a copy: SIGNOFF FAIL with 27 checks passed, slack -0.2 ps on `lnk_rx_valid` into the link clock gate's enable (`runs/port_layout.rst`) |
| L-51 | `ipt_rtab` | ec63530 | L-49's route table from routing in a copy: SIGNOFF PASS with 28 checks, setup +18.7 ps, hold +8.1 ps, no pin over the slew limit (`runs/rtab_layout.rst`) |
| L-50 | `bonefish_ipt` | f7802ee | clean `make signoff`: SIGNOFF FAIL with 25 checks passed; setup +43.7 ps and LVS pass, and fail only on their stale pending rows; routing open on 3 markers at the ports' right edges; levels fails on the partitions; flat timing fails at -6.0 ps hold inside the route table; clock boundary 45.5 ps at SS (`runs/top_layout.rst`) |
| L-49 | `ipt_rtab` | f7802ee | clean `make signoff`: SIGNOFF FAIL with 28 checks passed, 41 scan-enable pins at 360 ps against 320 (`runs/rtab_layout.rst`) |
| L-48 | `ipt_port` | f7802ee | clean `make signoff`: SIGNOFF FAIL with 28 checks passed, setup -2.9 ps on a link input (`runs/port_layout.rst`) |
| L-45 to L-47 | all three | 7e2108c | clean `make signoff`: both partitions SIGNOFF PASS with `--release`; the tile SIGNOFF FAIL with 25 checks passed, setup -28.5 ps on port 3's shared link credit output (`runs/top_layout.rst`) |

Earlier runs are in `runs/runs.rst`.

Closed:
- RTL of every unit at full size, with SRAM, clock-gate and synchronizer wrappers. `BUF_DEPTH` is 64.
- The workload's rate goals: 128.000 Gb/s and 2.000 cycles a decision on every port, no row-bus cycle
  lost with a sendable flit in the `workload` run, and the buffer no fuller at the end of the window
  than at its start (`runs/workload_rate.rst`). The tile's sign-off on L-50 passes all four goals,
  the die at 127,775 um2 among them. Every bench run passes at each level, nine at the top with
  `fairness`, mutants catch 27 of 30 over all modules and 19 of 20 in control logic, and coverage is
  99.7% of lines and 99.6% of branches.
- The tile's setup: the flow picked each port budget's reference register before the parasitics were
  in, 42 ps after the extracted mean on L-47, so it timed every tile output 42 ps looser than sign-off.
  Every stage that times the built tree now reads the constraints again after the parasitics. L-50
  reads +43.7 ps setup and passes LVS, where L-47 read -28.5 ps.
- Two Rumur models (`make model`), which pass and run in CI.
- On L-50: hold +7.2 ps, port skew 25.4 ps, clock slew, the DRC deck, IR drop (1.256%) and goals
  pass. The own checks pass for scan shift through every chain of the three levels (8, 8 and 12
  chains), the four-state check, SLVT share (1.78%), starting utilization (53.32% and 52.65%),
  channels (10.80 um) and the IR sum (1.754%).
- The specification, the interface document, the integration notes and the design review, including
  the reviews of the clock aims (CA-1 to CA-14).

Open:
- The port misses setup by 0.2 ps on L-52 (2.9 ps on L-48), on the link inputs into the link clock
  gate and the link registers. The gate clocks 186 ps before the register that the budget counts
  from, and its enable path is the input buffer alone. The link inputs keep 13.5 ps of hold at FF,
  which a later gate clock could trade for setup. Not tried.
- The route table passed on L-51 only as a copy from routing; no clean build has the slew fix yet.
- The tile's routing: 3 markers on M6 at the right edges of port 0 and port 2 (x = 193.4 to 193.6 um),
  where wire ends of ECO nets reach 0.1 to 0.2 um into the ports' obstructions, as on L-47. The
  ECO's marker passes now keep a pass only when it leaves fewer markers; the first pass of L-50 was
  stopped by hand for the session's time.
- The clock arrival at the partition boundaries fails at 45.5 ps at SS and 30.7 ps at FF. The route
  table's pin went onto the tree with no chain and came out 78 ps earlier than the tree stage's
  estimate, where the ports came out 31 to 37 ps earlier (review row CA-5). Flat timing fails at
  -6.0 ps hold at FF inside the route table, at its SRAM write data, through the same clock pin.
- `runs/signoff.csv` has no tile row, `make handoff` was not run on L-48 to L-50, and release 1.0 is
  not cut.
- The scheduler's direct path is not work-conserving under a backlog of several VCs (SR-4). The
  `fairness` run passes its starvation bound (worst 39 cycles against 46) but counts 485 cycles over
  the four ports in which the row bus idled while a flit could be sent, and reports them as a miss,
  listed in `signoff/pending`. The `workload` run counts none.
- The reviews left RV-1, RV-2, RV-4 to RV-7, RV-10, RV-11, RV-13 to RV-15, RV-19, RV-21, RV-24 to
  RV-26, RV-29, RV-30, RV-32, PR-2, PR-3, CB-3, CB-4, CB-9, CB-12, CB-14, CB-16, CB-17, CB-20, CB-21,
  AR-2, AR-4, AR-5, SR-4, CA-1, CA-2, CA-5, CA-7 and CA-13 open or partly fixed
  (`doc/design_review.rst`). The tile's setup and slew margins rest on single runs (L-10, L-13).
- The port is about 1.6 times its estimate of 24,000 cells, so the tile is 406.51 x 312.66 um.
- A one-cycle core reset can leave a cut packet on the row bus, because the row-bus stages take the
  reset two cycles before the ports; the bench ignores the row bus for 8 cycles after the reset pin
  falls, and the plan states it.

RTL freeze: the RTL was frozen at commit 37e4f70. A later RTL change needs a reason from a report, a
review or a failing test. Two such changes followed: commit e3c820f arms the top's round-trip check
only on a reset held four cycles (L-24), and commit 6fccde7 adds the scheduler's direct path, for the
two failing rate goals.

## Release

Release 1.0 is not cut, and no commit is tagged. `signoff run --release` passed at both partitions on
L-45 and L-46 (commit 7e2108c). It was not run on L-48 to L-50, where no level signed off.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, route-table partition | 0 ps, with 30 ps uncertainty and 5% derates | +29.3 ps (L-49), +18.7 ps (L-51) | L-49, L-51 |
| Hold at SS and FF, route-table partition | 0 ps, with 10 ps uncertainty | +8.2 ps, +8.1 ps | L-49, L-51 |
| Slew, route-table partition | 320 ps | 360 ps at 41 scan-enable pins (L-49); none over (L-51) | L-49, L-51 |
| Setup at SS, port partition | 0 ps | -2.9 ps (L-48), -0.2 ps (L-52), open | L-48, L-52 |
| Hold at SS and FF, port partition | 0 ps, with 10 ps uncertainty | +9.7 ps | L-48, L-52 |
| Port register skew, port and route table | at most 50 ps | 46.7 ps, 22.2 ps | L-48, L-49 |
| Setup and hold, tile | 0 ps | +43.7 ps setup, +7.2 ps hold | L-50 |
| Port register skew, tile | at most 50 ps | 25.4 ps | L-50 |
| Flat timing of the tile, setup and hold | 0 ps | +1.2 ps setup at SS, -6.0 ps hold at FF inside the route table (open); every interface non-negative | own check on L-50 |
| Clock arrival at the partition boundaries | within 30 ps | 45.5 ps at SS, 30.7 ps at FF (open) | own check on L-50 |
| Sustained rate a port (`port_gbps`) | at least 128 Gb/s | 128.000 Gb/s | L-50 |
| Route decision interval (`cycles_per_decision`) | at most 2 cycles | 2.000 | L-50 |
| Arrival to row bus (`rowbus_latency_cycles`) | at most 13 cycles | 11 | L-50 |
| Lookup round trip | at most 6 cycles | 4 in the pipeline; the top's assertion of at most 6 held | every bench run |
| Starting utilization of each partition | 54% | 52.65% route table, 53.32% port | own check on L-50 |
| Channels between partitions | at most 12 um | 10.80 um widest | own check on L-50 |
| Routing layers | M6 partitions, M7 top | M2 to M6 in the partitions with no marker; the tile has 3 markers (open) | L-48 to L-50 |
| SLVT share | at most 28% | 1.78% worst level | own check on L-50 |
| Static IR drop | 2.0% top, 0.5% a partition, 2.5% a rail summed | top 1.256%, port 0.499%, route table 0.152%; worst rail sum 1.754% | L-48 to L-50 |
| Outline | tile 130,000 um2, port 13,500, route table 8,300 | 127,775, 13,131, 8,088 um2 | L-48 to L-50 |
| Cells as placed | about 125,000 | 150,052 in the three levels' netlists as sign-off counts them | L-50 |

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
